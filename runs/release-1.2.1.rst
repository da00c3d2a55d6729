Release 1.2.1
=============

Release 1.2.1 has the function of release 1.2 (the region entry parity
injection, CONTROL[6], and the fixes of review cases G1, G5 and G12), kept as
the requirements set a change made as an ECO. ``rtl/`` is release 1.1's RTL
again, and this checkout's own make builds that frozen design from it. The
change stands in ``eco/`` as an RTL patch and a bench patch, which make
applies to copies under ``build/eco/src``. The ECO stage adds the patch to the
frozen design's routed database. ``signoff/guwahati_sf.toml`` judges the
frozen design again, and ``signoff/guwahati_sf_eco.toml`` judges the ECO with
the same limits, a frozen table and its own goals.

Each run below is ``make signoff`` from a clone of depth 1 (one commit, no
history) with an empty build folder, an empty home folder and the
specification's lock beside it, with 8 layout threads and 6 sign-off jobs for
each level. It builds the frozen design to GDS, then signs off both levels
side by side while the ECO is built, and compares the two layouts' endpoints
at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flags
     - Result
   * - S11
     - 831e848
     - ``--record``
     - failed: the frozen level's timing audit timed out (clocks, sdc,
       constrained, exceptions), and the ECO level's sign-off process was
       killed for memory
   * - S12
     - 774dc32
     - ``--record``
     - SIGNOFF PASS on both levels and every project script, 136 minutes
   * - S13
     - bcd4a6f
     - ``--release``
     - SIGNOFF PASS on both levels with the release bars, 137 minutes

Verdicts
--------

Record run S12, frozen level::

    PASS  lock 2 of 2; design 14 of 14; size 2 of 2; structure 7 of 7; equiv 6 of 6
    PASS  crossings 8 of 8; lvs 7 of 7; bench 16 of 16; grid 7 of 7; parasitics 3 of 3
    PASS  electrical 13 of 13; slack 36 of 36; placement 4 of 4; corners 11 of 11
    PASS  power 4 of 4; coverage 3 of 3; macros 7 of 7; ir 2 of 2; rtl 7 of 7
    PASS  routing 6 of 6; gatesim 24 of 24; drc 3 of 3; mutants 2 of 2
    PASS  exceptions 3 of 3; constrained 19 of 19; clocks 16 of 16; sdc 21 of 21; goals 3 of 3
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guwahati_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record run S12, ECO level::

    PASS  lock 1 of 1; design 14 of 14; size 2 of 2; structure 7 of 7; equiv 6 of 6
    PASS  placement 4 of 4; grid 7 of 7; crossings 8 of 8; frozen 5 of 5; lvs 7 of 7
    PASS  coverage 3 of 3; bench 16 of 16; macros 7 of 7; parasitics 3 of 3
    PASS  electrical 13 of 13; slack 36 of 36; corners 11 of 11; power 4 of 4
    PASS  routing 6 of 6; gatesim 24 of 24; ir 2 of 2; drc 3 of 3; rtl 7 of 7
    PASS  mutants 2 of 2; constrained 19 of 19; exceptions 3 of 3; clocks 16 of 16
    PASS  sdc 21 of 21; goals 8 of 8
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guwahati_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines are folded from the run's log, one check a line there. The
project's scripts passed on both levels: clock report (macros lead the
registers by 51.1 to 57.4 ps at FF and at least 83.8 ps at SS on both), macro
IR (worst 1.695% at ``u_region.u_mirror0`` on VSS on both), latency
histogram (2,424 uncontended requests, at most 7 cycles), the four-state
check (XCHECK PASS, on the patched RTL for the ECO) and the scan shift (17
chains; the chain from ``scan_in[5]`` holds 744 flops in the frozen design
and 747, inverting, in the ECO, with 0 wrong bits). S12 took 136 minutes: 12 to the
frozen design's GDS, then the frozen level's sign-off run (79 minutes) beside
the ECO's build, which reached its GDS 25 minutes later, then the ECO's
sign-off run (92 minutes, its timing audit the last check to end), and 7 for
the scripts and the endpoint comparison.

