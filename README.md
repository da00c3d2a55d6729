# Guwahati-SF

Guwahati-SF is the snoop filter slice of one DDR5 channel of a CXL
accelerator that exposes its device memory to up to four hosts. Every access
to the channel passes through it: the slice decides whether a host may hold
the line, recalls the line with back-invalidate snoops (BISnp) when a host
might, and passes the request to the memory controller with its decision.
Each of four bank pipelines holds a sectored, inclusive filter in a pair of
fakeram_256x64 macros, and a region summary mirrored in two more macros
tracks whole 4 KB regions that one host has streamed. The block is one flat
ASAP7 level, `guwahati_sf`, at 900 MHz with ten macros.

![Final layout of release 1.2, run S10 (commit 553d768), cells by unit](doc/figures/layout_s10_units.png)

The picture is the final layout of release 1.2 from its release run S10 at
commit 553d768, drawn from its DEF by the script of `make picture`: the ten
macros in two rows against the north and south edges with their instance
names, and every standard cell in the colour of its unit, with the clock tree
and the repair buffers apart. It is release 1.1's layout (run S6) with the
333 cells of the functional ECO, which
[doc/figures/layout_e3_eco.png](doc/figures/layout_e3_eco.png) marks. The
bank logic fills the channels between each pair of macros, the port registers
sit at the west edge and the result queues at the east edge, and the recall
queue stretches along the spine between the intake and the four banks.
[doc/figures/layout_s10_routed.png](doc/figures/layout_s10_routed.png), drawn
from the GDS of the same run by the script of `make routed-picture`, shows
the routed signal layers.

## Targets and results

The design is **signed off** and released as release 1.2 (commit 553d768):
the region entry parity injection, made by a functional ECO on the routed
database of release 1.1 without moving a released cell. Its release run S10,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder, an empty home folder and the specification's lock beside it,
ended with `SIGNOFF PASS guwahati_sf: 30 passed`, with the release bars
(nothing open, the main figures within 2% of runs/signoff.csv, which the
record run S9 wrote), and every project script passed on its final design.
The checks that the command marks not applicable (antenna, rebuilt, levels,
faults) have nothing to judge in this block. signoff/pending is empty. Every
figure below is from run S10 unless another run is named.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock at SS with OCV | 1.111 ns, setup slack at least 0 | +18.7 ps (extracted, sign-off; macro paths are estimates on a typical view); release 1.1 had +21.1 ps | S10, 553d768 |
| Port register skew | within 30 ps of the mean | 9.0 ps | S10, 553d768 |
| Hold at FF | at least 0 | +9.5 ps (extracted, sign-off) | S10, 553d768 |
| Uncontended latency | at most 7 cycles | 7 cycles, largest of 2,424 uncontended requests out of 24,056 in the sustained run | S10, 553d768 |
| Sustained workload | at least 1.6 lookups a cycle | 1.709; 1.684 to 1.715 over seeds 1 to 8 on the RTL of efa0933 (run W1) | S10, 553d768 |
| SLVT share | at most 32% of instances | 15.5% after detailed placement of release 1.1 (run S8); 19.0% of the final layout's standard cells (18.9% in release 1.1's) | S10, 553d768 |
| Static IR drop, 3 mW a macro | at most 2% per rail | 1.70% on VSS and 1.45% on VDD, both worst at macro pins (u_region.u_mirror0 on VSS) | S10, 553d768 |
| Starting utilization | 52% | 51.9% (60% after routing and fill), as release 1.1 | S8, 63bf347 |
| Placed instances | about 50,000, corrected to about 62,000 (within 10%) at the recall queue depth of 14 | 63,152 standard cells after detailed placement of release 1.1; its final layout adds the clock tree and hold buffers (70,296), and the ECO 333 cells (70,629) | S8 and S10 |
| Outline | frozen: core 191.376 by 153.36 um, die 195.696 by 157.68 um | as frozen, die 30,857 um2; the frozen check holds placement, pins, pin order, outline and ports to release 1.1's | S10, 553d768 |
| Routing | M1 to M7, M8 and M9 power | no congested gcell after global routing, after the repairs or after either ECO, no router marker | S10, 553d768 |
| DRC and LVS | no error class beyond a stock block's | pass (the deck ran on 64 of the die's 320 windows; LVS traced metal to pins, as the kit has no deck) | S10, 553d768 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% (1,266 of 1,270 lines, 498 of 504 branches), no exclusion; the region entry parity lines are covered | S10, 553d768 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | S10, 553d768 |
| Macro clock lead at FF | 37 to 60 ps ahead of the register mean (plan) | 51.1 to 57.4 ps, and at least 83.8 ps at SS | S10, 553d768 |
| Withdrawn macro fakeram_256x128 | none anywhere | none in the netlist, DEF, GDS and every hand-off view | S10, 553d768 |

