Functional ECO of the region entry parity injection (E3)
=========================================================

Run E3 takes the functional ECO stages again from the routed database of
release 1.1 (commit 63bf347) to the RTL on main (the RTL of 191dde3, as in
run E2), with the difference finder of commits 92c3e86 to 9b1288c. It ran in
one build folder at 8 threads, starting from run E2's release rebuild and
synthesis of the change, which the content stamps kept. **It gives a patch of
135 cells that routes clean, keeps every released cell in place, and is
proved equal to the changed RTL.** The whole sign-off of this layout is run
S9 (see the section of that name below).

What changed in the difference finder
-------------------------------------

Run E2 found no cut point, because simulation never enters the region entry
error branch, and a patch built endpoint by endpoint (2,740 cells) did not
route. Three changes settle it:

* **Counterexamples as patterns** (92c3e86). The proof of the endpoints that
  simulation calls unchanged finds 493 that differ; each round's
  counterexample is a state in which the error branch is taken. The 385
  counterexamples of that proof join the 10,240 random patterns when the
  finder judges a cut point and its gate. A cut and a gate must give every
  endpoint behind the cut its new value on them too.
* **Stored flags as gate conditions** (92c3e86). The data nets of the
  registers of the units behind a cut join the gate's candidate signals,
  whatever their signature: the flag that the change adds to the write
  enable is stored in ``u_bankN.u_ue_region``, and its signature has 4 ones
  in 10,240 random patterns, too weak for the finder's usual signals. Among
  gates that fit every pattern, the one whose signal decides its output on
  the fewest patterns comes first.
* **Cut nets whose loads the layout remapped** (92c3e86). The write enable
  of bank 3 reaches a load that the layout's restructuring replaced with a
  remapped cell. The finder now takes the layout net's own loads there, as
  the layout has no copy of any driver (it refuses this where the layout
  holds a cell named ``clone*``).

With these, the finder took one cut point in each bank, each proved equal
on all 121 changed endpoints behind it (the 120 way data pins and
``u_changed``) before it was taken:

.. list-table::
   :header-rows: 1

   * - Bank
     - Cut net (released synthesis)
     - New signal
     - New cells
   * - 0
     - ``_039065_``
     - AND with the inverse of ``_038876_``, the data net of ``u_bank0.u_ue_region``
     - 2
   * - 1
     - ``_042595_``
     - OR with ``_042590_``
     - 1
   * - 2
     - ``_048528_``
     - OR with ``_038317_``
     - 1
   * - 3
     - ``_048684_``
     - AND with the inverse of ``_042414_``, the data net of ``u_bank3.u_ue_region``
     - 2

In every bank the first option proved was taken (35, 24, 17 and 13 options
allowed by the patterns in the four rounds). The other 41 changed
endpoints (``ue_count`` 32, ``ue_log[11:8]`` 4, ``ue_event`` 1, ``wd_in[35]``
and ``wd_in[36]`` of both mirrors) and the three new flops are built from
their new cones. Of the 87 released signals that those cones could reuse,
77 were proved equal in the synthesis and carry the same signal in the
layout; the rest are built anew.

Two faults found on the way
---------------------------

The first layout of the patch (134 cells) routed clean, but two checks
refused it:

* The sign-off command's netlist reader refused the final netlist: the patch
  named the cut gate ``eco_cut0``, as its output net, and a netlist cannot
  give one name to a cell and a net. The gate is now ``eco_cutN_gate``, and
  writing the patch fails on any added cell with the name of an added net
  (afbfd5e; seen to refuse such a patch).