The release run S13, ``make signoff SIGNOFF_FLAGS=--release`` on commit
bcd4a6f, which adds S12's ``runs/signoff.csv`` to 774dc32, ended in 137
minutes with these verdict lines::

    SIGNOFF PASS guwahati_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guwahati_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record run S11
--------------

The frozen level passed 24 checks and the project's scripts, and failed four
checks that share one timing session::

    ERROR sdc          0 of 1 items passed, 5841 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out); see build/signoff/frozen/timing/func/SS/audit.log

That session times every endpoint at SS. It took 57 minutes in run S8 and
about an hour in S10, each beside one level's other checks, and in S11, with
both levels' runs side by side, it had written 74% of its endpoints when the
time-out ended it. Both configurations now set a patience of 6, which doubles
every time-out.

The ECO level passed every check up to the rtl check (4,926 s), and then the
kernel ended its sign-off process, which held 10.8 GB, for lack of memory.
Three more jobs had been started beside the run: the timing audits of both
levels again on copies of the run's build, a CI run and the run's own
endpoint comparison. No report of the ECO level was written, so S11 recorded
the frozen level's figures only.

A ``make eco-equivalence`` started in S11's clone during the run showed two
faults of the make files. The ECO's equivalence step runs make again with
``SYNTH`` and ``RTL_FILES`` naming the patched design. There the frozen
synthesis path became the ECO's own, the stamp of the patched sources hashed
the copies, and the frozen floorplan's stamp hashed the ECO netlist, so that
make copied the sources again, resynthesized the ECO and, on a copy of the
build, began the frozen flow again from the ECO netlist. In the run's own
clone it rewrote ``build/eco/src`` and the ECO's synthesized netlist with the
same content (10:40 to 10:42) while the ECO level's checks were running. The
frozen design's paths, its RTL list and the flow's netlist are now fixed names
(commits 4caabdb and 5ae73ac). On a copy of S11's build, ``make
eco-equivalence`` then rebuilt nothing and proved the ECO's final netlist
equal to the patched RTL in both steps, and ``make eco-equivalence-bad``
failed on an open and on a self-looped data pin of an added flop, as it must.

Frozen design
-------------

The flow of this checkout builds release 1.1's design again. On S11's build
the synthesized netlist and the final DEF, netlist and SPEF equal those of
release 1.1's release run S8 byte for byte, and ``make gds-equal`` finds the
GDS equal record by record once the dates of its library and cell headers are
blanked::

    gds_equal: PASS, 13732888 records equal, dates blanked in 290 of them

Run S12 built the same files again. Its frozen and ECO final DEF, netlist
and SPEF equal S11's byte for byte, its frozen GDS equals S8's and its ECO
GDS equals S11's with the dates blanked (13,776,477 records), and its ECO
patch equals the one of release 1.2 (run S10) but for the paths in its
header.

No flow change made after commit 63bf347 alters the frozen design. The
synthesis script gained ``report_choices``, which writes the choices file
beside the netlist and leaves the netlist as it was, and the route gate reads
its reports with a wider pattern. Every run started from a clone of depth 1,
so ``git log`` there shows one commit, and make built everything that ``make
signoff`` builds with no ``git archive`` and no history.

The ECO's frozen check
----------------------

The ECO configuration's frozen table starts from the frozen design's final
DEF of the same run and keeps placement, pins, pin order, outline and ports.
Its goals are the ECO's own targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - S12
     - S10 (release 1.2)
   * - cells_added
     - at most 200
     - 135
     - 333
   * - cells_removed
     - at most 0
     - 0
     - 0
   * - cells_resized
     - at most 0
     - 0
     - 0
   * - cells_moved
     - at most 0
     - 0
     - 0
   * - nets_rerouted
     - at most 400
     - 289
     - 519

