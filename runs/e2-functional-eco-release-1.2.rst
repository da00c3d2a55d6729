Functional ECO of the region entry parity injection (E2)
=========================================================

Run E2 takes the functional ECO stages from the routed database of release
1.1 (commit 63bf347) to the RTL on main (commits 962aff7, 5c04766, 5f04222
and 91ae2a8: CONTROL[6], no bank write on a region entry error, UE_LOG bank
and way zero for a region entry error, and UE_COUNT adding up to two a
cycle). It ran in one build folder at 8 threads, with the release rebuild
taken from run E1's build of the same commit, on commits 295f89a to 8c03cbe
as the difference finder changed. **It did not give a release: no patch was
both small enough to route and proved equal to the changed RTL.** Release
1.2 is therefore not made, and release 1.1 stays the release for hand-off.

Synthesis of the change
-----------------------

``eco-guide`` synthesized the release's RTL again and got the release's
netlist byte for byte. Guided by its choices, the changed RTL gave 55,771
cells, 12,009 of them registers. The change adds three flops
(``u_ring.u_regfile.inject_region_parity``, ``u_region.inject_region_pending``
and ``u_tracker.ue_second``) and drops two (``u_tracker.ue_backlog[1:0]``),
which a patch must leave in place.

Changed endpoints
-----------------

Of 25,067 endpoints (flop inputs, macro inputs and output ports), simulation
of 10,240 patterns separated 32. The proof of the other 25,035 found 493 more
that differ and none open; 24,542 are proved unchanged. The 525 changed
endpoints are:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - RTL change behind them
   * - ``u_bankN.u_ways`` data pins, four banks
     - 4 x 120
     - no bank write on a region entry error
   * - ``u_bankN.u_changed``, four banks
     - 4
     - the same
   * - ``u_ring.u_regfile.ue_count``
     - 32
     - two errors counted in one cycle, saturating
   * - ``u_ring.u_regfile.ue_log[11:8]``
     - 4
     - bank and way zero for a region entry error
   * - ``u_tracker.ue_event``
     - 1
     - the backlog register removed
   * - ``wd_in[35]`` and ``wd_in[36]`` of both region mirrors
     - 4
     - CONTROL[6] inverts the parity bits of the next region entry write

The first proof run crashed: the checker lists three failing outputs and then
"...", which the parser took for a name. Proving all 25,035 endpoints in one
miter then settled one to four differences a round, about two minutes each;
the proof now runs in chunks of 512 endpoints and adds every pair that the
counterexample also separates, and took about six minutes.

Patches tried
-------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells
     - Result
   * - Each changed endpoint's cone anew, limit 400
     - 2,743
     - stopped by the limit
   * - One cut point chosen by simulation alone: the loads of released net
       ``_020426_`` (18 pins) moved to released net ``_064999_``, which
       simulation found to settle 484 changed endpoints
     - 128, and 132 repair buffers
     - routed clean, frozen check passed, equivalence failed (below)
   * - Each changed endpoint's cone anew, limit 3,000
     - 2,740
     - routing failed: 1,712 congested gcells and 15,295 router violations
   * - Cut points proved before use, with a net of the changed synthesis or one
       new AND or OR gate
     - none taken
     - none of the 80 options tried proved
   * - ``_038196_`` and ``_038846_`` (121 changed endpoints behind each, none
       unchanged) gated with the data pin of ``u_bank0.u_ue_region`` or its
       inverse, tried by hand in the same proof
     - none taken
     - 3 to 10 endpoints different in each of the four

