Whole sign-off run S6
=====================

Run S6 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 27493cd from a
clean clone with an empty build folder and an empty home folder, with 8
layout threads and 6 sign-off jobs. It holds the RTL of commit 9695a4c, the
channel straps and macro clock lead of run R6, and the testbench's parity
step in every bank (commit 05da69f). signoff/pending was empty. The run took
133 minutes, 13 of them to GDS; the continuous integration run on the next
commit shared the machine for 41 of them.

The layout came out as in run R6, with the same slack in the flow's own
extraction (+13.4 ps setup at SS, +10.0 ps hold at FF), no congested gcell
after global routing or the repairs, and no router marker. The sign-off
command passed every check that applies::

    PASS  bench        16 of 16 items passed, 2438 s
    PASS  coverage     3 of 3 items passed, 3858 s
    PASS  slack        36 of 36 items passed, 4181 s
    PASS  ir           2 of 2 items passed, 4894 s
    PASS  drc          3 of 3 items passed, 5139 s
    PASS  mutants      2 of 2 items passed, 5521 s
    PASS  clocks       16 of 16 items passed, 7298 s
    figures: bench_uncontended_latency=7 bench_lookups_per_cycle=1.709 synth_cells=55543 die_area_um2=30857
             core_area_um2=29349 cell_area_um2=10466 wire_length_um=6.3149e+05 power_mw=72.412 period_ns=1.111
             setup_slack_ns=0.021122 hold_slack_ns=0.009501 timed_endpoints=51686 exceptions=10
             excepted_endpoints=560 max_delays_ns=11.111
    SIGNOFF PASS guwahati_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks marked not applicable have nothing to judge here: the
configuration freezes nothing and lists no fault or rebuilt view, the kit has
no antenna rules, no macro is a hardened block, and a run with ``--record``
writes the figures instead of comparing them. The mutation check caught 27 of
30 (3 more proved equivalent) and 18 of 20. Its survivors are the five that
the testbench notes list with their reasons::

    note: survivor 21 (all): rtl/gsf_bank.sv:287: u_bank3.d_error[2] stuck at 0
    note: survivor 28 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_recall.wait_sequencer
    note: survivor 30 (all): rtl/gsf_bank.sv:638: bit 0 of a constant inverted in 'end else if (hit_any) begin', in the logic of u_bank3.o_new_tag
    note: survivor 92 (control): rtl/gsf_recall.sv:184: 'recall_held[i]' stuck at 0, in the logic of u_recall.holds
    note: survivor 102 (control): rtl/gsf_tracker.sv:77: bit 0 of a constant inverted in 'ahead == ENTRY_W'(j)', in the logic of u_tracker.verdict_next

Every project script passed on the final design::

    clock_report: macros lead the registers by at least 51.1 ps at fast
    clock_report: macros lead the registers by at most 57.4 ps at fast
    clock_report: macros lead the registers by at least 83.8 ps at slow
    clock_report: PASS
    macro_ir: worst drop 11.87 mV (1.695%) at u_region.u_mirror0.u_macro on VSS
    latency_histogram: PASS, 2424 uncontended requests, largest uncontended latency 7 cycles (bound 7)
    XCHECK PASS
    scan_shift: pass
    signoff-full: exit 0

``make handoff KEEP_FINAL=1`` then built the hand-off views from this run and
read each back (``handoff-check: every view read back``).

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (efa0933)
     - S5 (9695a4c)
     - S6 (27493cd)
   * - Setup at SS (ps)
     - +15.2
     - +17.2
     - +21.1
   * - Hold at FF (ps)
     - +9.4
     - +9.7
     - +9.5
   * - IR drop, worst rail
     - 1.95%
     - 1.98%
     - 1.70% (VSS), 1.45% on VDD
   * - Port register skew (ps)
     - not recorded here
     - 10.5
     - 9.0
   * - Macro clock lead at FF, least (ps)
     - not recorded here
     - 34.6
     - 51.1
   * - Placed cells after detailed placement
     - 61,954
     - 62,851
     - 63,152 (15.5% SLVT)
   * - Mutants, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.4% and 98.6%
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - Power (mW)
     - not recorded here
     - 74.4
     - 72.4
   * - Verdict
     - fails on mutants
     - fails on mutants
     - SIGNOFF PASS

Worst paths of S6
-----------------

The table is written by ``scripts/worst_paths.py`` from the run's timing
reports. The setup paths are bank 1's way writes, bounded by the logic depth
of the decide stage, and the res1 ready port's budget. The hold paths are
scan hops between neighbouring registers without a gate.

.. list-table:: Worst setup paths at SS (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_bank1.u_way[1]$_DFFE_PP_``
     - ``u_bank1.u_ways[89]$_DFFE_PP_/D``
     - +21.1
     - 45
     - no
     - capture clock 48 ps early, logic depth of 45 gates
   * - ``u_bank1.u_way[1]$_DFFE_PP_``
     - ``u_bank1.u_ways[29]$_DFFE_PP_/D``
     - +22.9
     - 46
     - no
     - capture clock 48 ps early, logic depth of 46 gates
   * - ``res1_ready``
     - ``u_result.out_data[42]$_DFFE_PP_/D``
     - +23.6
     - 13
     - no
     - port budget 600 ps, logic depth of 13 gates
   * - ``res1_ready``
     - ``u_result.out_data[37]$_DFFE_PP_/D``
     - +23.7
     - 12
     - no
     - port budget 600 ps, logic depth of 12 gates
   * - ``res1_ready``
     - ``u_result.out_data[43]$_DFFE_PP_/D``
     - +25.6
     - 12
     - no
     - port budget 600 ps, logic depth of 12 gates

.. list-table:: Worst hold paths at FF (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_result.slot_data[0][4][60]$_DFFE_PP_``
     - ``u_result.slot_data[0][3][60]$_DFFE_PP_/SI``
     - +9.5
     - 0
     - no
     - capture clock 30 ps late, scan hop, short path of 0 gates
   * - ``u_dev_in.g_queue.queue[3][9]$_DFFE_PP_``
     - ``u_dev_in.g_queue.queue[2][65]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 30 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[0][5][50]$_DFFE_PP_``
     - ``u_result.slot_data[0][3][50]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 30 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[0][5][58]$_DFFE_PP_``
     - ``u_result.slot_data[0][3][58]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 30 ps late, scan hop, short path of 0 gates
   * - ``u_recall.request[12][14]$_DFFE_PP_``
     - ``u_recall.request[13][14]$_DFFE_PP_/SI``
     - +9.9
     - 0
     - no
     - capture clock 31 ps late, scan hop, short path of 0 gates

Not checked
-----------

The DRC deck ran on 64 of the die's 320 windows. ASAP7 has no LVS deck, so
the GDS's metal was traced to the cells' pins. The macro has a typical view
only, so macro paths, macro power and the IR drop at the macro pins are
estimates. ``signoff run --release`` was not run.