The frozen check kept placement, pins, pin order, outline and ports (5 of
5), and the goals passed 8 of 8, the three of the specification's limits and
the five of the ECO.

Figures against releases 1.2 and 1.1
------------------------------------

Figures of the sign-off runs. S8 is release 1.1's release run, S10 release
1.2's, and S12 this release's record run, on each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - S8
     - S10
     - S12 frozen
     - S12 ECO
   * - Setup slack, func, SS (ps)
     - +21.1
     - +18.7
     - +21.1
     - +21.1
   * - Hold slack, func, FF (ps)
     - +9.5
     - +9.5
     - +9.5
     - +9.5
   * - Port register skew (ps)
     - 9.0
     - 9.0
     - 9.0
     - 9.0
   * - Synthesized cells
     - 55,543
     - 55,761
     - 55,543
     - 55,761
   * - Cell area (um2)
     - 10,466
     - 10,498
     - 10,466
     - 10,480
   * - Wire length (um)
     - 631,487
     - 637,208
     - 631,487
     - 636,315
   * - Vias
     - 796,428
     - 800,467
     - 796,428
     - 799,571
   * - Power (mW)
     - 72.41
     - 72.43
     - 72.41
     - 72.42
   * - IR drop, worst rail (%)
     - 1.70
     - 1.70
     - 1.70
     - 1.70
   * - Timed endpoints
     - 51,686
     - 51,698
     - 51,686
     - 51,698
   * - Excepted endpoints
     - 560
     - 564
     - 560
     - 564
   * - Crossings
     - 559
     - 569
     - 559
     - 569
   * - Line coverage (%)
     - 99.4
     - 99.7
     - 99.4
     - 99.7
   * - Branch coverage (%)
     - 98.6
     - 98.8
     - 98.6
     - 98.8
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Lookups a cycle
     - 1.709
     - 1.709
     - 1.709
     - 1.709
   * - Uncontended latency (cycles)
     - 7
     - 7
     - 7
     - 7

The repair kept to the patch
----------------------------

In release 1.2 (run S10) the ECO stage timed its repair on estimated wires.
The timer estimates a net's wires when a pin joins it, which happens before
the new cells are placed, and it kept those estimates. The frozen reset net
``u_reset.core_reset`` (39 loads) came to 154 fF, which put res0_valid at
-404 ps, and 1,122 endpoints fell under the 10 ps setup margin. The repair
then added 198 buffers across the die, three of them on the frozen 48-load
net behind ``rebuffer21432``, and the block's worst path (res0_ready to
``u_result.out_data[118]``) lost 23.5 ps.

The stage now routes the patch first and reads a SPEF of the touched nets
alone, so every other net keeps the frozen design's extraction. It lists the
endpoints that the patch reaches, through a touched net or through a register
on a touched clock net (``reports/5_2_eco_reach.tsv``), and stops if an
endpoint outside that reach is under a margin. The repair runs with every
frozen cell and every untouched net marked dont_touch, the threshold swap of
frozen cells is gone, and a frozen cell that changes its master stops the
stage. The figures below are from the ECO stage's log of S12::

    eco_patch_routed: 54 touched endpoints, worst setup -281.6 ps, worst hold 17.4 ps
    eco: 6430 of 25950 endpoints in the reach of the patch, 78 of them only through 22 registers on touched clock nets
    eco: 34 endpoints under the setup margin of 10 ps and 0 under the hold margin of 5 ps, 0 of them outside the reach
    eco: the repair added 0 cells, 0 of them on released nets, and resized 31 cells
    eco: 135 cells added in all, no start cell moved or changed

