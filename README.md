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

<img src="doc/figures/layout_s14_units.png" width="480" alt="Final layout of release 1.3 from run S14, cells by unit">

The picture is the final layout of release 1.3, drawn from the final DEF of
run S14 by `make picture`: the ten macros in two rows against the north and
south edges, and every standard cell in the colour of its unit.
[doc/figures/layout_s14_routed.png](doc/figures/layout_s14_routed.png) shows
the routed signal layers.

## Targets and results

Release 1.2.1 is **signed off**. Its record run S12, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of depth 1 with an empty build
folder and an empty home folder, built both levels and ended with
`SIGNOFF PASS guwahati_sf: 28 passed` for the frozen design and
`SIGNOFF PASS guwahati_sf_eco: 29 passed` for the ECO, and every project
script passed on both. The release run S13 (`SIGNOFF_FLAGS=--release` on
commit bcd4a6f, which adds S12's record to 774dc32) then ended with
`SIGNOFF PASS guwahati_sf: 29 passed` and `SIGNOFF PASS guwahati_sf_eco: 30 passed` with the release bars, nothing open and
the main figures within 2% of S12's record. The figures are the ECO's from run S12 unless the row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 1.111 ns, setup slack at least 0 | +21.1 ps (extracted, sign-off; macro paths are estimates on a typical view), as release 1.1; release 1.2 had +18.7 ps | S12 |
| Port register skew | within 30 ps of the mean | 9.0 ps | S12 |
| Hold at FF | at least 0 | +9.5 ps (extracted, sign-off) | S12 |
| Uncontended latency | at most 7 cycles | 7 cycles, largest of 2,424 uncontended requests out of 24,056 in the sustained run | S12 |
| Sustained workload | at least 1.6 lookups a cycle | 1.709; 1.684 to 1.715 over seeds 1 to 8 on the RTL of efa0933 (run W1) | S12 |
| SLVT share | at most 32% of instances | 15.5% after detailed placement; 18.9% of the final layout's standard cells | S12 |
| Static IR drop, 3 mW a macro | at most 2% per rail | 1.70% on VSS and 1.45% on VDD, both worst at macro pins (u_region.u_mirror0 on VSS), as release 1.1 | S12 |
| Starting utilization | 52% | 51.9% (60% after routing and fill) | S12 |
| Placed instances | about 62,000 within 10% | 63,152 standard cells after detailed placement; 70,296 in the frozen design's final layout and 70,431 in the ECO's | S12 |
| Outline | core 191.376 by 153.36 um, die 195.696 by 157.68 um | as frozen; the ECO's frozen check holds placement, pins, pin order, outline and ports to the frozen design's | S12 |
| Routing | M1 to M7, M8 and M9 power | no congested gcell and no router marker after global routing, detailed routing or the ECO | S12 |
| DRC and LVS | no error class beyond a stock block's | pass on both levels (LVS traced metal to pins, as the kit has no deck) | S12 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% on the ECO (the region entry parity lines are covered), 99.4% and 98.6% on the frozen design, no exclusion | S12 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 on both levels | S12 |
| Macro clock lead at FF | 37 to 60 ps ahead of the register mean | 51.1 to 57.4 ps, and at least 83.8 ps at SS | S12 |
| Withdrawn macro fakeram_256x128 | none anywhere | none in the netlists, DEFs and GDS of both levels | S12 |
| ECO frozen check | no frozen cell moved, removed or resized; at most 200 cells added and 400 nets routed again | 5 of 5 kept; 135 cells added, none moved, removed or resized, 289 nets routed again (release 1.2: 333 and 519) | S12 |

## Releases

| Release | Commit | State | Record |
|---|---|---|---|
| 1.2.1 | bcd4a6f | signed off, the release for hand-off: record run S12 and release run S13 with the release bars, SIGNOFF PASS on both levels; the function of 1.2, made as an ECO patch in `eco/` on the frozen design that `rtl/` builds | [runs/release-1.2.1.rst](runs/release-1.2.1.rst) |
| 1.2 | 553d768 | signed off, superseded by 1.2.1: release run S10; the ECO's repair spread over the die, and the frozen design was rebuilt from git history | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | 63bf347 | signed off, superseded: release run S8; the frozen design of 1.2.1, which builds it byte for byte | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | 9695a4c | superseded, not signed off (run S5 failed the mutation check) | [runs/release-1.0.rst](runs/release-1.0.rst) |

Take release 1.2.1 for integration. `make handoff LEVEL=eco` builds its views
from a clean checkout. What changes from 1.2 and from 1.1 is in "Guwahati-SF
integration notes" ([doc/integration.rst](doc/integration.rst)), and the
functional ECO procedure is in "Guwahati-SF specification"
([doc/plan.rst](doc/plan.rst)), section "Functional ECO".

## What is closed and what is open

Closed: the specification and its review, the protocol and reference models,
the RTL and testbench, the flow from synthesis to GDS, the functional ECO, the
hand-off views of 1.2.1 with their read-back (on S12's build; the LEF and pin
file equal those of 1.1 and 1.2) and every target above. signoff/pending is
empty.

Open: nothing blocks hand-off. These weaknesses are listed with their causes in [tb/README.rst](tb/README.rst)
and the run records:
- Five mutants survive (21, 28, 30, 92 and 102 of the draw), each with the
  reason why no port-level test catches it.
- Forced writes cannot be seen at the ports, and the region entry parity
  injection is tested with merges only.
- The patch loads the frozen reset net `u_reset.core_reset` directly with 38
  new pins, so the output valid paths lose slack (res0_valid from 182.7 to
  66.5 ps at sign-off) while still meeting.
- Not every path that avoids the patch keeps its slack within 1 ps: 131
  setup endpoints outside the patch's reach lost or gained up to 10.1 ps
  through the coupling of the patch's new wires (the least slack among them
  is 167.7 ps), and 69 endpoints behind the clock leaf that took the three new
  flops moved by up to 9.2 ps.