Runs are described in [runs/runs.rst](runs/runs.rst) with a record of each.
The release run S10 is in [runs/release-1.2.rst](runs/release-1.2.rst), with
its five worst setup and hold paths and what its checks left out, and the
functional ECO in
[runs/e3-functional-eco-release-1.2.rst](runs/e3-functional-eco-release-1.2.rst). The
power grid and clock changes that the design rests on are in
[runs/r6-power-grid-clock-lead.rst](runs/r6-power-grid-clock-lead.rst).

## Frozen design

The outline is frozen: core 191.376 by 153.36 um inside a die of 195.696 by
157.68 um, with a die margin of 2.16 um. The flow takes these numbers as
settings, and the floorplan check fails on any other outline. They come from
the 8,210 um2 of cells synthesized at commit efa0933 and the 7,022 um2 of
the ten macros at the starting utilization of 52%, at an aspect of 1.25, as
the plan derives. The RTL is frozen at efa0933 with the recall queue at 14
entries. Since then it changed twice for release 1.1, each for a failing
test: the assertions wait for the first core reset (run F4), and the recall
queue keeps the order of a park chain when a request leaves its entry for a
parity or victim recall (run F5, commit 9695a4c). For release 1.2 it adds
CONTROL[6] inject_region_parity, since review case R7 found the region
summary's parity check reached by no test (commit 91ae2a8), and three fixes
that review findings G1, G5 and G12 named against the interface (commits
962aff7, 5c04766 and 5f04222); the parity run's region entry step failed on
the released RTL and passes on it (testbench notes and run F7).

The layout changed twice from release 1.0 to 1.1, each for a failing check.
The power grid adds a strap pair at each macro channel edge that was fed from
one side, after run S4 failed IR drop there, and the clock tree sets the
macros' clock lead at 46 ps with a wider choice of feeds, after run S5 failed
the clock report (run R6). Release 1.2 keeps release 1.1's layout and adds
the functional ECO of the RTL change: 333 cells and 519 nets routed again,
no released cell moved, removed or resized (run E3).

## Releases

| Release | Commit | State | Record |
|---|---|---|---|
| 1.2 | 553d768 | signed off, the release for hand-off: release run S10, `SIGNOFF PASS guwahati_sf: 30 passed` with the release bars; a functional ECO on the routed database of 1.1 | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | 63bf347 | signed off, superseded by 1.2: release run S8, `SIGNOFF PASS guwahati_sf: 29 passed` with the release bars | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | 9695a4c | superseded, because it was not signed off (run S5 failed the mutation check and had the macro clock lead open) | [runs/release-1.0.rst](runs/release-1.0.rst) |

Take release 1.2 for integration. Its views are built by `make handoff`
from a clean checkout of its commit; its layout is release 1.1's (run S6)
with the functional ECO of run E3, and what integration must do to take it in
place of 1.1 is in "Guwahati-SF integration notes"
([doc/integration.rst](doc/integration.rst)), section "Taking release 1.2 in
place of release 1.1". The ECO run E3
([runs/e3-functional-eco-release-1.2.rst](runs/e3-functional-eco-release-1.2.rst))
gives a patch of 135 cells (333 with the repair) that moves no released cell
and is proved equal to the changed RTL; the record run S9 from a clean clone
wrote runs/signoff.csv, and the release run S10 held the design to it. Run
E2
([runs/e2-functional-eco-release-1.2.rst](runs/e2-functional-eco-release-1.2.rst))
is the earlier attempt that found no routable patch.

