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

Run F8 is ``scripts/run_bench.sh`` on seed 1, three times, with the bench
of commit 1e1889e. The RTL of that commit passed all twelve runs in 10.5 s.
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

A second copy sets bit 7 of CONTROL, bit 13 of UE_LOG and bit 8 of
CORE_RESETS in the same way (``27'd4``, ``18'd1`` and ``24'd1`` at their
decodes). The basic, ring and parity runs were run on it, and each failed
on the check, which names every one of the three registers::

    ERROR: cycle 642: register 01 reads 0000009f, with bits set under the zero mask ffffffe0
    ERROR: cycle 840: register 04 reads 00002000, with bits set under the zero mask 7fffe000
    ERROR: cycle 1433: register 0a reads 00000100, with bits set under the zero mask ffffff00
    0 passed, 3 failed

The run did not repeat the sign-off command's mutation and coverage checks,
which draw their own mutants.