.. list-table::
   :header-rows: 1

   * - Repair
     - S10 (release 1.2)
     - S12 (release 1.2.1)
   * - Endpoints under the setup margin before repair
     - 1,122 (res0_valid -404 ps)
     - 34, all in the patch's reach (ue_count[26] -281.6 ps)
   * - Buffers added
     - 198, across the die, 3 on a frozen 48-load net
     - none
   * - Cells resized
     - 31
     - 31, all of them patch cells
   * - Touched endpoints after routing, setup and hold
     - +95.9 and +16.7 ps
     - +18.3 and +17.3 ps
   * - Cells added, nets routed again (frozen check)
     - 333, 519
     - 135, 289

The worst setup path of the block is release 1.1's again. ``make
compare-endpoints`` times both final layouts in OpenROAD, each on its own
sign-off parasitics (setup at SS, hold at FF). On run S12 the five worst
setup paths are:

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen (ps)
     - ECO (ps)
   * - ``u_bank1.u_way[1]`` to ``u_bank1.u_ways[89]/D``
     - 21.1
     - 21.1
   * - ``u_bank1.u_way[1]`` to ``u_bank1.u_ways[29]/D``
     - 22.9
     - 22.9
   * - res1_ready to ``u_result.out_data[42]/D``
     - 23.6
     - 24.0
   * - res1_ready to ``u_result.out_data[37]/D``
     - 23.7
     - 24.1
   * - res1_ready to ``u_result.out_data[43]/D``
     - 25.6
     - 26.0

The five worst hold paths are the same in both layouts, 9.5 to 9.9 ps. The
path that release 1.2 slowed, res0_ready to ``u_result.out_data[118]``, is at
42.7 ps again (42.2 in S8, 18.7 in S10).

Paths that avoid the patch do not all keep their slack within 1 ps::

    compare_endpoints: setup: 131 of 19458 endpoints outside the reach moved by more than 1 ps, worst loss 10.1 ps
    compare_endpoints: setup: 69 of 78 endpoints reached only through a clock net moved by more than 1 ps, worst loss 9.2 ps
    compare_endpoints: setup: 1220 of 6307 endpoints reached through a touched net moved by more than 1 ps, worst loss 594.2 ps
    compare_endpoints: hold: 28 of 19449 endpoints outside the reach moved by more than 1 ps, worst loss 1.9 ps
    compare_endpoints: hold: 61 of 78 endpoints reached only through a clock net moved by more than 1 ps, worst loss 2.6 ps
    compare_endpoints: hold: 449 of 6307 endpoints reached through a touched net moved by more than 1 ps, worst loss 29.5 ps

* Outside the reach, 131 setup endpoints moved by more than 1 ps (96 of them
  lost, at most 10.1 ps, and the least slack among the 131 is 167.7 ps) and
  28 hold endpoints (at most 1.9 ps lost, the least slack 19.2 ps). The cause is coupling: the patch's new wires run
  beside frozen ones and add capacitance to them (``ue_log[12]`` QN from 4.6
  to 5.6 fF, the clock trunk ``clkbuf_4_2__f_clk`` from 35.8 to 36.3 fF).
* Of the 78 endpoints that the patch reaches only through a clock net, 69
  moved by up to 9.2 ps, because the clock leaf ``clknet_leaf_184_clk`` took
  the three new flops and was routed again.
* Inside the reach the largest changes are the patched logic's own
  (``ue_count`` lost up to 594 ps and keeps 52 ps or more). The patch also
  hangs 38 new pins directly on the frozen reset net ``u_reset.core_reset``,
  which drove one buffer, so res0_valid falls from 182.7 to 66.5 ps and
  res1_valid and bisnp_valid by about as much. A buffer of the patch's own on
  those loads would keep them, but the patch is left as the difference wrote
  it, and this is listed as a weakness.

Hand-off views
--------------

``make handoff LEVEL=eco KEEP_FINAL=1`` on S12's build wrote every view and
read each back (14 minutes). The netlists hold 70,441 instances without taps,
fill and decap and 450,785 with them, and the timing models give the sign-off
run's slacks again at each corner and mode (setup +21.12 ps and hold +9.50 ps
in the functional mode). The abstract LEF and the pin file equal those of
releases 1.1 (run S8) and 1.2 (run S10) byte for byte::

    handoff-check: every view read back

