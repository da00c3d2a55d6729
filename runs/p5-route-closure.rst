Global route closure (P5 to P7)
===============================

The overflow in the spine that stopped every earlier run (P2, G5) had two
causes, one in the cell count and one in the scan stitching. The runs below
went from the RTL of commit a344c98 to the first routed database. Each was
judged at global routing, and detailed routing was started only once global
routing had no overflow.

Cell count (P5, P6)
-------------------

Run P5 took commit a344c98 unchanged through the clock tree and stopped at
global routing with 1,502 congested gcells (4,027 tracks over, M3 2,489 and
M5 1,505), as on the older RTL of P2. The synthesized netlist held 16,502
AO32 cells, nearly all of them hold multiplexers of registers that load on an
enable. Synthesis now puts an integrated clock gate in place of the
multiplexers of every set of 8 or more register bits that share an enable
(908 gates for 10,331 bits), and the scan swap ties each gate's test enable
to ``scan_en``. The gated netlist was proved equal to the RTL.

Gating left 99 bits of recall entry 0's request behind gates whose enable is
constant low, because entry 0 takes no host or device request, and the
stitch check then found 291 unclocked endpoints. The entry's request is now
cleared in reset (commit d2c007e).

Run P6 (commit d2c007e) placed 63,332 cells against 76,149, but the overflow
stayed (1,706 gcells, 3,894 tracks), because the core shrinks with the cell
area at the same starting utilization.

Scan chains (P7)
----------------

The overflow in P6 lay in a band from y 60 to 80 um across the whole width,
also at the west and east edges where little logic sits. The nets through
the band were mostly scan connections: the stitch script sorted flops by x
where it meant y, so each chain was a vertical strip and jumped between the
north and south macro rows at every step (u_bank2.u_ways[7] at y 22 um
feeding u_bank0.d_ways[120] at y 139 um, for example), with 1,445 slew
buffers on such hops. With the chains banded by height (commit dcf4165) the
overflow fell to 56 gcells (61 tracks), all of them in a hub at x 75 to
97 um, y 58 to 105 um. The floorplan check now bounds every chain's
north-south hop to a quarter of the core height, and a chain file with two
flops swapped between the northmost and southmost chains must fail it.

The hub
-------

The hub's cell area was no higher than the spine's, about 55%. The cells
there were the recall queue's select and update logic (AO22 at eight times,
OR4, OR5, AND4 and AND5 at five to six times their share of the die). Every
remaining overflow was a single track over the reserve, mostly horizontal,
and in gcells under the M5 straps or the M6 straps, whose via stacks take
tracks on every row. The following were each tried at global routing:

.. list-table::
   :header-rows: 1

   * - Change (cumulative where marked)
     - Congested gcells
     - Setup after the tree (ps)
   * - none (P7)
     - 56
     - +24.1
   * - layer reserves set before global placement
     - 67
     - +29.9
   * - placement density 0.56 instead of 0.62
     - 69
     - +38.8
   * - reserves before placement, routability aim 0.90
     - 48
     - +33.8
   * - the same, aim 0.80
     - 64
     - +21.9
   * - aim 0.90, M4 reserve a tenth, 100 routing rounds
     - 19
     - +33.4
   * - the same, density 0.58
     - 2
     - +10.4
   * - the same, M5 straps at 10.8 um
     - 4
     - +6.8
   * - the same, cell density 40% under the M5 straps
     - 3
     - +8.2
   * - the same, routability aim 0.85
     - 4
     - +25.9
   * - the same, routability aim 0.80
     - 0
     - +18.3

A band of cell density limits under straps at the old pitch of 5.4 um
failed detailed placement (taps under the bands), so the strap pitch is
10.8 um. Padding the cells of the congested gcells by one site changed
nothing (36 to 34 in a separate probe), and neither did 200 or 400 routing
rounds. The last line is commit f70b192.

First routed database (P7 settings, run R1)
-------------------------------------------

Commit f70b192 routed in detail without a marker or antenna fault::

    route: 0 congested gcells after global routing
    route: 0 router markers, 0 antenna faults
    finish: 0 design rule markers, 0 antenna faults
    finish: slow setup worst 33.9 ps, total 0.0 ps
    finish: fast hold worst 5.9 ps, total 0.0 ps

The ECO stage found nothing to repair. The whole sign-off run on this
database is run S1.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 (a344c98)
     - P6 (d2c007e)
     - R1 (f70b192)
   * - Synthesized cells
     - 63,437
     - 54,247
     - 54,237
   * - Placed cells
     - 76,149
     - 63,332
     - 60,938
   * - Core (um)
     - 195.912 x 156.87
     - 190.62 x 152.55
     - 190.62 x 152.55
   * - Congested gcells
     - 1,502
     - 1,706
     - 0
   * - Setup after the tree (ps)
     - +12.2
     - +12.1
     - +18.3
   * - Hold after the tree at FF (ps)
     - +5.4
     - +6.3
     - +5.5

After the first sign-off run (S1) the grid gained M7 straps between M6 and
M8, and scan_en a slew margin. With straps at 10.8 um global routing left one
track over on M4 at the corner of u_bank2.u_ways_hi (run R2 stopped there);
at 21.6 um, which takes fewer M7 tracks, it had none and the design routed
without a marker (run R3). A macro halo of 2 um instead of 1 um failed
detailed placement.

The park-chain fix of commit efa0933 added about 1,000 cells, and global
routing of that netlist (run R4) left single tracks over the reserve in 7
gcells; a routability aim of 0.75 left 3 and a density of 0.56 left 9. The
route stage now goes on past such overflow when the router judges the design
routable (GRT-9041, "The design will route"), records the count, and still
stops on any detailed-routing marker. R4 routed without a marker, and the
target of no overflow before detailed routing stays open for this commit. Run R5 later cleared it by padding the
recall queue's cells, and the route stage stops again on any congested gcell
(record "Global route closure on the frozen outline").

The overflow count sits at the level of single tracks, and small changes
elsewhere in the flow move it by a few gcells either way, so a later change
may need the congestion looked at again.
