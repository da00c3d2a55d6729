Mutant and coverage checks after the probe tests (F3)
=====================================================

The mutation check of run F2 left seven survivors. The mutation and coverage
checks of the sign-off command were run again with four threads, first on the
bench of commit f70b192 and then on the bench of commit cfa29a6, which adds
these steps to the recall run:

* a host stream in bank 0, one request every other cycle in two phases,
  beside a device replay in bank 1,
* requests parked on entries across the recall queue behind a recall that
  host 1 answers 3,000 cycles late, with RD_NC and DRD probes of untracked
  lines on both ports that must each take exactly 6 cycles,
* an allocation in bank 3 parked behind the recall (entry 3) of its victim,
  with the same probes while it waits,
* reads by the snooped host at 16 offsets around its own BIRsp, with the
  recall in entry 8, which must retry or be served and never park.

Probes of untracked lines change no set, so no forced write can delay them,
and nothing else contends. A stream of one request every cycle in one bank
did meet forced writes (latencies of 7 to 9), so the stream runs every other
cycle.

Mutation check
--------------

::

    before:  PASS  mutants  2 of 2 items passed, 535 s
             86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    after:   PASS  mutants  2 of 2 items passed, 545 s
             86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
             90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Before
     - After
   * - 15
     - ``u_intake.bank_free_seq``, bit 0 of an inversion stuck at 0
     - survived
     - caught by the host stream beside a device replay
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
   * - 32
     - ``u_recall.waiter``, ``replaying[j]`` stuck at 1
     - proved equivalent
     - survived (the proof did not finish in time)
   * - 92
     - ``u_recall.holds``, ``recall_held[8]`` stuck at 0
     - survived
     - survived
   * - 95
     - ``u_bank3.victim_blocker``, compare with entry 3 stuck at 0
     - survived
     - caught: the allocation evicted its victim while the victim's recall
       was open
   * - 101
     - ``u_tracker.verdict_next``, ``ahead == 1`` compared as ``ahead == 0``
     - survived
     - survived

The count over all modules stays at the bar, because mutant 32, proved
equivalent in the first run, was left undecided in the second and so counts
as a survivor. The reasons why the others survive are in the testbench's
README. The reads around the BIRsp did not catch mutant 92: the snooped hosts
of entry 8 stay in its hold, and only the recall flag, which only another
replay reads, is lost. The probes did not catch mutant 26, because entry 5
parked behind a recall keeps a flag that is already right.

Coverage
--------

The coverage check of commit f70b192 failed before it gave figures::

    ERROR coverage     1 of 2 items passed, 261 s
        error run: run test=collide of guwahati_sf_tb does not pass: BENCH FAIL,
        after: ERROR: cycle 4931: host 0 RD_S tag 005b addr 000000060d37
        (accepted 4843, flags 01100001) took effect before the earlier
        host 2 RD_E tag 0057 addr 000000060d37 (accepted 4818)

The coverage build takes another random sequence than the plain build with
the same seed. Its collide run shows two requests of the host request queue
and, at cycle 6159, two device writes of one line taking effect out of
acceptance order, both after parking. This is a fault of the RTL against the
order rule of "Guwahati-SF interface", section "Order where requests meet",
and it stays a known miss of the testbench.

The coverage check of commit cfa29a6 failed in the same way, at the same
cycles, so no line or branch figures were produced and no exclusion was
added. The coverage check of an earlier RTL (99.6% of lines and 98.7% of
branches, all runs passing) is the latest figure. CI now runs the coverage
check in its function step, so CI fails until the order fault is fixed.

The design and bench checks pass on commit cfa29a6::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 282 s
    figures: bench_uncontended_latency=6 bench_lookups_per_cycle=1.709

The project's bench script passes all twelve runs. Gate simulation and the
layout checks were not run.

After this record the collide fault was traced to the recall queue's park
chain and fixed in commit efa0933. The whole sign-off run S3 then passed
coverage (99.4% of lines, 98.6% of branches, no exclusion) and caught 25 of
30 mutants over all modules, with a new draw of survivors.
