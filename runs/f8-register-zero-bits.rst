Bits that read as 0 in register reads (F8)
==========================================

A register file that returns STATUS with bit 4 set passed every bench run.
The fault is one character at the STATUS decode of ``rtl/gsf_regfile.sv``::

    8'h02: read_value = {28'd1, core_resets[1:0], reset_seen, init_done};

The bench compared STATUS under the mask 0x0000_000F only, and no other
output depends on the read value. The bench now checks every read that is
answered with status 0 against the bits that read as 0: those that the
register table of "Guwahati-SF interface", section "Registers", does not
name, and CONTROL[6:5]. The check sits in the ring agent, so it covers
every read of every run, whichever step sends it.

Run F8 is ``scripts/run_bench.sh`` on seed 1, twice, with the bench of
commit 1e1889e. The RTL of that commit passed all twelve runs in 10.5 s.
A copy of the checkout outside the repository, with the line above made by
hand, failed all twelve runs at the first STATUS read after reset::

    basic          FAIL    0.19 s
    ERROR: cycle 444: register 02 reads 00000011, with bits set under the zero mask fffffff0
    ...
    ring           FAIL    0.25 s
    ERROR: cycle 444: register 02 reads 00000011, with bits set under the zero mask fffffff0
    ERROR: cycle 642: register 02 reads 00000011, with bits set under the zero mask fffffff0
    ...
    0 passed, 12 failed

The masks of CONTROL, UE_LOG and CORE_RESETS were not tried on a faulty
copy. The run did not repeat the sign-off command's mutation and coverage
checks, which draw their own mutants.
