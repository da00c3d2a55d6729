Release 1.3
===========

Release 1.3 mends four faults of release 1.2.1, each reached with legal input
at the ports, and is laid out again from synthesis. ``rtl/`` and ``tb/`` hold
release 1.2.1's function (the patches of ``eco/`` applied in place) with the
four repairs, and the flow builds the one design that
``signoff/guwahati_sf.toml`` judges. The functional ECO of release 1.2.1 stays
in ``eco/`` and runs at commit bcd4a6f.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Test, failing on release 1.2.1
   * - A request decided before earlier requests of its own queue on the
       same sector
     - The recall queue read a sector's park chain one cycle stale around an
       entry that left it: the tail and waiter bits, a replay's entry ahead,
       and the check that a blocker had left, which saw only freed or reused
       entries. An entry that leaves its chain now hands its entry ahead to
       the request behind it at the edge where it leaves, a blocker whose
       replay left in the two cycles of the verdict's age counts as gone,
       and a request parked behind another sector's victim recall joins no
       chain and keeps no entry ahead. The last was found by a random
       same-sector test with evictions after the first three were mended.
     - collide: stale tail (2 of 64 points late), stale replay (a DWR took
       effect before an older DRD of the device queue), victim tail (3 of 25
       new requests waited for another sector's victim recall), and random
       traffic on one sector per bank with late BIRsps (out-of-order pairs
       in the host and device queues); 120 errors
   * - A disabled host's WR_NC and reads performed without the recall that
       coherence needs
     - The decide branch of checks 1 and 2 made a plain result. Check 2 now
       gives grant 0 and the retry flag, on which the memory controller
       makes no access, and changes nothing ("Guwahati-SF interface",
       Decisions). The reference model and its cases follow.
     - basic: WR_NC performed while host 0 holds the line in S, RD_NC
       reading stale data while host 0 has written the line
   * - The replay of a disabled host's parked request wrote its recall's
       effect
     - The same branch did not clear the entry write. The replay now writes
       nothing, as the region error branch already did.
     - basic: a later DRD of line 0 sent no BISNP_DATA to host 0
   * - A reset of either domain restarted a register access in the core
     - Either reset cleared the acknowledge while the request was still
       high, so the access started again in every cycle until the request
       fell, repeating a CONTROL write with its injection fields and
       rewriting the response under the acknowledge. The register file now
       starts an access once per request and never while either reset holds
       its side, and no reset clears the acknowledge.
     - reset_ring: a ring reset 0 to 26 clk cycles after the write's second
       beat left 9 injected errors from one CONTROL write (27 errors)

Every new case of the testbench reports how many of its sweep points reached
its race at the ports, and fails if none did. The core reset sweeps of
reset_core pass on release 1.2.1 too, because the simulator takes status and
data at one edge, so a response rewritten under the acknowledge looks like the
node's own status 1 answer. A small handshake bench outside the repository (ring
node, register file and reset only, a reset at each of 64 clk offsets) found
19 ring, 35 core and 35 both-reset failures on release 1.2.1 and none after
the repair, also from random start values on seeds 1 to 5.

ECO or new run
--------------