Cut point by simulation alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 18 loads sit near x = 112 um and the new driver, an INVx1, at
(152.9, 87.8) um. After placement the touched paths missed setup by 486.5 ps
at 1,860 endpoints; the repair of the touched paths added 132 buffers and
resized 7 new cells. In its first pass the repair moved the start flop
``u_bank0.wb_word[22]`` by one site (54 nm) to legalize a buffer, which the
stage's own check caught and stopped on; start cells are now locked through
the repair. Then:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - E2, cut point by simulation
   * - cells added (patch and repair)
     - not applicable
     - 260
   * - nets touched, unrouted and routed again
     - not applicable
     - 417 touched, 87 unrouted
   * - router markers and antenna faults
     - 0 and 0
     - 0 and 0
   * - setup at SS, the flow's extraction
     - +13.4 ps
     - +13.1 ps (touched endpoints +101.1 ps)
   * - hold at FF, the flow's extraction
     - +10.0 ps
     - +10.0 ps (touched endpoints +17.4 ps)
   * - sign-off frozen check (placement, pins, pin order, outline, ports)
     - not applicable
     - 5 of 5 passed: cells_added 260, cells_removed 0, cells_resized 0,
       cells_moved 0, nets_rerouted 426
   * - sign-off structure check
     - pass
     - 7 of 7 passed
   * - scan shift through all 17 chains of the ECO netlist
     - pass
     - pass, 0 wrong bits
   * - equivalence of the changed RTL with its synthesis
     - not applicable
     - exit 0
   * - sign-off equiv check, ECO netlist against the changed synthesis
     - pass
     - **fail**: 741 of 12,009 registers' next states differ
       (``u_bank0.u_blocker[0]`` and 740 more), and ``wd_in[36]`` of both
       mirrors; ``ue_backlog[1:0]`` have no partner
   * - project's equivalence step on the ECO netlist
     - pass
     - exit 2, 707 differing points

The cut point agreed with the changed synthesis on every one of the 10,240
patterns at every endpoint behind it and was still wrong: the patterns never
reach the cases that separate it. The netlist was rejected, and no slack,
IR, clock lead or hold figures of a whole sign-off run exist for it. The
difference finder now proves each cut point before it may take one.

Cut points that prove, found outside the finder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL the bank change forces ``o_write`` low in the branch that sets
``o_ue_region``, and ``o_ue_region`` is set nowhere else, so the new write
enable is the old one gated by the inverse of that flag, which the register
``u_bank0.u_ue_region`` stores. Trying that signal with every released net
that has all 121 changed endpoints of bank 0 behind it, and no unchanged one,
in the finder's own proof gave two cuts that prove equal on all 121:

.. list-table::
   :header-rows: 1

   * - Cut net (released synthesis)
     - Cell
     - New signal
     - Proof
   * - ``_039065_``
     - OR3x1
     - AND of the cut and the inverse of the data net of ``u_bank0.u_ue_region``
     - equal
   * - ``_039066_``
     - INVx1
     - OR of the cut and the data net of ``u_bank0.u_ue_region``
     - equal

Every other form on those two nets, and all four forms on seven other such
nets, differ. Either cut alone settles the bank, so bank 0 needs one new
cell (the OR on ``_039066_``), and the other banks most likely the same. The finder does not reach them: simulation never enters the region
entry error branch, so it allows 195 to 1,459 options and cannot rank the
flag first, and its ranking by the unit's own stored signals and by the
signals that the new cones add did not bring the flag into the first 200
proofs either (trials on the working tree, not committed).

Why no patch was found
----------------------

The bank change forces a write enable low in one branch. The synthesis of
the release has no single net that carries that enable to all 121 changed
endpoints of a bank and nothing else, or the finder did not reach it among
the 80 options that simulation allowed and that were proved: simulation
allows 195 to 515 options, and the right net and gate, if one exists, were
not among those tried. The patch built endpoint by endpoint redraws about
2,700 cells of the four banks' way muxes, which crowd the channels between
the bank macros (congestion at x = 90 to 103 um, y = 57 to 88 um) and do
not route.

Not run
-------

No whole sign-off run was made on any ECO layout of this RTL, so the record
run and the release run of release 1.2 are not made. Synthesis of the
changed RTL with its write enable kept as a named net, which would give a cut
point by name, was not tried. The proved cut of bank 0 above was not taken
into a patch, and the corresponding cuts of banks 1 to 3 were not searched.

Run times at 8 threads: each synthesis about 2 minutes, the difference with
its proofs 7 to 25 minutes, the layout stage 1 to 3 minutes with the small
patch, the final stage and GDS 1 minute, the project's equivalence steps about
7 minutes and ``signoff run --only structure,frozen,equiv`` about 5 minutes.