* The project's equivalence step found ``wd_in[36]`` of both mirrors wrong.
  A proof of the patch applied to the release's final netlist showed the cell
  ``eco_059481_`` wrong, and a proof of the release synthesis against the
  release layout showed why: the patch read released net ``_021787_`` at
  cell ``_064338_``, which the layout keeps with the same name and function,
  but whose net carries another signal in the layout, as the layout's
  restructuring changed what its inputs mean. Every layout net that the
  patch reads, moves or gates is now proved equal to the released
  synthesis's first (ea7215d); 70 of 71 were in the first round, and the
  signal read at ``_021787_`` is built anew. Run E2's rejected cut point had
  ``wd_in[36]`` of both mirrors wrong too; it was not run again to see
  whether the cause was the same.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - E3
   * - patch: cells added, released pins reconnected
     - not applicable
     - 135 (3 flops), 47 pins, no port
   * - new cells' distance from their spots
     - not applicable
     - at most 9.65 um
   * - touched endpoints, setup after placement
     - not applicable
     - 54 endpoints, -299.4 ps on estimated wires
   * - repair of the touched paths
     - not applicable
     - 198 buffers; touched endpoints +76.1 ps
   * - cells added in all (patch and repair)
     - not applicable
     - 333
   * - hold buffers in the final netlist
     - 5,874
     - 5,874 (the ECO added none)
   * - nets touched, unrouted and routed again
     - not applicable
     - 505 touched, 90 unrouted
   * - congested gcells, router markers, antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - setup at SS, the flow's extraction
     - +13.4 ps
     - +13.4 ps (touched endpoints +95.9 ps)
   * - hold at FF, the flow's extraction
     - +10.0 ps
     - +10.0 ps (touched endpoints +16.7 ps)
   * - slew, load and fanout violations
     - 0
     - 0

The three new flops (``u_ring.u_regfile.inject_region_parity``,
``u_region.inject_region_pending`` and ``u_tracker.ue_second``) hang on
clock leaf ``clknet_leaf_184_clk``, 5.0 to 6.9 um from its buffer, and are
spliced one after another ahead of ``u_bank0.u_ways[8]`` in the chain that
holds it. The two flops that the change drops (``u_tracker.ue_backlog[1:0]``)
stay in place and in their chain.

Checks on the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only structure,frozen,equiv``
     - structure 7 of 7, equiv 6 of 6 (12,009 of 12,009 registers, 750 of
       750 macro inputs, 288 of 288 outputs proved equal to the changed
       synthesis, with ``scan_en`` = 0), frozen 5 of 5
   * - frozen figures
     - cells_added 333, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 519
   * - ``make eco-equivalence``
     - changed RTL against its synthesis exit 0; that synthesis against the
       ECO netlist exit 0 (strict, register by register)
   * - ``make eco-equivalence-bad``
     - see below
   * - ``make eco-scan-shift``
     - 17 chains, 0 wrong bits
   * - the flow's final stage and GDS, withdrawn macro
     - clean log; no fakeram_256x128 in the DEF, netlist or GDS

The project's register-by-register step first gave no answer (exit 2) on
the ECO netlist: the two dropped ``ue_backlog`` flops have no partner in the
changed synthesis. It now reads a copy without them, their outputs tied low
(9b1288c); the sign-off equiv check, which pairs them with nothing and says
so in a note, reads the ECO netlist itself.

``make eco-equivalence-bad`` ran on that copy: with the data pin of the added
flop ``u_region.inject_region_pending`` left open the proof refused the
netlist (exit 3), and with it tied to the flop's own output it found the
netlists not equivalent (exit 1), as both must.

Whole sign-off: run S9
----------------------

