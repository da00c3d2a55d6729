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
