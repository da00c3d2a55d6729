Whole sign-off runs S4 and S5
=============================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with
an empty build folder, 8 layout threads and 6 sign-off jobs. S4 took commit
59fa675, which holds the RTL of efa0933 with the assertion gate, the frozen
outline as settings, the route gates and the recall queue padding of run
R5. S5 took commit 9695a4c, which adds the park-chain fix of run F5. Each
took about 15 minutes to GDS and an hour for the sign-off run.

Run S4 (commit 59fa675)
-----------------------

Global routing left no congested gcell before or after the repairs, and
detailed routing, the ECO and fill left no marker. Every check passed but the
IR drop::

    FAIL  ir           0 of 2 items passed, 2925 s
            fail drop/VDD: 2.5186 % (at most 2), 17.6 mV at clkbuf_leaf_61_clk (156.276, 43.47)
            fail drop/VSS: 2.2434 % (at most 2), 15.7 mV at hold34427 (75.141, 43.74)
    PASS  mutants      2 of 2 items passed, 3701 s
    SIGNOFF FAIL guwahati_sf (not signed off): 27 passed; failed: ir

Both worst points lie in the top row of a bank channel beside a south macro
(bank 3 at x 156 um, bank 2 at x 75 um). Between the lo and hi macro of a
bank the channel is 16 um wide and holds one M5 strap pair, at x 148 um in
bank 3's, so the rails of the cells between that pair and the hi macro are
fed from one side only, over up to 10 um. The clock tree of S4 had 1,089
buffers on ``clk`` against 613 in run S3, seven levels against five, after
the padded recall queue spread the registers, and the clock buffers of the
two channel mouths drew twice the power of S3's (0.134 against 0.075 mW in
bank 3's, 0.124 against 0.058 mW in bank 2's). The mutation check passed
with 27 of 30 and 18 of 20 on this RTL.

Run S5 (commit 9695a4c)
-----------------------

The RTL fix gave a new netlist (55,543 cells), the tree builder made 1,014
buffers on ``clk``, and the drop stayed under the limit. Every layout and
timing check passed. The fix moved the mutant draw in the recall queue, and
the mutation check failed::

    PASS  ir           2 of 2 items passed, 3072 s
    FAIL  mutants      1 of 2 items passed, 3618 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    figures: bench_uncontended_latency=7 bench_lookups_per_cycle=1.709 synth_cells=55543 die_area_um2=30857
             power_mw=74.387 setup_slack_ns=0.017237 hold_slack_ns=0.009675
    SIGNOFF FAIL guwahati_sf (not signed off): 27 passed; failed: mutants

Survivors 0 and 16 sit in the fix's own term (``request_left`` of one entry
and one bank), which the parity step behind a request parked again reaches
only in bank 2 and on the entries that its chain happens to take. 19, 26,
28, 92 and 102 of the earlier draws survive as before (numbered 21, 28, 30,
92 and 102 in this draw). The control draw caught 18 of 20.

The project's scripts on S5::

    clock_report: macros lead the registers by at least 34.6 ps at fast
    clock_report: macros lead the registers by at least 55.6 ps at slow
    clock_report: a macro leads by only 34.6 ps at fast, under 35.0 ps
    clock_report: FAIL
    macro_ir: worst drop 12.13 mV (1.733%) at u_region.u_mirror0.u_macro on VSS
    latency_histogram: PASS, 2424 uncontended requests, largest uncontended latency 7 cycles (bound 7)
    XCHECK PASS
    scan_shift: pass

The clock report holds the macros' lead at the fast corner to the plan's
35 ps, which S5 misses by 0.4 ps. Sign-off's hold check, which includes the
macro inputs, passes with +9.7 ps. Both misses stand in the open items.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (efa0933)
     - S4 (59fa675)
     - S5 (9695a4c)
   * - Setup at SS (ps)
     - +15.2
     - +17.6
     - +17.2
   * - Hold at FF (ps)
     - +9.4
     - +9.8
     - +9.7
   * - IR drop, worst rail
     - 1.95%
     - 2.52% (fails)
     - 1.98%
   * - Congested gcells after global routing
     - 7
     - 0
     - 0
   * - Placed cells after detailed placement
     - 61,954
     - 63,078
     - 62,851
   * - SLVT share
     - 14.7%
     - 15.3%
     - 13.6%
   * - Clock buffers on ``clk``
     - 613
     - 1,089
     - 1,014
   * - Mutants, all and control
     - 25 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - Verdict
     - fails on mutants
     - fails on ir
     - fails on mutants

Worst paths of S5
-----------------

The table is written by ``scripts/worst_paths.py`` from the sign-off run's
timing reports. The setup paths are bank 1's way writes, bounded by the
logic depth of the decide stage, and the res1 ready port. The hold paths are
scan hops between neighbouring registers without a gate.

.. list-table:: Worst setup paths at SS (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_bank1.u_way[0]$_DFFE_PP_``
     - ``u_bank1.u_ways[89]$_DFFE_PP_/D``
     - +17.2
     - 43
     - no
     - capture clock 52 ps early, logic depth of 43 gates
   * - ``u_bank1.u_way[0]$_DFFE_PP_``
     - ``u_bank1.u_ways[59]$_DFFE_PP_/D``
     - +19.6
     - 43
     - no
     - capture clock 52 ps early, logic depth of 43 gates
   * - ``res1_ready``
     - ``u_result.out_data[17]$_DFFE_PP_/D``
     - +20.5
     - 13
     - no
     - port budget 600 ps, logic depth of 13 gates
   * - ``u_bank1.u_way[0]$_DFFE_PP_``
     - ``u_bank1.u_ways[29]$_DFFE_PP_/D``
     - +21.1
     - 43
     - no
     - capture clock 52 ps early, logic depth of 43 gates
   * - ``u_bank1.u_way[0]$_DFFE_PP_``
     - ``u_bank1.u_ways[119]$_DFFE_PP_/D``
     - +21.3
     - 44
     - no
     - capture clock 52 ps early, logic depth of 44 gates

.. list-table:: Worst hold paths at FF (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_recall.request[12][25]$_DFFE_PP_``
     - ``u_recall.request[13][25]$_DFFE_PP_/SI``
     - +9.7
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_bank3.d_ways[17]$_DFFE_PP_``
     - ``u_bank3.u_ways[23]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 29 ps late, scan hop, short path of 0 gates
   * - ``u_recall.request[12][29]$_DFFE_PP_``
     - ``u_recall.request[13][23]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[0][4][95]$_DFFE_PP_``
     - ``u_result.slot_data[0][3][95]$_DFFE_PP_/SI``
     - +9.9
     - 0
     - no
     - capture clock 28 ps late, scan hop, short path of 0 gates
   * - ``u_host_in.g_queue.queue[7][25]$_DFFE_PP_``
     - ``u_host_in.g_queue.queue[6][25]$_DFFE_PP_/SI``
     - +10.1
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates

Not checked
-----------

The DRC deck ran on 64 of the die's 320 windows. ASAP7 has no LVS deck, so
the GDS's metal was traced to the cells' pins. The macro has a typical view
only, so macro paths and macro power are estimates. The IR margin of S5
(1.98% against 2%) rests on the clock tree that the tree builder happened to
build, and the one-sided feed of the channel mouths seen in S4 is not cured.
