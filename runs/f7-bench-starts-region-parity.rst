Bench runs from zero and random start values on the merged bench (F7)
=====================================================================

Run F7 is ``make bench-starts JOBS=4`` on commit 295f89a, whose RTL and
testbench equal those of commit 191dde3: the RTL with CONTROL[6] and the
bench with the region entry parity step of the parity run and the pause
bounds of the reset_ring run. Every one of the twelve runs ran on seeds 1 to
8, from zero and from random start values, with the RTL assertions on:

.. code-block:: text

    zero               1     2     3     4     5     6     7     8
    basic           pass  pass  pass  pass  pass  pass  pass  pass
    ...             (every row passes)
    workload        pass  pass  pass  pass  pass  pass  pass  pass

    random             1     2     3     4     5     6     7     8
    basic           pass  pass  pass  pass  pass  pass  pass  pass
    ...             (every row passes)
    workload        pass  pass  pass  pass  pass  pass  pass  pass

    0 runs failed (logs in build/bench-starts/logs)

That is 192 of 192 runs. The run took 52 minutes, most of it to compile the
bench with the assertions while the ECO runs of run E2 shared the machine.
The mutation and coverage checks on this RTL are those of commit 8a016bd
(mutants 27 of 30 and 18 of 20, coverage 99.7% of lines and 98.8% of
branches); this run did not repeat them.
