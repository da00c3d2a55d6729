Latency histogram and workload seeds (W1)
=========================================

The sustained workload run of the sign-off run S3 classified 7 of its 20,383
requests as uncontended, so its latency histogram showed the bound on almost
nothing. The testbench was changed at commits f4dc9fb (the latency rule) and
4eb2b1f (the workload), with the RTL of commit efa0933 unchanged, and the
workload run was repeated on seeds 1 to 8.

Cause
-----

Under full offer each request port issues at most one pass a cycle, so every
issue slot that a port loses (a bank taken by the other port, a replay, a
forced write, a mirror write) leaves a request waiting in its queue, and the
backlog stays while the port offers in every cycle. A request accepted behind
it is contended by its own port. To see how many requests could be
uncontended at all, an exploratory build of the testbench printed the
intake's pop signals and bank holds. It is not committed, because the
testbench does not reach inside the design. In the whole run on the default
seed 542 host requests and 1 device request of 20,247 issued in the cycle
after acceptance, and 505 of them had clean flags and a latency of 6. No
rule at the ports can therefore reach 1,000 in that run. Recall-free
traffic at full offer in half of every 1,000 cycles lowered the count to 419,
because the host port then also keeps a backlog.

The workload run therefore goes on after the measured window with 4,000
cycles of recall-free traffic, in which each port offers a request in about
half of the cycles (41% to 45% on the host port, 49% to 51% on the device
port). No host reads a sector that another host may hold, opens a cold sector
or streams a region, and the device reaches only its own lines. The stretch
saw 0 to 4 BISnps per seed. Whether these belong to recalls started before
it, or to victims evicted in it, was not checked. The window of
``FIGURE lookups_per_cycle`` and the event rates are as before.

Rule fault
----------

Light traffic inside the window, tried before the stretch was placed after
it, failed the run::

    ERROR: cycle 12715: uncontended request accepted at 11377 took 8 cycles

Bank 3 was held by forced writes in cycles 11372, 11374 and 11377. The
device requests accepted in cycles 11372 to 11374 (all bank 3) issued one,
two and four cycles late, and the rule took each of them as on time, since
it counted an on-time request as issued from t + 1. The host RD_NC accepted
in cycle 11377 lost cycle 11377 to a forced write and cycle 11378 to the
device request of cycle 11374, so it was contended by an older request for
its bank, and the design met its bound. The rule now counts an on-time
request as issued only from t + 2, as "Guwahati-SF interface", section
"Contention and latency", states. With the exploratory build and the stretch,
on seeds 1 to 8, every request that the corrected rule classified issued in
the cycle after acceptance, or one cycle later in a cycle in which a forced
write held its bank (16 to 29 per seed), and none later.

Results
-------

The sign-off command's bench check passed on commit 4eb2b1f, with all twelve
runs::

    PASS  bench        16 of 16 items passed, 354 s
    figures: bench_uncontended_latency=7 bench_lookups_per_cycle=1.709

Its workload run classified 2,424 of 24,056 requests as uncontended, and
``scripts/latency_histogram.py`` passed on its log. The bench script's build
ran all twelve runs in 5.8 s together. The seeds below gave the same figures
in both builds, because ``+seed=N`` reseeds the traffic after the simulator's
own seed is applied. Without it the two builds differ (1.709 and 1.697).

.. list-table::
   :header-rows: 1

   * - Seed
     - lookups_per_cycle
     - Uncontended requests
     - All requests
     - Largest uncontended latency
   * - 1
     - 1.702
     - 2,333
     - 23,973
     - 7
   * - 2
     - 1.703
     - 2,429
     - 24,048
     - 7
   * - 3
     - 1.704
     - 2,442
     - 24,081
     - 7
   * - 4
     - 1.684
     - 2,486
     - 23,918
     - 7
   * - 5
     - 1.700
     - 2,445
     - 23,885
     - 7
   * - 6
     - 1.700
     - 2,408
     - 23,970
     - 7
   * - 7
     - 1.715
     - 2,356
     - 24,206
     - 7
   * - 8
     - 1.700
     - 2,457
     - 23,995
     - 7

Over the eight seeds the sustained rate is 1.684 at the lowest, 1.701 on
average and 1.715 at the highest, against the 1.6 required, and the
uncontended count is 2,333 at the lowest, 2,420 on average and 2,486 at the
highest. No seed fell below 1.6. Seed 4, the lowest, also had the most own
recalls (3.03% of lookups).

.. list-table::
   :header-rows: 1

   * - Run
     - Uncontended requests
     - Largest uncontended latency
     - lookups_per_cycle
   * - S3, sign-off build, before
     - 7 of 20,383
     - 6
     - 1.709
   * - sign-off build, after
     - 2,424 of 24,056
     - 7
     - 1.709
   * - default seed, before (bench script build)
     - 4 of 20,247
     - 6
     - 1.697
   * - default seed, after (bench script build)
     - 2,383 of 24,039
     - 7
     - 1.697

The largest uncontended latency is now 7, from requests held one cycle by a
forced write (31 on the default seed). In the window alone the corrected rule
classifies 0 to 10 requests, so the histogram's uncontended requests come
from the recall-free stretch. ``scripts/latency_histogram.py`` now fails
below 1,000 uncontended requests, and ``make latency-histogram-bad`` checks
that each of its two bad inputs fails for its own reason.

Not run
-------

The mutation check ran on commit 03bca67 and is unchanged from S3::

    OPEN  mutants      1 of 2 items passed, 1195 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The survivors are the same eight. Survivor 31 (``u_bank1.blocked`` with
``x_valid`` inverted) changes when bank 1 takes a forced write, and the
recall-free stretch does not catch it either. Coverage and gate simulation
were not run on the changed testbench. The soundness of the corrected rule was checked against the
design's internal issue signals only in the exploratory build, on seeds 1 to
8, and no directed test holds a request behind a run of forced writes. The
histogram still shows the bound on light traffic only: under full offer the
rule classifies a few requests, against about 500 that the exploratory build
saw issue at once with a latency of 6.
