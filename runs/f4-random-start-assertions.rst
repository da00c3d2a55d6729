Assertions from random start values (F4)
========================================

The twelve bench runs were built with the RTL assertions on and run on seeds
1 to 8, once from zero start values and once from random ones
(``+verilator+rand+reset+2`` with ``+verilator+seed+N``, which also seeds the
bench's random traffic). On commit 66f20a7 every run passed from zero start
values, and from random ones every run failed on seeds 3, 5, 6, 7 and 8 at
the first clock edge::

    [1000] %Error: gsf_intake.sv:362: Assertion failed in guwahati_sf_tb.dut.u_intake.credits_in_range: 'assert' failed.

All 60 failures were this assertion at 1 ns. The core reset leaves
``gsf_reset`` through two synchronizer flops and a register, none of which
has a reset, so from random values it can still be low at the first two
edges while ``rst_n`` is already low. The assertions were disabled only while
the reset was high, so they judged the random credit counters before any
reset had acted. "Guwahati-SF interface", section "Resets", lets a reset take
effect 2 to 3 cycles after its pin falls and asks for both resets at
power-up, so nothing in the core is defined before that.

Commit 7c96382 gives ``gsf_intake``, ``gsf_bank`` and ``gsf_result`` a flag
that is set in the first cycle of core reset, with a start value of zero,
and disables their assertions until it is set. After the first reset the
assertions are disabled only while the reset is high, as before. The start
value holds in simulation only. The flag drives nothing but assertions, and
synthesis warns that the start value is not held and removes all six flags as
unused. ``scripts/bench_starts.sh`` builds the bench with assertions on and
runs the whole matrix.

.. list-table::
   :header-rows: 1

   * - Start values
     - 66f20a7
     - 7c96382
   * - zero, seeds 1 to 8
     - 96 of 96 runs pass
     - 96 of 96 runs pass
   * - random, seeds 1 to 8
     - 36 of 96 runs pass (seeds 3, 5, 6, 7 and 8 fail in every run)
     - 96 of 96 runs pass

The bench of commit 4c6b799, which adds the parity error in a park chain to
the parity run, was merged on top and gave the same result. These are its
tables, as the script prints them::

    zero               1     2     3     4     5     6     7     8
    basic           pass  pass  pass  pass  pass  pass  pass  pass
    serial          pass  pass  pass  pass  pass  pass  pass  pass
    collide         pass  pass  pass  pass  pass  pass  pass  pass
    recall          pass  pass  pass  pass  pass  pass  pass  pass
    region          pass  pass  pass  pass  pass  pass  pass  pass
    backpressure    pass  pass  pass  pass  pass  pass  pass  pass
    reset_core      pass  pass  pass  pass  pass  pass  pass  pass
    reset_ring      pass  pass  pass  pass  pass  pass  pass  pass
    reset_both      pass  pass  pass  pass  pass  pass  pass  pass
    ring            pass  pass  pass  pass  pass  pass  pass  pass
    parity          pass  pass  pass  pass  pass  pass  pass  pass
    workload        pass  pass  pass  pass  pass  pass  pass  pass

    random             1     2     3     4     5     6     7     8
    basic           pass  pass  pass  pass  pass  pass  pass  pass
    serial          pass  pass  pass  pass  pass  pass  pass  pass
    collide         pass  pass  pass  pass  pass  pass  pass  pass
    recall          pass  pass  pass  pass  pass  pass  pass  pass
    region          pass  pass  pass  pass  pass  pass  pass  pass
    backpressure    pass  pass  pass  pass  pass  pass  pass  pass
    reset_core      pass  pass  pass  pass  pass  pass  pass  pass
    reset_ring      pass  pass  pass  pass  pass  pass  pass  pass
    reset_both      pass  pass  pass  pass  pass  pass  pass  pass
    ring            pass  pass  pass  pass  pass  pass  pass  pass
    parity          pass  pass  pass  pass  pass  pass  pass  pass
    workload        pass  pass  pass  pass  pass  pass  pass  pass

Over the 16 workload runs the sustained rate was 1.694 to 1.715 lookups per
cycle, and the largest uncontended latency was 6 cycles in 15 runs and 7 in
one.

From all ones (``+verilator+rand+reset+1``, seed 1) every run passed too.

``make assert-gate`` builds the slice alone with its assertions on, under a
small harness in ``tests/cases``. From random start values on seeds 1 to 8 no
assertion may fire, and a host credit count forced to 9 after reset must be
caught by credits_in_range. On the RTL of commit 66f20a7 the probe failed on
seeds 3, 4 and 6, with credits_in_range and once with one_outcome of bank 1,
all at 1 ns. On the changed RTL it passes, and the forced count is caught.

Synthesis of the changed RTL gave 55,216 cells with 12,008 registers, a
netlist identical to that of commit 66f20a7 apart from its header, and the
equivalence check proved the synthesized netlist equal to the RTL (exit 0,
no difference found). The sign-off command's lock, design and bench checks
pass on the merged tree::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 432 s
    figures: bench_uncontended_latency=6 bench_lookups_per_cycle=1.709

No design fault showed in these runs, so the RTL got no other change. The
parity error in a park chain is not reached by the new step of the parity run
and stays a known miss of the testbench; the RTL was not changed for it. The
planned recall queue fix in the review table was tried on a copy of the tree
and passed all 192 runs of the matrix, but with no test that fails without
it, it is not part of the RTL.
The sign-off coverage check passed on the merged tree. The mutation check
drew the same mutants as run S3 and caught 25 of 30 over all modules, against
the bar of 26, with the same survivors as the pending list names, so the gate
moved nothing there. Gate simulation was not run, and the other simulator's
random two-state start was not tried.
