Whole sign-off runs S2 and S3
=============================

Run S2 took the routed design of run R3 (commit 4c1cc87) through the whole
sign-off run. Every layout fault of S1 was gone: DRC, LVS, grid, routing,
placement, macros, slack, corners, clocks, equivalence, the RTL comparison,
power and IR drop passed, and failed only on pending rows that had nothing
left to fail. Three faults remained::

    OPEN  structure    fail unread_input: 8 unread inputs not listed under [[allow]]
                       what = "unread_input": birsp_data[16], birsp_data[17], ...
    OPEN  crossings    fail other/rst_n: rst_n, ring_rst_n: matches no crossing that
                       an earlier entry has not taken
    OPEN  electrical   fail slew/func/SS: 88 pins over; worst clockgate$_417/SE
                       0.3432 ns (at most 0.32)
    ERROR coverage     run test=collide of guwahati_sf_tb does not pass
    OPEN  gatesim      synth/test=collide: fails from seed3
    figures: setup_slack_ns=0.026045 hold_slack_ns=0.005974 power_mw=73.507

BIRsp bits 23 to 16 are ignored by the interface, so they are listed as
unread inputs. The crossing entry that named the resets for shift mode
matched nothing, since the command searches no crossing in shift, and was
dropped. The scan enable tree was over the slew limit at its far ends, which
the flow did not count because scan_en is constant in the flow's mode; the
ECO stage now counts and repairs it with the case value lifted. The collide
failures were an ordering fault of the recall queue's park chain (see the
testbench notes), fixed in commit efa0933. The flow rebuilt the synthesized
netlist during S2, so S2's gate simulation and equivalence of the final
netlist mixed two commits and are not counted.

Run S3 (commit efa0933, layout run R4)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the level to GDS and ran the
whole sign-off, both modes and every corner, in 37 minutes with six jobs::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  clocks       16 of 16 items passed
    figures: synth_cells=55206 core_area_um2=29349 cell_area_um2=10384
             power_mw=73.402 setup_slack_ns=0.015202 hold_slack_ns=0.00944
    SIGNOFF FAIL guwahati_sf (not signed off): 27 passed; failed: mutants

Notes of the run that limit these figures: the macro has only a typical
view, so paths through it and its power are estimates; one set of RC rules
serves the slow and the fast corner; the DRC deck ran on 64 of the die's 320
windows; the kit has no LVS deck, so the GDS's metal was traced to the
cells' pins; 7 of 37,086 compare points of the RTL comparison rest on random
cycles. Coverage reached 99.4% of lines and 98.6% of branches without any
exclusion. IR drop was 1.93% on VDD and 1.95% on VSS, against 2%.

The park-chain fix moved the mutant draw. Survivors 1 (u_recall.wait_on),
31 (u_bank1.blocked) and 99 (u_recall.ahead_valid) are new; 19, 26, 28, 92
and 102 remain from earlier draws. The mutation check stays open in
signoff/pending until a directed test catches one more.

The project's scripts on the same design::

    clock_report: macros lead the registers by at least 37.8 ps at fast
    clock_report: PASS
    macro_ir: worst drop 11.84 mV (1.691%) at u_region.u_mirror0.u_macro on VSS
    latency_histogram: 52 rows, 20383 requests, 7 uncontended
    latency_histogram: PASS, largest uncontended latency 6 cycles (bound 7)
    XCHECK PASS
    SCAN SHIFT PASS

The scan shift ran through all 17 chains of the final netlist (744 or 745
flops on each chain of clk and 100 on ring_clk, 2,980 shift cycles, no wrong
bit). The clock report's port registers lie within 6.1 ps of the register
mean at every corner.

Worst paths of run S3
---------------------

``scripts/worst_paths.py`` read the functional mode's setup report at SS and
hold report at FF of this run (``make worst-paths``). The report holds five
paths of each path group, so the tables below are the five worst of all
groups. Gates count the cells between the launch register and the capture
pin, and the last column gives the figures of the report that bound each
path.

.. list-table:: Worst setup paths at SS (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_bank1.d_same_set$_DFF_P_``
     - ``u_bank1.u_ways[29]$_DFFE_PP_/D``
     - +15.2
     - 37
     - no
     - capture clock 48 ps early, logic depth of 37 gates
   * - ``u_bank1.d_same_set$_DFF_P_``
     - ``u_bank1.u_ways[89]$_DFFE_PP_/D``
     - +20.1
     - 37
     - no
     - capture clock 48 ps early, logic depth of 37 gates
   * - ``u_bank1.d_same_set$_DFF_P_``
     - ``u_bank1.u_ways[59]$_DFFE_PP_/D``
     - +20.8
     - 37
     - no
     - capture clock 48 ps early, logic depth of 37 gates
   * - ``u_bank1.d_same_set$_DFF_P_``
     - ``u_bank1.u_ways[119]$_DFFE_PP_/D``
     - +21.0
     - 37
     - no
     - capture clock 48 ps early, logic depth of 37 gates
   * - ``u_bank0.d_same_set$_DFF_P_``
     - ``u_bank0.u_ways[29]$_DFFE_PP_/D``
     - +21.7
     - 36
     - no
     - capture clock 45 ps early, logic depth of 36 gates

.. list-table:: Worst hold paths at FF (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_result.slot_data[0][4][4]$_DFFE_PP_``
     - ``u_result.slot_data[0][5][4]$_DFFE_PP_/SI``
     - +9.4
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[1][0][59]$_DFFE_PP_``
     - ``u_result.slot_data[1][3][59]$_DFFE_PP_/SI``
     - +9.6
     - 0
     - no
     - capture clock 26 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[0][7][68]$_DFFE_PP_``
     - ``u_result.slot_data[0][0][68]$_DFFE_PP_/SI``
     - +9.6
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_result.slot_data[0][7][69]$_DFFE_PP_``
     - ``u_result.slot_data[0][0][69]$_DFFE_PP_/SI``
     - +9.7
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_bank1.d_ways[39]$_DFFE_PP_``
     - ``u_region.candidate_bits[5]$_DFFE_PP_/SI``
     - +9.7
     - 0
     - no
     - capture clock 30 ps late, scan hop, short path of 0 gates

The setup paths are the way writes of banks 1 and 0, from the same-set
forwarding register through the decide stage's state update, 37 and 38 gates
deep, with the capture clock about 45 ps ahead of the launch clock. The hold
paths are scan hops in the result queue and one from bank 1 into the region
unit, with no gate between the registers and a capture clock 27 to 30 ps
late.
