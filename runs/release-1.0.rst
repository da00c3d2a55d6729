Release 1.0
===========

Release 1.0 is commit 9695a4c, built and judged by the whole sign-off run S5
(``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder). The design is not signed off, so the release is made from
this best routed database, and ``signoff run --release`` was not run, since
its bars allow nothing open. The verdict of S5::

    SIGNOFF FAIL guwahati_sf (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make handoff KEEP_FINAL=1`` then built the views from that run's final
database and read each back. They are build output and are not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (S5)
   * - Setup slack at SS
     - at least 0
     - +17.2 ps
   * - Hold slack at FF
     - at least 0
     - +9.7 ps
   * - Port register skew
     - 30 ps
     - 10.5 ps
   * - IR drop, worst rail
     - 2%
     - 1.98%
   * - Sustained workload
     - at least 1.6 lookups a cycle
     - 1.709
   * - Largest uncontended latency
     - 7 cycles
     - 7 cycles (2,424 uncontended requests)
   * - SLVT share
     - 32%
     - 13.6%
   * - Die area
     - at most 30,857.35 um2
     - 30,857 um2
   * - Coverage, lines and branches
     - 90%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 25 of 30 (fails), 18 of 20

Open at the release, each in the open items with its figure: the mutation
check (25 of 30 against 26) and the macros' clock lead at the fast corner
(34.6 ps against the plan's 35 ps).
