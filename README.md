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

<img src="doc/figures/layout_s16_units.png" width="480" alt="Final layout of release 1.3 from run S16, cells by unit">

The picture is the final layout of release 1.3, drawn by `make picture` from a
trial build whose final DEF run S16 rebuilt byte for byte: the ten macros in two rows against the north and
south edges, and every standard cell in the colour of its unit.
[doc/figures/layout_s16_routed.png](doc/figures/layout_s16_routed.png) shows
the routed signal layers.

## Targets and results

Release 1.3 is **signed off**. Its record run S16, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of depth 1 with an empty build
folder and an empty home folder, ended with
`SIGNOFF PASS guwahati_sf: 28 passed`, and every project script passed. The
figures are from run S16.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 1.111 ns, setup slack at least 0 | +23.6 ps (extracted, sign-off; macro paths are estimates on a typical view); release 1.2.1 had +21.1 ps | S16 |
| Port register skew | within 30 ps of the mean | 9.1 ps | S16 |
| Hold at FF | at least 0 | +8.8 ps (extracted, sign-off) | S16 |
| Uncontended latency | at most 7 cycles | 7 cycles, largest of 2,424 uncontended requests out of 24,056 in the sustained run | S16 |
| Sustained workload | at least 1.6 lookups a cycle | 1.709 | S16 |
| SLVT share | at most 32% of instances | 16.3% after detailed placement | S16 |
| Static IR drop, 3 mW a macro | at most 2% per rail | 1.70% on VSS (worst at u_region.u_mirror1's pins) | S16 |
| Starting utilization | 52% | 51.8% (60.5% after routing and fill) | S16 |
| Placed instances | about 62,000 within 10% | 62,649 standard cells after detailed placement | S16 |
| Outline | core 191.376 by 153.36 um, die 195.696 by 157.68 um | as planned | S16 |
| Routing | M1 to M7, M8 and M9 power | no congested gcell and no router marker after global or detailed routing | S16 |
| DRC and LVS | no error class beyond a stock block's | pass (LVS traced metal to pins, as the kit has no deck) | S16 |
| Coverage | 90% of lines and branches | 99.8% and 99.4%, no exclusion | S16 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | S16 |
| Macro clock lead at FF | 37 to 60 ps ahead of the register mean | 45.3 to 51.5 ps, and at least 72.3 ps at SS | S16 |
| Withdrawn macro fakeram_256x128 | none anywhere | none in the netlists, DEFs and GDS | S16 |
| CI | 20 minutes | 15 minutes (914 s, 10 of 10 steps) on commit 4819e0a, beside run S15 | CI |

## Releases

| Release | Commit | State | Record |
|---|---|---|---|
| 1.3 | 7d61ec5 | signed off, the release for hand-off: record run S16, SIGNOFF PASS and every project script; the four repairs of park order, disabled hosts and the register handshake on the function of 1.2.1, laid out again from synthesis; no run with the release bars | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2.1 | bcd4a6f | signed off, superseded by 1.3: record run S12 and release run S13, SIGNOFF PASS on both levels; the function of 1.2 as an ECO patch in `eco/` on the frozen design of 1.1 | [runs/release-1.2.1.rst](runs/release-1.2.1.rst) |
| 1.2 | 553d768 | signed off, superseded by 1.2.1: release run S10 | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | 63bf347 | signed off, superseded: release run S8 | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | 9695a4c | superseded, not signed off (run S5 failed the mutation check) | [runs/release-1.0.rst](runs/release-1.0.rst) |

Take release 1.3 for integration. `make handoff` builds its views from a clean
checkout. What changes from 1.2.1 is in "Guwahati-SF integration notes"
([doc/integration.rst](doc/integration.rst)), section "Taking release 1.3 in
place of release 1.2.1".

## What is closed and what is open

Closed: the specification and its review, the protocol and reference models,
the RTL and testbench, the flow from synthesis to GDS, the four repairs with a
test of each that fails on release 1.2.1, the hand-off views of 1.3 with
their read-back (on run S16's build), and every target above.
signoff/pending is empty.

Open: no run with the release bars was made for 1.3. These weaknesses are listed with their causes in [tb/README.rst](tb/README.rst)
and the run records:
- Five mutants survive (11, 21, 28, 30 and 92 of the draw), each with the
  reason why no port-level test catches it.
- A register response rewritten under the acknowledge by a core reset cannot
  be seen in simulation, so the core reset sweeps pass on release 1.2.1 as
  well; a bench outside the repository showed the repair.
- The park order cases hit their races in a few sweep points each (stale
  replay at one delay), with windows set from release 1.2.1's timing. Each
  reports its reach and fails if it reaches none.
- No run has two consecutive entries of one park chain leave in one cycle,
  where a pointer would stay one hop behind for a cycle, and a request parked
  behind another sector's victim recall is covered by random traffic only.
- Random traffic has no disabled host, so disabled hosts are tested in
  directed steps only.
- Forced writes cannot be seen at the ports, and the region entry parity
  injection is tested with merges only.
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
