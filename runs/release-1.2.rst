Release 1.2
===========

Release 1.2 is commit 553d768: the routed database of release 1.1 (commit
63bf347, the layout of run S6) with the functional ECO of the region entry
parity injection (the RTL of commit 191dde3, the ECO stages of run E3). It
was judged by the whole sign-off run S10, ``make signoff
SIGNOFF_FLAGS=--release`` with 8 layout threads and 6 sign-off jobs, from a
clean clone of that commit with an empty build folder and an empty home
folder, and with the specification's lock beside the checkout. The run
rebuilt release 1.1 from its commit with the flow of that commit,
synthesized the changed RTL, found the patch, took the ECO layout to GDS and
ran the whole sign-off. The release bars allow nothing open and hold the
main figures to within 2% of runs/signoff.csv, which the record run S9 wrote
and which was not renewed. The run took 180 minutes, about 36 of them to
GDS, and the verdict was::

    PASS  lock 2 of 2; design 14 of 14; size 2 of 2; structure 7 of 7
    PASS  placement 4 of 4; grid 7 of 7; frozen 5 of 5; equiv 6 of 6
    PASS  crossings 8 of 8; lvs 7 of 7; bench 16 of 16; electrical 13 of 13
    PASS  parasitics 3 of 3; slack 36 of 36; corners 11 of 11; coverage 3 of 3
    PASS  power 4 of 4; macros 7 of 7; routing 6 of 6; ir 2 of 2
    PASS  gatesim 24 of 24; drc 3 of 3; mutants 2 of 2; rtl 7 of 7
    PASS  exceptions 3 of 3; constrained 19 of 19; clocks 16 of 16; sdc 21 of 21
    PASS  goals 3 of 3; record 19 of 19
    N/A   rebuilt, antenna, levels, faults
    figures: bench_uncontended_latency=7 bench_result_pause=106 bench_pause_quiet_cycles=8 bench_lookups_per_cycle=1.709
             synth_cells=55761 die_area_um2=30857 core_area_um2=29349 cell_area_um2=10498 wire_length_um=6.3721e+05
             power_mw=72.428 period_ns=1.111 setup_slack_ns=0.01873 hold_slack_ns=0.009501 timed_endpoints=51698
             exceptions=10 excepted_endpoints=564 max_delays_ns=11.111
    SIGNOFF PASS guwahati_sf: 30 passed; not applicable: antenna, rebuilt, levels, faults