Run S9 is ``make signoff SIGNOFF_FLAGS=--record`` with 8 layout threads and
6 sign-off jobs, from a clean clone of commit ea7215d with an empty build
folder, an empty home folder and the specification's lock beside the
checkout. It rebuilt release 1.1 from its commit, synthesized the change,
found the same 135-cell patch, and took the ECO layout to GDS, then ran the
whole sign-off. Its patch and final netlist are equal byte for byte to those
of the working build above. It took 207 minutes, about 41 of them to GDS. The verdict
was::

    PASS  lock 2 of 2; design 14 of 14; size 2 of 2; structure 7 of 7
    PASS  frozen 5 of 5; equiv 6 of 6; crossings 8 of 8; placement 4 of 4
    PASS  grid 7 of 7; macros 7 of 7; lvs 7 of 7; coverage 3 of 3
    PASS  parasitics 3 of 3; electrical 13 of 13; slack 36 of 36; corners 11 of 11
    PASS  power 4 of 4; bench 16 of 16; routing 6 of 6; ir 2 of 2
    PASS  gatesim 24 of 24; rtl 7 of 7; drc 3 of 3; mutants 2 of 2
    PASS  exceptions 3 of 3; constrained 19 of 19; clocks 16 of 16; sdc 21 of 21; goals 3 of 3
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guwahati_sf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(one line for each group in the command's output, joined here.) The
project's scripts ran in the same build and passed: ``clock_report: PASS``,
``macro_ir: worst drop 11.87 mV (1.695%) at u_region.u_mirror0.u_macro on
VSS``, ``latency_histogram: PASS, 2424 uncontended requests, largest
uncontended latency 7 cycles (bound 7)``, ``XCHECK PASS``, ``SCAN SHIFT
PASS`` and ``signoff-full: exit 0``. runs/signoff.csv now holds S9's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.1 (S8)
     - E3 (S9)
   * - Setup slack at SS
     - at least 0
     - +21.1 ps
     - +18.7 ps
   * - Hold slack at FF
     - at least 0
     - +9.5 ps
     - +9.5 ps
   * - Static IR drop, VSS and VDD
     - at most 2%
     - 1.70% and 1.45%
     - 1.70% (u_region.u_mirror0) and 1.45% (u_bank1.u_ways_hi)
   * - Macro clock lead at FF, and at SS
     - 37 to 60 ps (plan)
     - 51.1 to 57.4 ps, at least 83.8 ps
     - 51.1 to 57.4 ps, at least 83.8 ps
   * - Hold buffers in the final netlist
     - not applicable
     - 5,874
     - 5,874
   * - Cells synthesized (sign-off's count)
     - not applicable
     - 55,543
     - 55,761
   * - Cell area
     - not applicable
     - 10,466 um2
     - 10,498 um2
   * - Wire length
     - not applicable
     - 631,487 um
     - 637,208 um
   * - Power, sustained workload
     - not applicable
     - 72.41 mW
     - 72.43 mW
   * - Timed endpoints, excepted endpoints
     - not applicable
     - 51,686 and 560
     - 51,698 and 564
   * - Sustained lookups a cycle, uncontended latency
     - at least 1.6, at most 7
     - 1.709, 7
     - 1.709, 7

The worst setup path is new: ``res0_ready`` to ``u_result.out_data[118]``
at +18.7 ps, 2.4 ps under release 1.1's worst, which is still the third at
+21.1 ps. Why that port path lost slack (a touched net, a repair buffer or a
rerouted neighbour) was not traced. The five worst paths of each kind, as
``scripts/worst_paths.py`` reads them from S9's reports:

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

Not run
-------

The release run of release 1.2 (``--release`` from a clean clone of the
commit that holds S9's figures) was not part of this run, so release 1.2 was
not made here and release 1.1 stayed the release for hand-off. It was made
later as run S10; its record, "Release 1.2", also traces the new worst
setup path. The hand-off views of the ECO
layout were not built or read back, and the document tables still name run
S8. The cause of the new worst setup path was not traced. Synthesis of the
changed RTL with its write enable kept as a named net was not tried, since
the proved cut points made it needless.

Run times at 8 threads: the difference about 33 minutes (the endpoint proof
about 10, each of the five rounds of the cut search about 4), the layout
stage about 2 minutes, the final stage and GDS about 1 minute, the
project's equivalence steps about 7 minutes and ``signoff run --only
structure,frozen,equiv`` about 4 minutes.
