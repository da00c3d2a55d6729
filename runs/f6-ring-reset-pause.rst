Result pause in a ring reset at depth 16 (F6)
=============================================

The reset_ring run required a result during each ring reset under core
traffic. Built at a recall queue depth of 16, it failed in its first ring
reset, while it passed at the chosen depth of 14::

    cycle 676: ring reset under core traffic
    ERROR: cycle 714: no result during a ring reset

The RTL of commit 63bf347 was run at depth 16 from a copy outside the
repository, with RQ_DEPTH changed in ``rtl/guwahati_sf.sv`` and in the bench
package, and a monitor of the recall queue added to that copy only. From
cycle 597 to 792 no result transferred. The recall queue held this state
from cycle 571 to 784 (K is a parked request, R a recall with its request,
h and d the port, a dot a free entry, entry 0 first)::

    c=700 H01 hopen=8 D10 dopen=11 dheld=6 free=1 | .  Kh Rh Kh Rh Kh Rh Rh Kh Kd .  Kd Kd Kd Kd Kd
      c=462 BISnp op=0 host=1 entry=2 gen=2 addr=000000600308
      c=507 BISnp op=2 host=2 entry=4 gen=8 addr=000000601358
      c=784 BIRsp op=2 host=2 entry=4 gen=8
      c=791 BIRsp op=1 host=1 entry=2 gen=2
      c=792 res0 op=1 host=3 tag=0018 addr=000000601359 flags=01100010

Entries 2, 4, 6 and 7 waited for BIRsps that came 277 to 329 cycles after
their BISnps. Each of the other host requests was parked behind one of them,
so the hosts had the 8 non-release requests that their contract allows, and
six device requests were parked on the same sectors. One entry was free, and
a device request needs two, so the device port was not ready for 223
cycles. Every rule that held a request is one of the interface's, so the
pause is allowed and the RTL is not at fault. The same run at depth 14
reached the same state (entries 1 to 8 for the hosts, five device requests,
no free entry) and paused for 100 cycles. The pause ended at cycle 799,
before its first ring reset, begun at cycle 796, had taken effect.

Commit f476fe1 bounds such pauses in the interface, and commit 485ee1c
replaces the old check with those bounds. The longest BIRsp delay D is the
longest time from a BISnp to its BIRsp that the run has seen. The bounds are
60 quiet cycles and 2 x D + 172 cycles at depth 14, and 64 and 2 x D + 192
at depth 16. Two copies outside the repository show the check failing. At
depth 14, replays allowed only once in 128 cycles fail at cycle 1383 with
61 quiet cycles. At depth 16, the bound taken with D = 0 fails on the pause
above::

    ERROR: cycle 793: results paused for 194 cycles from cycle 599, bound 192 with BIRsps within 0 cycles

.. list-table::
   :header-rows: 1

   * - Run
     - 63bf347 (result in each ring reset)
     - 485ee1c (pause bounds)
   * - reset_ring, depth 14, default seed (assertions on for 485ee1c)
     - passes
     - passes, longest pause 100 cycles (bound 830), 6 quiet (bound 60)
   * - reset_ring, depth 16, default seed (assertions on for 485ee1c)
     - fails at cycle 714
     - passes, longest pause 284 cycles (bound 1030), 8 quiet (bound 64)
   * - reset_ring, depth 16, seeds 1 to 8, zero and random start values,
       assertions on
     - not run
     - 16 of 16, longest pause 196 cycles, at most 13 quiet
   * - twelve runs, depth 14, seeds 1 to 8, zero and random start values,
       assertions on
     - 192 of 192 (run F5, commit 9695a4c)
     - 192 of 192, reset_ring's longest pause 296 cycles, at most 13 quiet
   * - reset_ring, depth 14, replays once in 128 cycles
     - not run
     - fails at cycle 1383
   * - reset_ring, depth 16, bound with D = 0
     - not run
     - fails at cycle 793

No run comes near the bounds, so a bound made one cycle tighter still passes
every run, and the check was seen to fail only on the two wrong inputs
above. The whole matrix was run with ``make bench-starts``. No ring reset of
the seeds 1 to 8 fell inside a pause at either depth, so only the default
seed at depth 16 shows a ring reset without a result. Synthesis, equivalence
and the layout were not run, since the RTL did not change.