(one line for each group in the command's output, joined here.) The project's
scripts ran in the same build and passed::

    clock_report: macros lead the registers by at least 51.1 ps at fast
    clock_report: macros lead the registers by at most 57.4 ps at fast
    clock_report: macros lead the registers by at least 83.8 ps at slow
    clock_report: PASS
    macro_ir: worst drop 11.87 mV (1.695%) at u_region.u_mirror0.u_macro on VSS
    latency_histogram: PASS, 2424 uncontended requests, largest uncontended latency 7 cycles (bound 7)
    XCHECK PASS
    scan_shift: chain scan_in[5] -> scan_out[5]: 747 flops on clk, inverting
    SCAN SHIFT PASS
    signoff-full: exit 0

The frozen check compared the ECO's final DEF with release 1.1's final DEF,
rebuilt in the same run: placement, pins, pin order, outline and ports with
0 changes each, and the figures cells_added 333, cells_removed
0, cells_resized 0, cells_moved 0 and
nets_rerouted 519.

``make handoff KEEP_FINAL=1`` on the release commit then built the hand-off
views from this run's final layout and sign-off folder and read each back
(``handoff-check: every view read back``): the netlists have 70,639 and
450,386 instances, equal to the DEF's counts, the GDS as many instances of
each master as the DEF, and the worst setup and hold slack of every mode and
corner in OpenSTA equal to sign-off's within 1 ps. The abstract LEF and the
pin file are equal byte for byte to those that release 1.1's release run S8
built. The document tables were
regenerated from this run with ``make doc-tables DOC_RUN="S10, release 1.2,
commit 553d768" BUILD=<S10's build folder>`` at commit c5e0d7a, because
the table of cells by unit needed the fix of commit 2ea9eaf to read an ECO
build: it now pairs the final layout with the released synthesis and counts
the patch's 135 cells in a row of their own. The layout pictures
doc/figures/layout_s10_units.png and doc/figures/layout_s10_routed.png were
drawn from S10's final DEF and GDS by the scripts of ``make picture`` and
``make routed-picture``, which read the ECO's final layout from commit
5f26f67 on.

Commits between the record run and the release run
---------------------------------------------------

S9 ran on commit ea7215d, S10 on 553d768. The commits between them add
runs/signoff.csv with S9's figures, the records of E3 and S9, the README,
integration and tool notes, two project steps that neither the flow to GDS
nor sign-off runs (the copy of the ECO netlist for the register-paired
equivalence step, and the ECO picture), and a fix of the hand-off step:
``make handoff KEEP_FINAL=1`` on S9's build stopped at its first view
(ORD-0007), because the timing-model session opened the final database in
the flow folder, which an ECO build leaves empty. The view step now reads the
ECO's final layout (553d768). With that fix the views of S9's build were
built and all read back (``handoff-check: every view read back``) while S10
ran. No step of the flow to GDS or of the sign-off run changed, and S10's
layout equals S9's (below).

Repeat of run S9
----------------

The flow repeated exactly at 8 threads. The patch, the changed synthesis,
release 1.1's rebuilt final DEF, the ECO's final DEF and its final netlist
are equal byte for byte to those of run S9. The two GDS files have the same
size and the same 13,782,555 records, except for the dates of the library
and structure headers. Every figure of the verdict equals S9's, and the
record check found each of the 17 recorded figures equal to runs/signoff.csv
(19 of 19 items).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - S10, release 1.2
     - S9
     - S8, release 1.1
   * - Setup slack at SS
     - at least 0
     - +18.7 ps
     - +18.7 ps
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
   * - Macro clock lead at FF, and at SS
     - 37 to 60 ps (plan)
     - 51.1 to 57.4 ps, at least 83.8 ps
     - 51.1 to 57.4 ps, at least 83.8 ps
     - 51.1 to 57.4 ps, at least 83.8 ps
   * - Hold buffers in the final netlist
     - none
     - 5,874
     - 5,874
     - 5,874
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
   * - Cells, synthesized (sign-off's count) and final
     - about 62,000 placed
     - 55,761 and 70,629
     - 55,761 and 70,629
     - 55,543 and 70,296
   * - Cell area and wire length
     - none
     - 10,498 um2 and 637,208 um
     - 10,498 um2 and 637,208 um
     - 10,466 um2 and 631,487 um
   * - Power of the workload
     - none
     - 72.43 mW
     - 72.43 mW
     - 72.41 mW
   * - Timed and excepted endpoints
     - none
     - 51,698 and 564
     - 51,698 and 564
     - 51,686 and 560
   * - Coverage, lines and branches
     - 90%
     - 99.7% and 98.8%
     - 99.7% and 98.8%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Coverage rose because the parity run's region entry step reaches the region
summary's parity check. The lines that stay uncovered are lines 631 and 632
of ``rtl/gsf_bank.sv`` and 102 and 103 of ``rtl/gsf_tracker.sv``, as the
coverage check of S10 lists them.

The worst setup path
--------------------

The worst setup path of release 1.2, ``res0_ready`` to
``u_result.out_data[118]``, had +42.2 ps in release 1.1.
``scripts/compare_paths.sh`` timed the final layouts of S8 and S10 at SS in
OpenSTA with the Liberty files, SPEF and constraints of each run's own
timing session, and the two paths were compared gate by gate. They are equal
from the port to the buffer ``rebuffer21432``, within 0.5 ps. That buffer
drives a net of 48 loads in release 1.1 (41.4 ps). In release 1.2 it drives
18: 15 of those loads and three new BUFx2 buffers of the ECO's repair,
``rebuffer33795`` to ``rebuffer33797``, which drive the other 33 in groups
of 8, 12 and 13. The path now passes ``rebuffer21432`` (32.3 ps, 9.1 ps
faster on the lighter net) and then ``rebuffer33796`` (42.9 ps), whose
sharper slew makes the next gate, ``_088214_``, 10.4 ps faster. The extra
stage costs the rest: the path lost 23.5 ps, and the port paths into
``u_result.out_data[113]`` and ``[104]`` lost 18.3 and 8.3 ps the same way.

The net has no new load: its 48 loads are those of release 1.1. The ECO's
repair split it because that repair did not stay on the touched paths. The
stage's log shows ``RSZ-0094`` with 1,122 endpoints under the repair's 10 ps
margin on the partly estimated wires of the placed patch (the output
``res0_valid`` worst, at -404 ps), where the stage's comment expected only
the touched ones (the comment is corrected in commit c5e0d7a, after the
release); the repair inserted 198 buffers and resized 31 new cells. After
routing the touched endpoints had +95.9 ps in the flow's extraction and the
block +18.7 ps at sign-off, so nothing fails, but a later ECO should limit
the repair to the touched endpoints (or lift the margin of the rest) before
it runs. This was found by reading the logs and paths; no run was made to
try it.

The five worst paths of each kind, as ``make worst-paths`` reads them from
S10's reports:

.. list-table:: Worst setup paths at SS (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``res0_ready``
     - ``u_result.out_data[118]$_DFFE_PP_/D``
     - +18.7
     - 11
     - no
     - port budget 600 ps, logic depth of 11 gates
   * - ``res0_ready``
     - ``u_result.out_data[113]$_DFFE_PP_/D``
     - +20.3
     - 11
     - no
     - port budget 600 ps, logic depth of 11 gates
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
   * - ``res0_ready``
     - ``u_result.out_data[104]$_DFFE_PP_/D``
     - +23.6
     - 11
     - no
     - port budget 600 ps, logic depth of 11 gates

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
its seed, the same windows as in release 1.1. The map below comes from
``make drc-windows`` on S10's DRC folder, with columns from west to east and
rows from south to north, each window 9.785 by 9.855 um, and ``#`` marking a
window that ran. Of the ECO's 333 added cells, 54 (22 of the patch's 135)
lie in windows that ran, counted by their origins in S10's final DEF against
the map; the rest of the ECO's cells and wires were not checked by the
deck::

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
too. S10 left 38,886 of them in the windows that ran (release 1.1:
38,840):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V7.M8.AUX.2
     - 9030
   * - V5.M6.AUX.2
     - 7927
   * - V4.M5.AUX.2
     - 5745
   * - M1.S.2
     - 3660
   * - LIG.S.4-5
     - 3563
   * - V6.M7.AUX.2
     - 3208
   * - V2.M3.AUX.2
     - 2848
   * - M4.S.5
     - 2078
   * - M5.S.5
     - 466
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

The rtl check proved 37,187 of its 37,301 compare points, and 114 rest on
64 random runs of 20,000 cycles instead of a proof: the next states of 80
bits of ``u_recall.request``, 28 of ``u_recall.bisnp_data``, 2 of
``u_recall.bank``, 2 of ``u_tracker.verdict``, ``u_recall.ahead[0][0]`` and
``u_bank2.u_changed``. On the same netlists in run S9 it left only 6 to
random runs (the last two and ``u_tracker.verdict[0]``, ``[13]``, ``[26]``
and ``[39]``); why its proof settled fewer points this time was not traced.
The random runs found no difference. The two flops that the change drops,
``u_tracker.ue_backlog[1:0]``, are only in the final netlist and have no
reader, and the check says so. The equiv check proved the final netlist equal
to the changed synthesis register by register (12,009 of 12,009, all 750
macro inputs and 288 outputs). The project's own steps (``make
eco-equivalence``, run E3, on the same bytes) proved the changed RTL equal to
that synthesis at every output and macro input, with registers unpaired, and
that synthesis equal to the ECO netlist without the two dropped flops,
register by register. Together they prove the final netlist equal to the RTL
at its outputs and macro inputs; they do not prove the 114 registers' next
states one by one. These steps ran in E3's build, not inside S10.

The other limits of the checks stand as in release 1.1. The macros are black
boxes with their LEF pins in DRC and LVS, the kit has no LVS deck, so LVS
traced metal and vias to cell pins and extracted no device, the macro's
views are typical only, so every macro path and the macro power are
estimates, and the rtl and equiv checks compare functional mode only
(``scan_en`` at 0), with the scan chains checked by the scan shift
simulation.
