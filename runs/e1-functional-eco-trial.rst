Functional ECO trial (E1)
=========================

Run E1 takes the functional ECO stages through a trial RTL change, on the
routed database of release 1.1 (commit 63bf347), before the ECO's own RTL
change exists. The trial change is kept outside the repository and passed as
``ECO_RTL_PATCH``. It adds CONTROL[6] to the register file, a pending register
in the region summary, and the inversion of bits 36 and 35 of the next region
entry write to both mirrors, which is the kind of change that the ECO is
meant for. The figures are from ``make eco-all THREADS=4`` on a clone of
commit 0627bbc with full history and an empty build folder, and from the
checks named below on the same layout.

Release rebuild
---------------

``eco-base`` extracted the release commit and its own make rebuilt it at
4 threads. Its final DEF, its final netlist and its stitched netlist came out
byte for byte equal to those of run S6 (commit 27493cd, whose design files
equal the release's), and its final stage reported setup +13.4 ps and hold
+10.0 ps, as S6 did. A second ``make eco-all`` redid nothing and took 18 s.

Synthesis of the change
-----------------------

Without a guide, synthesis of the trial RTL chose another build kind than
for the release (effort 3 where the release had effort 2) and came out with
53,230 cells against 55,553. Its structural cones differed at 15,704 of the
kept flops' pins, so a patch copied from them would have rebuilt most of the
block. With the release's choices as a guide the build kind held, but
synthesis still drew most gates anew (55,747 cells, and cones that a
structural hash could not pair at about 34,000 nets). The difference finder
therefore compares endpoints by function:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - simulation, 10,240 patterns with skewed odds
     - 4 endpoints changed (wd_in[35] and wd_in[36] of u_mirror0 and u_mirror1)
   * - proof of the other endpoints
     - 25,067 equal, none different or open
   * - proof of reused released signals
     - 20 of 20 equal
   * - patch
     - 23 cells (2 flops, 21 gates), 4 released pins reconnected, no port

A first version trusted a signature match of a reused signal. One released
net agreed with the new one on all 10,240 patterns (416 ones) and differed in
function, and the equivalence proof of the ECO netlist then failed at the
data pin of u_region.parity_pending. Every reused signal is now proved.

Layout
------

The stage placed the 23 cells at most 7.5 um from the mean of what they
connect to, with every released cell locked. The two flops went on the clock
leaves clknet_leaf_182_clk and clknet_leaf_184_clk and were spliced into the
chain of scan_in[4] next to flops of their own leaf. A first splice between
leaves missed hold at the fast corner by 3.1 ps, and the flow's own timing
ECO then added 103 hold buffers across the block, so the splice now keeps to
one leaf and the stage repairs only the touched paths. Before routing the
touched paths missed setup by 12.3 ps on estimated wires, and the repair
added 10 buffers. After the incremental route of 64 nets the checks gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - E1
   * - setup at SS, the flow's extraction
     - +13.4 ps
     - +13.4 ps (touched endpoints +79.3 ps)
   * - hold at FF, the flow's extraction
     - +10.0 ps
     - +10.0 ps (touched endpoints +20.7 ps)
   * - setup and hold, signoff ``--only slack,electrical``
     - +21.1 and +9.5 ps
     - +21.1 and +9.5 ps (touched endpoints +119.6 and +20.3 ps)
   * - router markers and antenna faults
     - 0 and 0
     - 0 and 0
   * - cells in the final layout, taps and fill aside
     - 70,296
     - 70,329

Checks on the ECO layout
------------------------

``signoff run --only frozen`` against the release's final DEF passed 5 of 5
(placement, pins, pin order, outline and ports) with cells_added 33,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 64.
``eco-equivalence`` proved the changed RTL equal to its synthesis and that
netlist equal to the ECO's final netlist. ``eco-equivalence-bad`` saw the proof
refuse the added flop with its data pin open and find it not equivalent with
the pin tied to its own output. ``eco-scan-shift`` shifted through all 17
chains, 12,010 flops, without a wrong bit.

Run times at 4 threads: the release rebuild about 16 minutes, each synthesis
1.5 to 2.5 minutes, the difference with its proofs about 4 minutes, the
layout stage 45 s, the final stage and GDS about 1 minute, the equivalence
steps about 3 minutes, the frozen check 5 minutes and the slack check
15 minutes. The whole ``make eco-all`` took 23 minutes 38 s.

What was not run
----------------

The whole sign-off run was not made on the ECO layout, nor the testbench on
the trial RTL, which has no test of CONTROL[6]. The router's DRT-1231 stop
did not occur, and the stage has no retry for it.
