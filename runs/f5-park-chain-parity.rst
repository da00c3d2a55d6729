Parity error behind a request parked again (F5)
===============================================

The parity run gained a step that parks a chain of four requests behind a
device read, lets the first of them start a recall of its own so that the
device read behind it parks again, and stores a bad way 0 in the chain's set
with a release of another sector sent 0 to 24 cycles after the head's
BIRsp. Each offset lets a different request of the chain find the error. On
commit 0e97ffd the run failed at offsets 12 to 17 on every seed from 1 to 8,
where the host RD_S in the middle of the chain found the error::

    ERROR: cycle 31838: device DRD tag 803e addr 0000003808c5 (accepted 31293, flags 01100000) took effect before the earlier device DRD tag 803d addr 0000003808c7 (accepted 31289)
    ERROR: cycle 32004: parity behind a chain parked again, offset 12: device results at 31468, 31845 and 31839, expected in acceptance order

The host RD_S kept its recall queue entry for the parity recall of the bad
way and dropped its own entry ahead. The last device read waited on that
entry, and requests behind an entry took over its entry ahead only when the
entry was freed. So the last device read replayed as soon as the RD_S was
decided, saw no older request of its sector, and took effect ahead of the
device read that had parked again.

Commit 9695a4c changes the recall queue. A request whose entry ahead is
decided without being freed and without keeping its request (a parity or
victim recall) takes over that entry's own entry ahead at once, and an
entry keeps its entry ahead unless its own request stays. The same
interface rule, that a parked request waits behind the youngest older entry
on its sector, now holds whether the entry ahead is freed or kept for
another sector.

.. list-table::
   :header-rows: 1

   * - Check
     - 0e97ffd
     - 9695a4c
   * - parity run, seeds 1 to 8
     - fails at offsets 12 to 17 on every seed
     - passes
   * - twelve runs, zero start values, seeds 1 to 8, assertions on
     - 88 of 96 (parity fails)
     - 96 of 96
   * - twelve runs, random start values, seeds 1 to 8, assertions on
     - not run
     - 96 of 96
   * - synthesis
     - 55,216 cells
     - 55,553 cells, 12,008 registers (the synthesis report's count)
   * - equivalence of the RTL and the synthesized netlist
     - equal
     - equal

The whole matrix was run with ``scripts/bench_starts.sh``. The whole
sign-off run of this commit is S5.
