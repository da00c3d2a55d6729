Channel straps and macro clock lead (R6)
========================================

Run S5 passed the IR check at 1.98% on its worst rail only because of the
clock tree that it happened to build, after run S4 had failed at 2.52%, and
its clock report failed because one macro led the register mean by 34.6 ps
at the fast corner. Run R6 takes the design of commit 9695a4c through the
flow with two changes and times the result with part of the sign-off command.

Power grid in the channels
--------------------------

The rows between the two macros of a bank are fed only by the M5 straps
inside their 14 um channel. On the frozen floorplan the channels of banks 0
and 2 held one strap pair at x 83.2 um, 8.7 um from their west edge, those
of banks 1 and 3 one pair at x 148.0 um, 8.9 um from their east edge, and the
middle channel one pair at x 115.6 um, 8.4 and 8.6 um from either edge. Both
worst points of S4 lay in such one-sided stretches (x 156.3 and 75.1 um).

The power grid script now finds the channels from the placed macros and adds
a strap pair 0.8 um inside each channel edge whose nearest strap stands more
than half a pitch away. It adds four pairs, at x 75.3, 108.0, 123.1 and
155.8 um. A first try put them 0.4 um inside the edge, where the placement
density band around each strap covered the fixed cells at the row ends, and
detailed placement stopped::

    [WARNING DPL-9532] 640 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_408_4_Left_480.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Macro clock lead
----------------

The clock tree script hangs each macro on a relay at a load of an upper tree
net. The north-row macros' clock pins lie at the far top corner of each
macro, and the only feeds within reach were level-one nets whose nearest
loads came too late, while the root net's nearest load was another macro's
relay, from which they came 70 to 80 ps early. The least lead at the fast
corner, as the tree script estimates it, went as follows.

.. list-table::
   :header-rows: 1

   * - Clock tree script
     - Least lead (ps)
   * - target 40 ps (run S5; routed 34.6 ps)
     - not kept
   * - target 46 ps, feeds within 120 um
     - 30.4 (u_region.u_mirror0)
   * - feeds within 160 um
     - 38.6 (u_bank0.u_ways_hi)
   * - relays up to BUFx24
     - 38.2 (u_bank0.u_ways_hi)
   * - a net more than 30 ps early offers its farther loads
     - 40.4 (u_bank1.u_ways_lo)
   * - a third sizing pass
     - 41.7 (u_bank1.u_ways_hi and u_region.u_mirror0)

The last row is the committed script. Routed and extracted, the clock report
gives::

    clock_report: macros lead the registers by at least 51.1 ps at fast
    clock_report: macros lead the registers by at most 57.4 ps at fast
    clock_report: macros lead the registers by at least 83.8 ps at slow
    clock_report: PASS

The routed lead thus came out 9 ps over the estimate, where S5's came out
5 ps under it. The plan sets the window at 37 to 60 ps at the fast corner,
and the clock report now checks both ends.

Results
-------

Global routing left no congested gcell before or after the repairs, and
detailed routing, the ECO and fill left no marker. The sign-off command ran
on the final layout with ``--only slack,clocks,electrical,grid,power,ir``::

    PASS  grid         7 of 7 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 798 s
    PASS  slack        36 of 36 items passed, 799 s
    PASS  power        4 of 4 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1525 s
    PASS  clocks       16 of 16 items passed, 3567 s
    figures: power_mw=72.412 period_ns=1.111 setup_slack_ns=0.021122 hold_slack_ns=0.009501

The IR check's own reports give 1.45% on VDD and 1.70% on VSS. Both worst
points now lie on macro supply pins (u_bank1.u_ways_hi on VDD,
u_region.u_mirror0 on VSS), not in the channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (9695a4c)
     - R6 (9695a4c, flow of 1429304)
   * - IR drop, VDD and VSS
     - 1.98% worst rail
     - 1.45% and 1.70%
   * - Macro lead at FF, least and most (ps)
     - 34.6 least
     - 51.1 and 57.4
   * - Macro lead at SS, least (ps)
     - 55.6
     - 83.8
   * - Setup at SS (ps)
     - +17.2
     - +21.1
   * - Hold at FF (ps)
     - +9.7
     - +9.5
   * - Congested gcells after global routing
     - 0
     - 0
   * - Placed cells after detailed placement
     - 62,851 (13.6% SLVT)
     - 63,152 (15.5% SLVT)
   * - Power (mW)
     - 74.4
     - 72.4

The worst setup paths are bank 1's way writes as in S5, and the hold paths
are scan hops. The run did not include the function, logic, DRC and LVS
checks, which run S6 repeats on this flow as a whole.