## Functional ECO

A functional change after release 1.1 (commit 63bf347, the design of run S6)
is made on the release's routed database, as `make eco-all` does from a clean
checkout with its full history:

1. `make eco-base` takes the release commit's tree from git into
   `build/release/tree` and runs that tree's own make up to its final
   database, DEF and GDS. The commit is named once, as `RELEASE_COMMIT` in
   [flow/functional_eco.mk](flow/functional_eco.mk). `RELEASE_SEED` can name
   an existing build folder of the same commit to start from.
2. `make eco-synth` synthesizes the changed RTL. That is `rtl/` as it
   stands, or a copy of it with `ECO_RTL_PATCH` applied. The release's RTL is
   synthesized again first, which must give the release's netlist again, and
   its choices guide the new synthesis.
3. `make eco-diff` writes the patch `build/eco/eco.patch`: each added cell
   with its connections and each released pin that connects elsewhere.
   Synthesis still redraws most gates after a small change, so the endpoints
   (flop data and clock pins, macro inputs, output ports) are compared by
   function, not structure. Random patterns at the registers, ports and
   macro outputs separate the changed endpoints, every other endpoint is
   proved unchanged, and each released signal that a new cone reuses is
   proved equal before the patch may take it. Where many changed endpoints
   lie behind one released net, such as the write enable of a bank, it looks
   for a cut point: a net whose loads, moved to one signal of the changed
   synthesis or to one new AND or OR gate of the net and a released signal,
   make every endpoint behind it right. The random patterns and the
   counterexamples of the endpoint proof propose the cut and its gate, whose
   signal may be a flag that a register of the same unit stores, and a proof
   must confirm them before the patch may take them. The patch then moves
   those loads and leaves the logic behind them as it is. Each layout net
   that the patch reads, moves or gates is proved to carry the released
   synthesis's signal, since the layout's restructuring can keep a cell's
   name and function while its inputs change meaning. It stops when a patch
   would add more than `ECO_CELL_LIMIT` cells (400).
4. `make eco-layout` adds the cells beside what they connect to, with every
   released cell locked, hangs new flops on the nearest clock leaf and
   scan_en net, splices them into a scan chain, repairs only the touched
   paths that miss (new cells sized, buffers added, thresholds of released
   cells swapped in place), and routes only the touched nets. It fails if a
   released cell moved or a touched path misses after routing.
5. `make eco-final` fills the rows, writes the final database, DEF, netlist
   and GDS in `build/eco/flow` with the flow's own final stage, and checks
   for the withdrawn macro.

State of release 1.2 (run E3): the difference finds 525 changed
endpoints, 480 of them the way registers of the four banks behind the write
enable that a region entry error now holds low. One proved cut point in each
bank, the write enable gated by that bank's stored region entry error flag,
settles 121 endpoints each with one or two new cells, and the patch has 135
cells and 47 reconnected pins. The ECO layout routes with no congested gcell
or router marker, passes the frozen check (333 cells added, none removed,
resized or moved, 519 nets routed again) and the equivalence checks, and
`make signoff` of this checkout passed (runs S9 and S10). Run E2 records the attempts
before: built endpoint by endpoint the patch needed 2,740 cells and did not
route, and a cut point chosen by simulation alone failed equivalence.
[doc/figures/layout_e3_eco.png](doc/figures/layout_e3_eco.png), drawn by
`make eco-picture` from run E3's layout, marks the patch's cells and the
repair's buffers.