The change was measured against the ECO's limits with the ECO's own difference
step (``eco/flow/eco_diff.py``, run E4), on a layout of release 1.2.1's RTL
built by this flow (setup +22.4 ps at the flow's last stage) and the repaired
RTL synthesized with that layout's synthesis choices as its guide::

    eco_diff: 6465 cells to add, 690 pins and 0 ports to reconnect, 6465 new nets

689 endpoints change, so the patch would add 6,465 cells against the ECO's
limit of 200, and the design is laid out again from synthesis.

Runs
----

Each sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` from a clone of
depth 1 with an empty build folder, an empty home folder and the
specification's lock beside it, with 8 layout threads and 8 sign-off jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - E4
     - 4a66376, against a layout of f4e9021
     - the ECO's difference step: 6,465 cells to add, so a new run
   * - S14
     - 4a66376
     - SIGNOFF FAIL guwahati_sf: 26 passed; failed ir and mutants (44
       minutes)
   * - S15
     - 4819e0a
     - SIGNOFF PASS guwahati_sf: 28 passed; the clock report failed (51
       minutes, beside a CI run)
   * - S16
     - 7d61ec5
     - SIGNOFF PASS guwahati_sf: 28 passed, and every project script passed (41 minutes)

Run S14
-------

S14 passed every check but two::

    FAIL  ir           1 of 2 items passed, 1766 s
            fail drop/VSS: 2.0353 % (at most 2), 14.2 mV at clkbuf_leaf_63_clk (12.204, 140.94)
    FAIL  mutants      1 of 2 items passed, 1977 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Only five points of the VSS rails lay over 14.0 mV, all on the rail at
y = 140.94 um between x = 11.6 and 13.4 um, under a clock leaf buffer, its
flops of ``u_host_in`` and two hold buffers. These rows lie between the
west edge and the macro ``u_region.u_mirror0``, 25 um above the top row of
VSS bumps and 35 um west of their nearest column, the point of the core
farthest from any VSS bump. The 20 um square there had the worst drop of the
die (14.2 mV) against 11 to 12 mV in its neighbours. The power grid stage now
holds cell density to 30% in those rows over the top 20 um, stopping short of
the rows' end cells (a first trial that covered them failed detailed
placement with DPL-0004 on 150 end cells). On the new layout the sign-off ir
check read 1.70% (11.9 mV) and setup and hold stayed at +20.9 ps and +8.8 ps.

The mutation draw changed with the RTL. Survivor 16, ``request_left`` stuck
at 0 for recall queue entry 8 and bank 1's action, removes the two-cycle mark
of a replay that leaves its chain for a victim recall. No case put such a
replay in entry 8 of bank 1, so every run passed. The collide run gained the
case "victim tail in entry 8", which fails on that mutant at each of its 10
reached points and passes on the RTL; the sign-off mutation check on the
testbench with it caught 26 of 30. Survivor 11 needs RECALL_COUNT to pass
32,767 without a core reset, which no run of a few hundred thousand cycles
reaches.

Run S15
-------

S15 passed every check of the sign-off command::

    SIGNOFF PASS guwahati_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock report failed, so S15 does not sign the design off::

    clock_report: macros lead the registers by at least 50.7 ps at fast
    clock_report: macros lead the registers by at most 63.4 ps at fast
    clock_report: a macro leads by 63.4 ps at fast, over 60.0 ps
    clock_report: FAIL

The tree was built for a lead of 46 ps at the fast corner. Routed, the ten
macros led by 50.7 to 63.4 ps in S15 and by 42.8 to 60.0 ps in S14, that is
from 3 ps under the estimate to 17 ps over it, across a window of 37 to
60 ps. The clock tree stage now builds for 41 ps, which puts both runs'
spreads inside the window. Every other script passed: macro IR worst 1.701%
at ``u_region.u_mirror1`` on VSS, latency histogram 2,424 uncontended
requests at most 7 cycles, four-state check, and scan shift through 16 chains
of 746 or 747 flops and the ring chain of 100 with no wrong bit.

Run S16
-------

S16 is the record run of release 1.3::

    PASS  lock 2 of 2; design 14 of 14; size 2 of 2; structure 7 of 7; equiv 6 of 6
    PASS  lvs 7 of 7; grid 7 of 7; placement 4 of 4; crossings 8 of 8; macros 7 of 7
    PASS  bench 16 of 16; parasitics 3 of 3; electrical 13 of 13; slack 36 of 36
    PASS  corners 11 of 11; power 4 of 4; ir 2 of 2; coverage 3 of 3; routing 6 of 6
    PASS  gatesim 24 of 24; drc 3 of 3; mutants 2 of 2; clocks 16 of 16; exceptions 3 of 3
    PASS  constrained 19 of 19; sdc 21 of 21; rtl 7 of 7; goals 3 of 3
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guwahati_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines are folded from the run's log, one check a line there. Every
project script passed: the clock report (macros lead the registers by 45.3
to 51.5 ps at FF and at least 72.3 ps at SS), the pin order, the macro IR
(worst 1.701% at ``u_region.u_mirror1`` on VSS), the latency histogram
(2,424 uncontended requests, at most 7 cycles), the four-state check and the
scan shift (16 chains of 746 or 747 flops and the ring chain of 100, no wrong
bit). The final DEF equals the trial build's byte for byte, and the GDS with
dates blanked (13,942,900 records). The sign-off run took 34 minutes and the
whole run 41.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (S12, ECO level)
     - Release 1.3 (S16)
   * - Setup slack at SS
     - +21.1 ps
     - +23.6 ps
   * - Hold slack at FF
     - +9.5 ps
     - +8.8 ps
   * - Worst static IR drop
     - 1.70% (VSS, ``u_region.u_mirror0``)
     - 1.70% on VSS (worst at u_region.u_mirror1's pins)
   * - Power in the sustained workload
     - 72.42 mW
     - 73.37 mW
   * - Synthesized cells
     - 55,761
     - 53,512
   * - Placed standard cells
     - 63,152 (frozen design)
     - 62,649
   * - Wire length
     - 636,315 um
     - 690,685 um
   * - Line and branch coverage
     - 99.7% and 98.8%
     - 99.8% and 99.4%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - Macro lead at FF
     - 51.1 to 57.4 ps
     - 45.3 to 51.5 ps

Hand-off, CI and what was not run
---------------------------------

No run with the release bars (``--release``) was made for 1.3. The hand-off
views were built on run S16's build with ``make handoff KEEP_FINAL=1`` and
every view was read back (70,435 instances without taps and fill, 447,499
with them; each timing model's worst slack equal to sign-off's). The CI run on
commit 4819e0a passed 10 of 10 steps in 914 s beside run S15; the commits
after it change the clock tree stage, the documents and the record.
