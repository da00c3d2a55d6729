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

![Layout of run R5 (commit efa0933), cells by unit](doc/figures/layout_r5_units.png)

The picture is the final layout of run R5 at RTL commit efa0933, drawn from
its DEF by `make picture`: the ten macros in two rows against the north and
south edges with their instance names, and every standard cell in the colour
of its unit, with the clock tree and the repair buffers apart. The bank logic
fills the channels between each pair of macros, the port registers sit at the
west edge and the result queues at the east edge, and the recall queue
stretches along the spine between the intake and the four banks.
[doc/figures/layout_r5_routed.png](doc/figures/layout_r5_routed.png), drawn
by `make routed-picture` from the GDS, shows the routed signal layers.

## Targets and results

The design is **not signed off**. The whole sign-off run S3 on the routed
design of commit efa0933 passed 27 checks in both modes at every corner and
failed one: the mutation check caught 25 of 30 mutants over all modules,
against a bar of 26. Every figure below is from run R4 (layout) and S3
(sign-off) unless another run is named.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock at SS with OCV | 1.111 ns, setup slack at least 0 | +15.2 ps (extracted, sign-off; macro paths are estimates on a typical view) | S3, efa0933 |
| Port register skew | within 30 ps of the mean | 6.4 ps at SS | S3, efa0933 |
| Hold at FF | at least 0 | +9.4 ps (extracted, sign-off) | S3, efa0933 |
| Uncontended latency | at most 7 cycles | 6 cycles, largest of 7 uncontended requests in the sustained run's histogram | S3, efa0933 |
| Sustained workload | at least 1.6 lookups a cycle | 1.709 | S3, efa0933 |
| SLVT share | at most 32% of instances | 14.7% | R4, efa0933 |
| Static IR drop, 3 mW a macro | at most 2% per rail | 1.93% on VDD and 1.95% on VSS; at a macro's pins at most 1.69% (u_region.u_mirror0, VSS) | S3, efa0933 |
| Starting utilization | 52% | 51.9% (60% after routing and fill) | R4, efa0933 |
| Placed instances | about 50,000, corrected to about 62,000 (within 10%) at the recall queue depth of 14 | 61,954 standard cells after detailed placement; 69,205 in the final layout with the clock tree and hold buffers | R4, efa0933 |
| Outline | 1.25:1, long west to east | core 191.376 by 153.36 um (1.25:1), die 195.696 by 157.68 um | R4, efa0933 |
| Routing | M1 to M7, M8 and M9 power | no congested gcell after global routing or after the repairs, no router marker | R5, efa0933 |
| DRC and LVS | no error class beyond a stock block's | pass (the deck ran on 64 of the die's 320 windows; LVS traced metal to pins, as the kit has no deck) | S3, efa0933 |
| Coverage | 90% of lines and branches | 99.4% and 98.6%, no exclusion | S3, efa0933 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (fails), 17 of 20 | S3, efa0933 |
| Withdrawn macro fakeram_256x128 | none anywhere | none in the netlist, DEF, GDS and every hand-off view | R4, efa0933 |

Runs are described in [runs/runs.rst](runs/runs.rst) with a record of each.

## Proposed freeze

The outline proposed for RTL freeze is the one of run R4: core 191.376 by
153.36 um inside a die of 195.696 by 157.68 um, with a die margin of
2.16 um. It comes from the 55,206 synthesized cells of commit efa0933
(8,210 um2) and the 7,022 um2 of the ten macros at the starting utilization
of 52% (51.9% after the core is snapped to the site and row grid), at an
aspect of 1.25. The RTL proposed for freeze is commit efa0933, with the
recall queue at 14 entries.

## What is closed and what is open

Closed:
- The specification, interface, review table and integration notes in
  [doc/](doc/), the two protocol models, the reference model, and the full
  RTL with all four banks, both mirrors, the tracker, the recall queue of 14
  entries, both result ports, the ring and the scan ports.
- The testbench with its twelve runs, written from the specification, with
  coverage in CI.
- The flow from synthesis to GDS: clock gates inserted by synthesis, scan
  swap and 17 chains stitched by location, floorplan, pins, power grid to
  M9, placement, clock trees, routing, the scripted ECO stage, fill, the GDS
  merge and the hand-off views (GDS, LEF, Liberty at SS and FF, the netlist
  with and without taps and fill, sign-off's SPEF and SDC of both modes at
  each corner, and the pin order), each read back by an open tool
  (`make handoff`).
- The project's own scripts on the final design: the scan shift through every
  chain of the final netlist, the four-state reset check, the clock report
  (macros lead the registers by at least 37.8 ps at FF; port registers within
  6.1 ps of the mean), the macro IR figures, the latency histogram and the
  pin order.

Open (each also in [signoff/pending](signoff/pending) with its figure):
- Mutants: 25 of 30 caught over all modules against 26 after the park-chain
  fix ([runs/s3-signoff.rst](runs/s3-signoff.rst)). Three survivors in the
  recall queue and bank 1 are new and need a directed test, such as a request
  retried out of the middle of a park chain.

Known weaknesses, listed in [tb/README.rst](tb/README.rst): with registers
started at random values the RTL assertions can fire at the first clock edge,
a parked request whose replay finds a parity error can let the request behind
it pass older parked requests, forced writes and region-entry parity errors
cannot be injected from the ports, and the macro's timing and power views are
typical only, so every figure on a macro path is an estimate.

## Building and testing

The test command is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutation and coverage checks, the flow through global placement with
its checks, the equivalence of that netlist with the RTL, the early sign-off on
the placed design, the floorplan check and the four-state reset check, and
ends with a line of passed and failed steps. `.ci/run` installs what it uses
and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, pins, power grid, scan, placement |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | back end, each stage saved as a database and DEF |
| `make handoff` | GDS, LEF, Liberty per corner, both netlists, SPEF and SDC, each read back; it needs a whole sign-off run, and `KEEP_FINAL=1` takes the final layout and that run as they stand |
| `make handoff-bad` | the bad inputs that every read-back and the withdrawn-shape check must refuse |
| `make doc-tables` | the generated tables of the documents, from the final layout and the sign-off run (`DOC_RUN` names the run) |
| `make signoff` | the whole level from a clean checkout to GDS, then the sign-off command and the project's own scripts (about 20 minutes to GDS and 40 for the sign-off run on 8 cores; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make model` | the two protocol models (about seven minutes, outside CI) |
| `make bench` | the twelve testbench runs |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |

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
