Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and at the
fast corner for hold, with 5% OCV, the macro derate and 35 ps of setup
uncertainty. Placed figures are timed with ideal clocks. Cells are placed
standard cells without taps, fill and decap. Each run has a record of its own
in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - P1
     - e932ecf
     - detailed placement
     - -63.6
     - -21.8
     - not timed
     - not routed
     - not routed
     - 80,003
     - 52% start, 58% placed
     - First trial placement
   * - P2
     - c6f8e43
     - global route
     - -27.1 placed, -57.1 after the clock tree
     - -8.0 placed, -29.6 after the clock tree
     - +7.1
     - 3,991 tracks on 2,537 gcell edges
     - not routed
     - 84,075
     - 52% start
     - Global route overflow in the spine
   * - D1
     - 78c644b
     - detailed route, outside the flow
     - not extracted
     - not extracted
     - not extracted
     - 3,902 tracks, routed past the stop
     - 8 router markers
     - 87,441
     - 52% start, 58% placed
     - Global route overflow in the spine
   * - P3
     - a288a2f
     - detailed placement
     - -44.4
     - -15.2
     - not timed
     - not routed
     - not routed
     - 85,025 (14.2% SLVT)
     - 52.0% start, 59% placed
     - Trial placement within the bar
   * - F1
     - a288a2f
     - function checks
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Mutation check stopped by a synthesis reading
   * - P4
     - 931fce3, depth 14 (as 96ef445)
     - detailed placement
     - -12.1
     - -0.05
     - not timed
     - not routed
     - not routed
     - 76,149 (11.9% SLVT)
     - 51.9% start, 58% placed
     - Recall queue depth set to 14
   * - F2
     - 96ef445
     - function checks
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Function checks at the chosen depth
   * - G5
     - 96ef445
     - global route, probe outside the flow
     - -164.9 placed
     - not kept
     - not timed
     - 19,181 congested gcells
     - not routed
     - not kept
     - 52% start
     - Global route overflow in the spine, section "Region probe"
   * - P5
     - a344c98
     - global route
     - +12.2 after the clock tree
     - 0.0 after the clock tree
     - +5.4
     - 4,027 tracks, 1,502 gcells
     - not routed
     - 76,149
     - 51.9% start
     - Global route closure
   * - P6
     - d2c007e, clock gates by synthesis
     - global route
     - +12.1 after the clock tree
     - 0.0 after the clock tree
     - +6.3
     - 3,894 tracks, 1,706 gcells
     - not routed
     - 63,332 (13.1% SLVT)
     - 52.0% start
     - Global route closure
   * - P7
     - dcf4165, chains banded by height
     - global route
     - +24.1 after the clock tree
     - 0.0 after the clock tree
     - +11.8
     - 61 tracks, 56 gcells
     - not routed
     - 60,379 (13.5% SLVT)
     - 52.0% start
     - Global route closure
   * - R1
     - f70b192
     - GDS
     - +33.9 (flow's extraction)
     - 0.0
     - +5.9
     - none
     - 0 router markers
     - 60,938 (15.8% SLVT)
     - 52.0% start
     - Global route closure
   * - S1
     - f70b192 (R1)
     - whole sign-off
     - +42.2
     - 0.0
     - +6.2
     - none
     - M7.W.2 9, V6.S 5,560 in 64 of 320 windows
     - 60,938
     - 52.0% start
     - First whole sign-off run
   * - R2
     - M7 straps at 10.8 um
     - global route
     - +18.2 after the clock tree
     - 0.0 after the clock tree
     - +5.7
     - 1 track, 1 gcell
     - not routed
     - 61,104
     - 52.0% start
     - Global route closure
   * - R3
     - 4c1cc87
     - GDS
     - +22.9 (flow's extraction)
     - 0.0
     - +6.6
     - none
     - 0 router markers
     - 60,961 (15.2% SLVT)
     - 52.0% start
     - Global route closure
   * - S2
     - 4c1cc87 (R3)
     - whole sign-off
     - +26.0
     - 0.0
     - +6.0
     - none
     - none beyond a stock block's
     - 60,961
     - 52.0% start
     - Whole sign-off runs S2 and S3
   * - R4
     - efa0933
     - GDS
     - +6.0 (flow's extraction)
     - 0.0
     - +10.0
     - 7 single tracks over the reserve, judged routable
     - 0 router markers
     - 61,954 (14.7% SLVT)
     - 51.9% start, 60% final
     - Whole sign-off runs S2 and S3
   * - S3
     - efa0933 (R4)
     - whole sign-off
     - +15.2
     - 0.0
     - +9.4
     - as R4
     - none beyond a stock block's
     - 61,954
     - 51.9% start
     - Whole sign-off runs S2 and S3
   * - R5
     - efa0933, recall queue cells padded
     - GDS, slack run
     - +17.6 (sign-off slack run), +10.6 (flow's extraction)
     - 0.0
     - +9.8
     - none, before and after the repairs
     - 0 router markers
     - 63,078 (15.3% SLVT)
     - 51.9% start, 61% final
     - Global route closure on the frozen outline
   * - W1
     - efa0933 (testbench 4eb2b1f)
     - workload run on seeds 1 to 8
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Latency histogram and workload seeds
   * - F4
     - 7c96382
     - function checks, synthesis and equivalence
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 55,216 synthesized
     - not applicable
     - Assertions from random start values
   * - F5
     - 9695a4c
     - function checks, synthesis and equivalence
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 55,553 synthesized
     - not applicable
     - Parity error behind a request parked again
   * - S4
     - 59fa675
     - GDS and whole sign-off
     - +17.6
     - 0.0
     - +9.8
     - none
     - none beyond a stock block's
     - 63,078
     - 51.9% start, 61% final
     - Whole sign-off runs S4 and S5
   * - S5
     - 9695a4c
     - GDS and whole sign-off
     - +17.2
     - 0.0
     - +9.7
     - none
     - none beyond a stock block's
     - 62,851
     - 51.9% start, 61% final
     - Whole sign-off runs S4 and S5
   * - R6
     - 9695a4c, channel straps and macro clock lead
     - GDS, sign-off timing, clocks, power and IR
     - +21.1 (sign-off), +13.4 (flow's extraction)
     - 0.0
     - +9.5
     - none, before and after the repairs
     - 0 router markers
     - 63,152 (15.5% SLVT)
     - 51.9% start
     - Channel straps and macro clock lead
   * - S6
     - 27493cd (RTL of 9695a4c)
     - GDS and whole sign-off
     - +21.1
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 63,152
     - 51.9% start, 60% final
     - Whole sign-off run S6
   * - F6
     - 63bf347 and 485ee1c, RQ_DEPTH 14 and 16
     - function checks
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Result pause in a ring reset at depth 16
   * - S7
     - 63bf347 (RTL of 9695a4c)
     - GDS and whole sign-off with the release bars, lock not compared
     - +21.1
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 63,152
     - 51.9% start, 60% final
     - Release 1.1
   * - S8
     - 63bf347 (RTL of 9695a4c)
     - GDS and whole sign-off with the release bars, release 1.1
     - +21.1
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 63,152
     - 51.9% start, 60% final
     - Release 1.1
   * - E1
     - 63bf347 with a trial change of the region parity
     - functional ECO to GDS, frozen, slack and electrical checks
     - +21.1 (sign-off), +13.4 (flow's extraction)
     - 0.0
     - +9.5
     - none
     - 0 router markers
     - 70,329 final (33 added to 70,296)
     - as release 1.1
     - Functional ECO trial
   * - F7
     - 295f89a (RTL of 191dde3)
     - every bench run from zero and random start values, seeds 1 to 8
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Bench runs from zero and random start values on the merged bench
   * - E2
     - 63bf347 changed to the RTL of 191dde3 (commits 295f89a to 8c03cbe)
     - functional ECO; with a cut point by simulation to GDS, with the endpoint patch to detailed route
     - +13.1 (flow's extraction, rejected patch)
     - 0.0
     - +10.0
     - none (rejected patch); 1,712 congested gcells (endpoint patch)
     - 0 markers (rejected patch); 15,295 (endpoint patch)
     - 70,556 final (260 added), rejected: equivalence failed
     - as release 1.1
     - Functional ECO of the region entry parity injection
   * - E3
     - 63bf347 changed to the RTL of 191dde3 (commits 92c3e86 to 9b1288c)
     - functional ECO to GDS; structure, frozen and equiv checks; equivalence steps and scan shift
     - +13.4 (flow's extraction)
     - 0.0
     - +10.0
     - none
     - 0 router markers
     - 70,629 final (333 added to 70,296)
     - as release 1.1
     - Functional ECO of the region entry parity injection, with proved cut points
   * - S9
     - ea7215d (RTL of 191dde3, layout of E3 on 63bf347)
     - whole sign-off from a clean clone, figures recorded
     - +18.7
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 70,629 final
     - as release 1.1
     - Functional ECO of the region entry parity injection, with proved cut points
   * - S10
     - 553d768 (RTL of 191dde3, layout of E3 on 63bf347)
     - GDS and whole sign-off with the release bars, release 1.2
     - +18.7
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 70,629 final
     - as release 1.1
     - Release 1.2
   * - S11
     - 831e848 (frozen design of 63bf347, ECO of ``eco/``)
     - GDS of both levels, whole sign-off with ``--record``; failed (frozen
       level: timing audit time-out; ECO level: sign-off process ended for
       memory)
     - +21.1 (both levels, ECO from its endpoint comparison)
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 70,296 frozen, 70,431 ECO final
     - as release 1.1
     - Release 1.2.1
   * - S12
     - 774dc32 (frozen design of 63bf347, ECO of ``eco/``)
     - GDS of both levels, whole sign-off with ``--record``; SIGNOFF PASS on
       both levels (28 and 29 passed)
     - +21.1 frozen, +21.1 ECO
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 70,296 frozen, 70,431 ECO final
     - as release 1.1
     - Release 1.2.1
   * - S13
     - bcd4a6f (S12's commit with its record)
     - GDS of both levels, whole sign-off with the release bars; SIGNOFF PASS
       on both levels, release 1.2.1
     - +21.1 frozen, +21.1 ECO
     - 0.0
     - +9.5
     - none
     - none beyond a stock block's
     - 70,296 frozen, 70,431 ECO final
     - as release 1.1
     - Release 1.2.1
   * - E4
     - 4a66376 against a layout of f4e9021 (release 1.2.1's RTL)
     - the ECO's difference step only: 689 endpoints changed, 6,465 cells to
       add against the ECO's limit of 200, so release 1.3 is laid out again
     - +22.4 (flow, layout of release 1.2.1's RTL)
     - 0.0
     - not timed
     - none
     - none
     - 63,410 (layout of release 1.2.1's RTL)
     - 61% final
     - Release 1.3
   * - S14
     - 4a66376
     - GDS, whole sign-off with ``--record``; SIGNOFF FAIL, 26 passed, failed
       ir (2.0353% on VSS at a clock leaf buffer in the north-west corner)
       and mutants (25 of 30)
     - +12.2
     - 0.0
     - +9.1
     - none
     - none beyond a stock block's
     - 62,305
     - 61.8% final
     - Release 1.3
   * - S15
     - 4819e0a
     - GDS, whole sign-off with ``--record``; SIGNOFF PASS, 28 passed; the
       clock report failed (a macro led the registers by 63.4 ps at FF,
       over the plan's 60 ps)
     - +20.9
     - 0.0
     - +8.8
     - none
     - none beyond a stock block's
     - 62,649
     - 60.4% final
     - Release 1.3
   * - S16
     - 180471d
     - GDS, whole sign-off with ``--record``; SIGNOFF PASS, 28 passed, and
       every project script; release 1.3
     - +23.6
     - 0.0
     - +8.8
     - none
     - none beyond a stock block's
     - 62,649
     - 60.5% final
     - Release 1.3
   * - F8
     - 1e1889e
     - every bench run on seed 1, on the RTL and on a copy with STATUS bit 4
       set by hand; basic, ring and parity on a copy with a bit that reads
       as 0 set in CONTROL, UE_LOG and CORE_RESETS
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - Bits that read as 0 in register reads
