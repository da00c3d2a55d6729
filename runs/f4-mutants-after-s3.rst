Mutation check after run S3 (F4)
================================

Run S3 (commit efa0933) failed only on the mutation check. The park-chain
fix had moved the draw, and the bench caught 25 of the 30 mutants over all
modules against the bar of 26, and 17 of the 20 in control logic against the
bar of 14. The testbench then got these steps:

* collide: host allocations in twelve sets of each bank, sent back to back
  so that they fill the bank's write buffer, each followed by a device write
  that must recall it,
* recall: a device read parked behind host chains of one to five requests
  whose head waits for a BISnp held at the port, with probes on both ports
  that must take exactly 6 cycles,
* recall: two device reads parked behind a host read that recalls again on
  its replay, which must leave in order while bursts of new requests in
  every bank meet the replays of recalls in other sectors,
* parity: errors found by the replay of the first request parked behind a
  recall, in the chain's own sector and in another sector of the set, with
  requests of both ports behind it and more sent around the parity recall.

The mutation check was run with four threads on commit 5b45218::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 1014 s
    FAIL  mutants      2 of 3 items passed, 1351 s
            fail pending/*: nothing fails under the pending row guwahati_sf:mutants: remove the row
    all:     90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Both bars pass, and the check failed only because the pending row had
nothing left to cover. The row was removed in commit 0d17a05, and the same
check on commit 1f2b866 then passed with the same survivors::

    PASS  bench        16 of 16 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1445 s
    all:     90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - S3
     - 5b45218
   * - 1
     - ``u_recall.wait_on``, entry 13 stops waiting for entry 4
     - survived
     - caught by the device probes behind a chain of four host requests
   * - 19
     - ``u_bank3.d_error[2]`` stuck at 0
     - survived
     - survived
   * - 26
     - ``u_recall.wait_sequencer``, entry 5 writes the flag of entry 7
     - survived
     - survived
   * - 28
     - ``u_bank3.o_new_tag`` set on the hit branch
     - survived
     - survived
   * - 31
     - ``u_bank1.blocked``, ``x_valid`` inverted
     - survived
     - caught: a lost allocation was not recalled by the device write
   * - 92
     - ``u_recall.holds``, ``recall_held[8]`` stuck at 0
     - survived
     - survived
   * - 99
     - ``u_recall.ahead_valid``, entry 11 takes the outcome of every park
       behind a blocker that has just left
     - survived
     - caught: the device read behind replayed before the one ahead of it
   * - 102
     - ``u_tracker.verdict_next``, ``ahead == 1`` compared as ``ahead == 0``
     - survived
     - survived

The reasons why the others survive are in the testbench's README. The
parity chain steps pass on the current RTL and do not reach its known fault,
a parity recall left in the middle of a park chain. All twelve runs pass on
seeds 1 to 8, and together take about 5 s in the sign-off build. Coverage,
gate simulation and the layout checks were not run.