- The sign-off rtl check leaves 6 to 114 compare points to random runs,
  depending on how far its register search gets under load (record of
  release 1.2.1).
- A parked request whose host is disabled before it replays still writes its
  recall's effect, which the interface forbids (found by reading the RTL, not
  tested).
- The macro's timing and power views are typical only, so every figure on a
  macro path, the macro power and the IR drop at its pins are estimates.

## Building and testing

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, mutation and coverage
checks, the flow through global placement with its equivalence, early
sign-off and floorplan checks, the model tests, the four-state check and the
bad inputs of the project's own checks, in three groups side by side, and
prints each step's time. `.ci/run` installs what it uses and calls it.

| Target | What it does |
|---|---|
| `make gds` | the design from `rtl/` to GDS, each stage saved as a database and DEF |
| `make signoff` | the design from a clean checkout to GDS, then the whole sign-off run and the project's scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC, each read back |
| `make doc-tables` | the generated tables of the documents (`DOC_RUN` names the run) |
| `make picture`, `make routed-picture` | layout pictures |
| `make bench`, `make bench-starts`, `make model` | the testbench runs, the runs from random start values, the protocol models |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation |

Each stage is redone when the content of its inputs changes. Build output
goes to `build/`. The functional ECO of release 1.2.1 stands in `eco/`,
outside the build and CI, and runs at commit bcd4a6f
([eco/README.rst](eco/README.rst)).

## Tools

The project needs `signoff`, the machine's sign-off command, which judges the
design from [signoff/guwahati_sf.toml](signoff/guwahati_sf.toml) with the
locked limits in
[signoff/guwahati_sf.limits.toml](signoff/guwahati_sf.limits.toml). Only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools are named in [tools/README.rst](tools/README.rst) with their
versions and the steps that each one runs. OpenROAD, Yosys, Verilator,
KLayout with its Python module, Python 3 with pytest, and rumur for the
protocol models are needed as well.