Random compare points
---------------------

The rtl check of the record run S9 left 6 of 37,089 compare points to random
runs and that of S10 left 114 of 37,301, on byte-equal netlists, RTL and
configuration. The points files of both runs show the cause. S10 guessed 212
registers constant in its register search and S9 kept none, which gives the
212 more points (12,229 registers against 12,017). 110 of S10's guesses are
registers of the final netlist that no reset sets, and the check leaves such
a guess to the random runs whatever its proof says, because such a register
is constant only if it starts so. All 110 are in ``u_recall``: 80 bits of
``request[1..13]`` (bits 0, 104, 105, 106 and the entry field bits that are
0 for that entry), 28 bits of ``bisnp_data`` (bits 45 to 71 and 8, which the
RTL writes as zero) and ``bank[0][1:0]`` (entry 0 takes no request). The
other 4 points are S9's too (``u_bank2.u_changed``, ``u_recall.ahead[0][0]``
and two bits of ``u_tracker.verdict``).

The search for these guesses is bounded by 30 minutes of wall time, which
includes waiting for the run's job pool, and a prover time-out inside it
counts as no refutation, so how far it gets depends on the machine's load.
The rtl folder's file dates show the waits: the RTL read started 15 minutes
after it was queued in S9 and 39 in S10. The final prover call of each run,
repeated alone on copies of its own question, took 28 and 26 seconds against
a limit of 2 minutes and gave the runs' answers again, so it did not time
out. Neither the ECO's netlist nor a configuration causes the difference, and
both runs found no difference in their 64 random runs. In S11 the check left
7 of 37,086 points (frozen level) and 6 of 37,089 (ECO level) to random runs.
In S12 it left 7 of 37,086 (frozen) and 6 of 37,089 (ECO), the same as S11. The check keeps no per-call times of its search, so which limit
decided each run is not shown.

CI times
--------

CI now runs four groups side by side: the function checks of the frozen
design, those of the ECO's patched sources, the flow through global placement
with its checks, and the quick checks. Each test of the bench has an initial
block of its own, so that the compiled bench is a function a test rather
than one coroutine of 477,000 lines, whose C++ compile had taken 24 to 42
minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, de57c46 (s)
     - After, 831e848 (s)
   * - function checks of the frozen design (lock, design, bench, mutants, coverage)
     - 2,617
     - 953
   * - function checks of the ECO's sources
     - not run
     - 1,390
   * - flow through global placement
     - 97
     - 149
   * - equivalence
     - 81
     - 91
   * - early sign-off
     - 217
     - 292
   * - floorplan check
     - 7
     - 10
   * - bad inputs (both steps)
     - 15
     - 20
   * - model tests and cases, four-state checks
     - 5
     - 5
   * - whole run
     - 3,039 (51 minutes, one step after another)
     - 1,391 (23 minutes, four groups side by side)

The run after ended at 23 minutes against the aim of 20. Its last 8 minutes,
the ECO's mutation check, overlapped the start of run S11 on the same
machine, and the flow steps ran with 8 threads beside two function runs of 4
jobs each, which slowed them against the run before. CI on commit 774dc32 passed 13 of 13 steps in 1,763 seconds (29 minutes),
while the end of run S11, two timing audits on copies of its build and the
start of run S12 ran on the same machine. No CI run was timed on an idle
machine.

What was not checked
--------------------

* The endpoint comparison counts how many endpoints moved and names causes
  for the groups, from nets' capacitances read on a few of them; it does not
  trace every moved endpoint.
* The DRC deck ran on the windows that the sign-off command chose; which of
  the 135 patch cells lie in them was not counted for this release.
* CI was not timed on an idle machine, and its 20-minute aim was not met in
  either run.