`make eco-equivalence` proves the ECO netlist equal to the changed RTL with
the project's two equivalence steps; the second pairs registers one to one,
so it reads a copy of the ECO netlist without the released registers that
the change drops (which stay in the layout, their outputs tied low in the
copy), while the sign-off equiv check reads the ECO netlist itself. `make
eco-equivalence-bad` shows that
the proof refuses an added flop with an open or miswired data pin, `make
eco-scan-shift` shifts through every chain of the ECO netlist, and `make
eco-frozen` runs the frozen check of the sign-off command against the
release's final DEF. Which tool runs each step is in
[tools/README.rst](tools/README.rst).

## What is closed and what is open

Closed:
- The specification, interface, review table and integration notes in
  [doc/](doc/), the two protocol models, the reference model, and the full
  RTL with all four banks, both mirrors, the tracker, the recall queue of 14
  entries, both result ports, the ring and the scan ports.
- The testbench with its twelve runs, written from the specification, with
  coverage in CI; every run passes on seeds 1 to 8 from zero and from random
  start values with the RTL assertions on (run F5).
- The flow from synthesis to GDS with the frozen outline as settings, global
  routing without congestion (the recall queue's cells padded in global
  placement, run R5), route gates that stop on any congested gcell or router
  marker, the scripted ECO stage, fill, the GDS merge and the hand-off views
  (GDS, LEF, Liberty at SS and FF, the netlist with and without taps and fill,
  sign-off's SPEF and SDC of both modes at each corner, and the pin order),
  each read back by an open tool (`make handoff`).
- The project's own scripts on the final design: the scan shift through every
  chain of the final netlist, the four-state reset check, the macro IR
  figures, the latency histogram and the pin order.

Open: nothing. Release 1.2 (commit 553d768) is signed off by its release
run S10, and signoff/pending is empty.

Known weaknesses, listed in [tb/README.rst](tb/README.rst) and the run
records:
- Five mutants survive the mutation check (21, 28, 30, 92 and 102 of its
  draw), each with the reason why no port-level test has caught it.
- The catch of mutant 0 rests on one bank's schedule in the parity run, so a
  change of that schedule can lose it.
- Forced writes cannot be injected from the ports. Region entry parity
  errors can be injected from release 1.2 on, by CONTROL.inject_region_parity
  (CONTROL[6]); release 1.1, which integration may still hold, ignores the
  bit. The weakness that no test reached the region summary's parity check
  is closed: the parity run's region entry step reaches it from the ports
  (run F7), and coverage misses none of its lines.
- The difference finder's simulation of 10,240 patterns proposed a cut point
  that was wrong at 741 registers (run E2); only its proofs and the
  equivalence checks can be trusted. It finds the banks' cut points only
  with the endpoint proof's counterexamples and the units' stored flags
  (run E3), and its difference takes about 33 minutes of a whole run.
- The layout's restructuring can keep a cell's name and function while its
  net carries another signal (``_021787_`` in release 1.1's layout, run E3);
  the difference proves every layout net that a patch reads, but any other
  script that pairs the synthesized and the routed netlist by name would be
  misled.
- The ECO's setup repair reached beyond the touched paths: on estimated
  wires 1,122 endpoints were under its 10 ps margin (``res0_valid`` worst at
  -404 ps), and it moved 33 of the 48 loads of the released net behind
  ``rebuffer21432`` behind three new BUFx2 buffers. The path from
  ``res0_ready`` through ``rebuffer33796`` to ``u_result.out_data[118]``
  lost 23.5 ps (+42.2 ps in release 1.1, +18.7 ps now, the block's worst),
  traced in the record "Release 1.2"
  ([runs/release-1.2.rst](runs/release-1.2.rst)), section "The worst setup
  path".
- Known faults of release 1.1, fixed in release 1.2, none reachable from the
  ports of 1.1 without a real
  parity error in a region entry: UE_LOG records the bank of the pass and
  the lowest bad way for a region entry error, where the interface gives
  zero; UE_COUNT can lose counts when errors are found twice a cycle for
  more than three cycles; and a replay that finds a region entry error
  still writes its recall's effect, where the interface says that the pass
  changes nothing. They were found in writing the region entry parity
  injection, whose RTL change fixes them (run F7).
- The reset_ring run now holds each pause in results to the bound that
  "Guwahati-SF interface" gives for waits behind late BIRsps (run F6, which
  found the miss at recall queue depth 16 to be such a pause, reached at
  depth 14 too). That check is looser than the old one: a core stopped for
  one ring reset alone would stay inside the bound.
- Found by reading the RTL, not fixed and not tested: a parked request whose
  host is disabled before it replays still writes its recall's effect, while
  the interface (section Decisions, check 2) says that it changes nothing.
- The routed macro clock lead has come out from 5 ps under to 9 ps over the
  clock tree's estimate (runs S5 and R6), and the clock report is the check
  that holds it to the plan's window.
- The macro's timing and power views are typical only, so every figure on a
  macro path, the macro power and the IR drop at its pins are estimates.

## Building and testing

The test command is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutation and coverage checks, the flow through global placement with
its checks, the equivalence of that netlist with the RTL, the early sign-off on
the placed design, the floorplan check, the four-state reset check and the
bad inputs that each of the project's own checks must refuse, and ends with
a line of passed and failed steps. `.ci/run` installs what it uses
and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, pins, power grid, scan, placement |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish`, `make gds` | back end, each stage saved as a database and DEF |
| `make handoff` | GDS, LEF, Liberty per corner, both netlists, SPEF and SDC, each read back; it needs a whole sign-off run, and `KEEP_FINAL=1` takes the final layout and that run as they stand |
| `make handoff-bad` | the bad inputs that every read-back and the withdrawn-shape check must refuse |
| `make doc-tables` | the generated tables of the documents, from the final layout and the sign-off run (`DOC_RUN` names the run) |
| `make signoff` | the whole level from a clean checkout to GDS by the functional ECO on release 1.1, then the sign-off command and the project's own scripts (one to two hours for the sign-off run on 8 cores; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); it passed as the record run S9 and the release run S10 of release 1.2 (three to three and a half hours each on 8 cores), and release 1.1 is signed off from a checkout of its own commit |
| `make picture`, `make routed-picture` | the layout picture by unit from the final DEF of the functional ECO, and the routed view from its GDS |
| `make worst-paths WORST_RUN=build/signoff/full` | the five worst setup and hold paths of a sign-off run, as a table for a run record |
| `make drc-windows WORST_RUN=build/signoff/full` | the map of the windows that the DRC deck of a sign-off run ran on, and its markers by rule |
| `make bench-starts` | every bench run with the RTL assertions on, from zero and random start values on seeds 1 to 8 |
| `make model` | the two protocol models (about seven minutes, outside CI) |
| `make bench` | the twelve testbench runs |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |
| `make eco-all` | the functional ECO on release 1.1, from the release rebuild to the final layout (see Functional ECO) |
| `make eco-equivalence`, `make eco-equivalence-bad`, `make eco-scan-shift`, `make eco-frozen` | equivalence, its bad inputs, scan shift and the frozen check of the ECO layout |

Each stage is redone when the content of its inputs changes. Build output
goes to `build/`.

## Tools

The project needs these tools on the path:
- `signoff`, the machine's sign-off command, which judges the design from
  [signoff/guwahati_sf.toml](signoff/guwahati_sf.toml) and the locked limits
  in [signoff/guwahati_sf.limits.toml](signoff/guwahati_sf.limits.toml). Only
  its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step that
  each one runs.
- OpenROAD, Yosys, Verilator, KLayout with its Python module, Python 3 with
  pytest, and rumur for the protocol models.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file, file list in `rtl/files.f` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, its tests and case generator, and the protocol models in `model/murphi/` |
| `tests/` | test inputs that the project writes: model cases, the four-state check, bad inputs of the project's own checks |
| `constraints/` | the constraints of both modes |
| `flow/` | the layout stages and their Python planners |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and a record of each run |
| `tools/` | everything that names a particular tool |
