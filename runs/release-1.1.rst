Release 1.1
===========

Release 1.1 is commit 63bf347, the signed-off design of run S6 (the RTL of
commit 9695a4c, the layout of run R6). It was judged by the whole sign-off
run S8, ``make signoff SIGNOFF_FLAGS=--release`` with 8 layout threads and 6
sign-off jobs, from a clean clone of that commit with an empty build folder
and an empty home folder, and with the specification's lock beside the
checkout. The release bars allow nothing open and hold the main figures to
within 2% of runs/signoff.csv, which was not renewed. The run took 123
minutes, 13 of them to GDS, and the verdict was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2834 s
    PASS  bench        16 of 16 items passed, 4336 s
    PASS  ir           2 of 2 items passed, 4378 s
    PASS  coverage     3 of 3 items passed, 4492 s
    PASS  drc          3 of 3 items passed, 5178 s
    PASS  mutants      2 of 2 items passed, 5525 s
    PASS  clocks       16 of 16 items passed, 6691 s
    figures: bench_uncontended_latency=7 bench_lookups_per_cycle=1.709 synth_cells=55543 die_area_um2=30857
             core_area_um2=29349 cell_area_um2=10466 wire_length_um=6.3149e+05 power_mw=72.412 period_ns=1.111
             setup_slack_ns=0.021122 hold_slack_ns=0.009501 timed_endpoints=51686 exceptions=10
             excepted_endpoints=560 max_delays_ns=11.111
    SIGNOFF PASS guwahati_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts ran in the same build and passed::

    clock_report: macros lead the registers by at least 51.1 ps at fast
    clock_report: macros lead the registers by at most 57.4 ps at fast
    clock_report: macros lead the registers by at least 83.8 ps at slow
    clock_report: PASS
    macro_ir: worst drop 11.87 mV (1.695%) at u_region.u_mirror0.u_macro on VSS
    latency_histogram: PASS, 2424 uncontended requests, largest uncontended latency 7 cycles (bound 7)
    XCHECK PASS
    SCAN SHIFT PASS
    signoff-full: exit 0

``make handoff KEEP_FINAL=1`` then built the hand-off views from this run and
read each back (``handoff-check: every view read back``, with the worst
setup and hold slack of every mode and corner equal to sign-off's). The document tables were regenerated from it with
``make doc-tables DOC_RUN="S8, release 1.1, commit 63bf347"``, and only
their run names changed. The layout pictures of run S6 stand, because the
layout is the same.

Repeat of run S6
----------------

The flow repeated exactly at 8 threads. The synthesized netlist, every DEF
from the floorplan to the final layout and the final netlist are equal byte
for byte to those of run S6. The two GDS files have the same size and the
same records, except for the dates in the library and structure headers.
Every figure of the table below equals S6's.

A first release run on the same commit, S7, was made from a clone with no
lock beside it. It passed the release bars with the same figures and the
same project script lines, but its lock check had nothing to compare::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS guwahati_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It was therefore repeated as S8 with the lock beside the checkout, as a new
checkout of the project has it, and the lock check passed there. S7 is not
the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - S8, release 1.1
     - S6
     - README before the release
   * - Setup slack at SS
     - at least 0
     - +21.1 ps
     - +21.1 ps
     - +21.1 ps
   * - Hold slack at FF
     - at least 0
     - +9.5 ps
     - +9.5 ps
     - +9.5 ps
   * - Port register skew
     - within 30 ps of the mean
     - 9.0 ps
     - 9.0 ps
     - 9.0 ps
   * - IR drop, VSS and VDD
     - at most 2% per rail
     - 1.70% and 1.45%
     - 1.70% and 1.45%
     - 1.70% and 1.45%
   * - Macro clock lead at FF
     - 37 to 60 ps (plan)
     - 51.1 to 57.4 ps
     - 51.1 to 57.4 ps
     - 51.1 to 57.4 ps
   * - Sustained workload
     - at least 1.6 lookups a cycle
     - 1.709
     - 1.709
     - 1.709
   * - Largest uncontended latency
     - at most 7 cycles
     - 7 (2,424 uncontended)
     - 7 (2,424 uncontended)
     - 7 (2,424 uncontended)
   * - Cells, synthesized and final
     - about 62,000 placed
     - 55,543 and 70,296
     - 55,543 and 70,296
     - 55,543 and 70,296
   * - Power of the workload
     - none
     - 72.4 mW
     - 72.4 mW
     - 72.4 mW
   * - Coverage, lines and branches
     - 90%
     - 99.4% and 98.6%
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The worst paths of S8, from ``make worst-paths``, are those of run S6:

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

The DRC deck ran on 64 of the die's 320 windows, which the command draws by
its seed. The map below comes from ``make drc-windows`` on S8's DRC folder,
with columns from west to east and rows from south to north, each window
9.785 by 9.855 um, and ``#`` marking a window that ran. The other 256
windows, among them all of rows 1, 2 and 15, were not
checked by the deck::

     15 ....................
     14 .#................#.
     13 #..........##.....##
     12 ....#..........#....
     11 ....#..#..........#.
     10 .....##..#...####...
      9 .#.#..##...#..####..
      8 ..#..#.#..#.......#.
      7 .#.#.#.##.#...####..
      6 #.........##..###.#.
      5 ....#...#.###......#
      4 .....#......#......#
      3 .#.............#..##
      2 ....................
      1 ....................
      0 ...........#........
        01234567890123456789

The command does not judge the markers of 14 rules that stock blocks break
too. S8 left 38,840 of them in the windows that ran:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V7.M8.AUX.2
     - 9030
   * - V5.M6.AUX.2
     - 7881
   * - V4.M5.AUX.2
     - 5745
   * - M1.S.2
     - 3659
   * - LIG.S.4-5
     - 3562
   * - V6.M7.AUX.2
     - 3208
   * - V2.M3.AUX.2
     - 2848
   * - M4.S.5
     - 2078
   * - M5.S.5
     - 468
   * - V0.S.1
     - 273
   * - LIG.LISD.S.7
     - 72
   * - GATE.ACTIVE.S.4
     - 6
   * - M4.S.3
     - 5
   * - M4.S.4
     - 5

The rtl check proved 37,079 of its 37,086 compare points. Seven rest on 64
random runs of 20,000 cycles instead of a proof: the next states of
``u_recall.ahead[0][0]``, ``[0][1]`` and ``[0][2]``, and of
``u_tracker.verdict[0]``, ``[13]``, ``[26]`` and ``[39]``. The project's own
equivalence step (``make equivalence-rtl``, see tools/README.rst) proved the
synthesized netlist of this RTL equal to the RTL at every output and every
macro input from reset, with the registers left unpaired, and the equiv
check of S8 proved the final netlist equal to that synthesized netlist
register by register (12,008 of 12,008). Together they prove the final
netlist equal to the RTL at its outputs and macro inputs. They do not prove
the seven registers' next states one by one, because the project's step does
not pair registers. The step ran on the synthesized netlist of the design
build (the same bytes as S8's), not inside S8.

The other limits of the checks stand as in run S6. The macros are black
boxes with their LEF pins in DRC and LVS, the kit has no LVS deck, so LVS
traced metal and vias to cell pins and extracted no device, the macro's
views are typical only, so every macro path and the macro power are
estimates, and the rtl and equiv checks compare functional mode only
(``scan_en`` at 0), with the scan chains checked by the scan shift
simulation.
