# Guwahati-SF build

DESIGN := guwahati_sf
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON ?= python3

BUILD := build
VIEWS := $(BUILD)/views
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

# Configuration, final layout and RTL that sign-off, the hand-off views and
# the project's scripts take
CONFIG := signoff/$(DESIGN).toml
FINAL_FLOW := $(FLOW)
RTL_ROOT := .

SDC := constraints/$(DESIGN).sdc

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Memory macros of the release
MACROS := fakeram_256x64
WITHDRAWN := fakeram_256x128
MACRO_LEFS := $(MACROS:%=$(VIEWS)/lef/%.lef)
MACRO_LIBS := $(MACROS:%=$(VIEWS)/lib/%.lib)
SLOW_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)

# Cells kept out of synthesis and repair
# Flops without a scan twin, the scan flops themselves (swapped in after the
# floorplan), latches (instantiated only), the platform's
# weakest sizes, flops of other thresholds than LVT, and the full adder, whose
# sum output took 170 ps a stage on the first placed parity paths.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL FAx1*

# RTL in the order of its file list
RTL_FILES := $(shell sed -e 's/\/\/.*//' -e 's/#.*//' rtl/files.f 2>/dev/null | grep -v '^[[:space:]]*[-+]' )

SYNTH_RTL_FILES := $(RTL_FILES)

# Choices of an earlier synthesis for this one to follow, or empty
SYNTH_GUIDE ?=

export PYTHON MACROS DESIGN PLATFORM_DIR THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE SDC RTL_FILES SYNTH_RTL_FILES SYNTH_GUIDE
export FLOW_DIR := $(FLOW)

# Netlist that the layout flow takes
FLOW_NETLIST := $(BUILD)/synth/$(DESIGN).v
export SYNTH_NETLIST := $(FLOW_NETLIST)

# Implementation times the functional mode at the slow corner
export SIGNOFF_MODE := func
export SIGNOFF_ROLE := slow

.PHONY: all views synth floorplan pins pdn scan-swap global-place scan-stitch place flow \
  check-withdrawn check-withdrawn-bad check-log-bad count-cells count-cells-bad count-cells-estimate-bad check-floorplan check-floorplan-placed check-floorplan-bad check-floorplan-hops-bad check-floorplan-outline-bad \
  ci-flow ci-equivalence equivalence equivalence-rtl equivalence-layout ci-early ci-floorplan model bench bench-starts assert-gate signoff-design clean-flow timing-report FORCE

all: place

include tools/tools.mk

# Macro views
views: $(VIEWS)/.assembled

$(VIEWS)/.assembled: scripts/assemble_views.py
	$(PYTHON) scripts/assemble_views.py --kit $(PLATFORM_DIR) --out $(VIEWS) $(WITHDRAWN:%=--withdraw %)
	touch $@

$(MACRO_LEFS) $(MACRO_LIBS): $(VIEWS)/.assembled

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
.SECONDEXPANSION:
$(SYNTH)/synth.inputs: rtl/files.f $(RTL_FILES) $(CLOCK_GATE_MAP) tools/synth.tcl $(SDC) $(VIEWS)/.assembled $(SYNTH_GUIDE) FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ rtl/files.f $(SYNTH_RTL_FILES) tools/synth.tcl $(SDC) $(MACRO_LEFS) $(MACRO_LIBS) $(SYNTH_GUIDE) \
	  --word "$(SLOW_LIBS)" --word "$(DONT_USE)" --word "$(SYNTH_EFFORT)"

$(FLOW)/%.inputs: $$(INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(INPUTS_$*) --word "$(SLOW_LIBS)" --word "$(DONT_USE)"

LOAD := flow/settings.tcl flow/libraries.tcl $(SDC)
INPUTS_2_1_floorplan := $(FLOW_NETLIST) flow/2_1_floorplan.tcl flow/floorplan.py flow/layout_views.py $(LOAD) $(MACRO_LEFS)
INPUTS_2_2_pins := $(FLOW)/2_1_floorplan.odb flow/2_2_pins.tcl flow/pins.py $(LOAD)
INPUTS_2_3_pdn := $(FLOW)/2_2_pins.odb flow/2_3_pdn.tcl $(LOAD)
INPUTS_2_4_scan_swap := $(FLOW)/2_3_pdn.odb flow/2_4_scan_swap.tcl $(LOAD)
INPUTS_3_1_global_place := $(FLOW)/2_4_scan_swap.odb flow/3_1_global_place.tcl flow/unit_cells.py flow/layout_views.py $(LOAD)
INPUTS_3_2_scan_stitch := $(FLOW)/3_1_global_place.odb flow/3_2_scan_stitch.tcl $(LOAD)
INPUTS_3_3_detail_place := $(FLOW)/3_2_scan_stitch.odb flow/3_3_detail_place.tcl $(LOAD) $(PLACE_HOOK)

# Synthesis
synth: $(SYNTH)/$(DESIGN).v
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $<

# Floorplan
floorplan: $(FLOW)/2_1_floorplan.odb
$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.inputs
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --top $(DESIGN) --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --outline $(FLOW)/2_1_outline.tcl --macros $(FLOW)/2_1_macros.tcl --json $(FLOW)/floorplan.json
	$(call layout_step,flow/2_1_floorplan.tcl,$(FLOW)/logs/2_1_floorplan.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/2_1_floorplan.log

pins: $(FLOW)/2_2_pins.odb
$(FLOW)/2_2_pins.odb: $(FLOW)/2_2_pins.inputs
	$(PYTHON) flow/pins.py --netlist $(FLOW_NETLIST) --top $(DESIGN) --settings flow/settings.tcl \
	  --plan $(FLOW)/floorplan.json --tcl $(FLOW)/2_2_pins_plan.tcl --order $(FLOW)/pin_order.csv
	$(call layout_step,flow/2_2_pins.tcl,$(FLOW)/logs/2_2_pins.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/2_2_pins.log

pdn: $(FLOW)/2_3_pdn.odb
$(FLOW)/2_3_pdn.odb: $(FLOW)/2_3_pdn.inputs
	$(call layout_step,flow/2_3_pdn.tcl,$(FLOW)/logs/2_3_pdn.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/2_3_pdn.log

scan-swap: $(FLOW)/2_4_scan_swap.odb
$(FLOW)/2_4_scan_swap.odb: $(FLOW)/2_4_scan_swap.inputs
	$(call layout_step,flow/2_4_scan_swap.tcl,$(FLOW)/logs/2_4_scan_swap.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/2_4_scan_swap.log

# Placement
global-place: $(FLOW)/3_1_global_place.odb
$(FLOW)/3_1_global_place.odb: $(FLOW)/3_1_global_place.inputs
	$(PYTHON) flow/unit_cells.py --def $(FLOW)/2_4_scan_swap.def --unit u_recall --out $(FLOW)/3_1_recall_cells.txt
	$(call layout_step,flow/3_1_global_place.tcl,$(FLOW)/logs/3_1_global_place.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/3_1_global_place.log

scan-stitch: $(FLOW)/3_2_scan_stitch.odb
$(FLOW)/3_2_scan_stitch.odb: $(FLOW)/3_2_scan_stitch.inputs
	$(call layout_step,flow/3_2_scan_stitch.tcl,$(FLOW)/logs/3_2_scan_stitch.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/3_2_scan_stitch.log

place: $(FLOW)/3_3_detail_place.odb
$(FLOW)/3_3_detail_place.odb: $(FLOW)/3_3_detail_place.inputs
	$(call layout_step,flow/3_3_detail_place.tcl,$(FLOW)/logs/3_3_detail_place.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/3_3_detail_place.log
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $(FLOW)/3_3_detail_place.def $(FLOW)/3_3_detail_place.v
	$(PYTHON) scripts/count_cells.py $(FLOW)/3_3_detail_place.def --lef $(CELL_LEFS) $(CELL_ESTIMATE) --out $(FLOW)/reports/cell_count.json

flow: place

# Each stage writes its DEF and netlist beside its database
STAGES := 2_1_floorplan 2_2_pins 2_3_pdn 2_4_scan_swap 3_1_global_place 3_2_scan_stitch 3_3_detail_place
$(STAGES:%=$(FLOW)/%.def): $(FLOW)/%.def: $(FLOW)/%.odb ;
$(FLOW)/3_2_scan_stitch.v $(FLOW)/3_3_detail_place.v: $(FLOW)/%.v: $(FLOW)/%.odb ;

# Project checks
check-withdrawn: $(VIEWS)/.assembled
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $(wildcard $(SYNTH)/$(DESIGN).v $(FLOW)/*.v $(FLOW)/*.def $(FLOW)/*.gds)

check-withdrawn-bad:
	@for file in tests/cases/withdrawn/*; do \
	  if $(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $$file; then \
	    echo "check-withdrawn-bad: $$file passed, but holds $(WITHDRAWN)"; exit 1; \
	  else echo "check-withdrawn-bad: $$file failed as it must"; fi; \
	done

# A layout log whose constraints name a missing port and cell
check-log-bad:
	@if $(PYTHON) scripts/check_log.py tools/logs/unmatched_sdc.log; then \
	  echo "check-log-bad: constraints that match nothing passed"; exit 1; \
	else echo "check-log-bad: the unmatched constraints failed as they must"; fi

# Placed standard cells at the recall queue depth of 14, from the first routed
# layout (61,954 after detailed placement), with the tolerance of the plan
CELL_ESTIMATE := --estimate 62000 --tolerance 0.10

# Two of four cells in SLVT, which the count must refuse
count-cells-bad:
	@if $(PYTHON) scripts/count_cells.py tests/cases/count_cells/slvt_heavy.def; then \
	  echo "count-cells-bad: half the cells in SLVT passed"; exit 1; \
	else echo "count-cells-bad: the SLVT-heavy placement failed as it must"; fi

# The placement of run P4, before synthesis gated the clocks, 23% over the estimate
count-cells-estimate-bad:
	@if $(PYTHON) scripts/count_cells.py tests/cases/count_cells/p4_before_clock_gating.json $(CELL_ESTIMATE); then \
	  echo "count-cells-estimate-bad: 76,149 cells passed"; exit 1; \
	else echo "count-cells-estimate-bad: 76,149 cells failed as they must"; fi

count-cells: $(FLOW)/3_3_detail_place.odb
	$(PYTHON) scripts/count_cells.py $(FLOW)/3_3_detail_place.def --lef $(CELL_LEFS) $(CELL_ESTIMATE) --out $(FLOW)/reports/cell_count.json

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --plan $(FLOW)/floorplan.json --settings flow/settings.tcl \
  --chains $(FLOW)/reports/scan_chains.json --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

check-floorplan:
	$(CHECK_FLOORPLAN) --def $(FLOW)/3_2_scan_stitch.def

check-floorplan-placed:
	$(CHECK_FLOORPLAN) --def $(FLOW)/3_3_detail_place.def --legal

# Turn one lo macro to face west, which the check must refuse
check-floorplan-bad:
	sed -E 's/(u_bank1.u_ways_lo.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 N/' \
	  $(FLOW)/3_2_scan_stitch.def > $(FLOW)/bad_orientation.def
	@if $(CHECK_FLOORPLAN) --def $(FLOW)/bad_orientation.def; then \
	  echo "check-floorplan-bad: a west-facing lo macro passed"; exit 1; \
	else echo "check-floorplan-bad: the turned macro failed as it must"; fi

# Swap a flop of the northmost chain with one of the southmost, which the check must refuse
check-floorplan-hops-bad:
	$(PYTHON) -c 'import json, sys; plan = json.load(open(sys.argv[1])); core = [c for c in plan["chains"] if c["clock"] == "clk"]; \
	  north, south = core[0]["flops"], core[-1]["flops"]; middle = len(south) // 2; \
	  north[0], south[middle] = south[middle], north[0]; json.dump(plan, open(sys.argv[2], "w"))' \
	  $(FLOW)/reports/scan_chains.json $(FLOW)/bad_chains.json
	@if $(CHECK_FLOORPLAN) --def $(FLOW)/3_2_scan_stitch.def --chains $(FLOW)/bad_chains.json; then \
	  echo "check-floorplan-hops-bad: chains crossing the core passed"; exit 1; \
	else echo "check-floorplan-hops-bad: the chains crossing the core failed as they must"; fi

# A plan and a DEF with another die than the frozen outline, which the check must refuse
check-floorplan-outline-bad:
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 194940 156870 ) ;/' $(FLOW)/3_2_scan_stitch.def > $(FLOW)/bad_outline.def
	@for case in "tests/cases/floorplan/other_die.json $(FLOW)/3_2_scan_stitch.def" "$(FLOW)/floorplan.json $(FLOW)/bad_outline.def"; do \
	  set -- $$case; \
	  if $(CHECK_FLOORPLAN) --plan $$1 --def $$2 > $(FLOW)/bad_outline.out; then \
	    echo "check-floorplan-outline-bad: $$1 with $$2 passed"; exit 1; \
	  elif ! grep -q "FAIL .*outline" $(FLOW)/bad_outline.out; then \
	    echo "check-floorplan-outline-bad: $$1 with $$2 failed, but not on the outline"; exit 1; \
	  else grep "FAIL .*outline" $(FLOW)/bad_outline.out; \
	    echo "check-floorplan-outline-bad: $$1 with $$2 failed as it must"; fi; \
	done

# Continuous integration
ci-flow: $(FLOW)/3_2_scan_stitch.odb check-withdrawn

ci-equivalence: equivalence

ci-early: $(FLOW)/3_2_scan_stitch.def
	signoff run -j $(THREADS) $(CONFIG) --early $(FLOW)/3_2_scan_stitch.def --out $(BUILD)/signoff-early

ci-floorplan: $(FLOW)/3_2_scan_stitch.odb check-floorplan

model:
	model/murphi/run.sh

bench:
	scripts/run_bench.sh

# Every bench run with assertions on, from zero and random start values
bench-starts:
	scripts/bench_starts.sh

# The RTL assertions stay quiet before the first reset and catch a broken credit count after it
assert-gate:
	scripts/assert_gate.sh

signoff-design:
	signoff run -j $(THREADS) $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-function

clean-flow:
	rm -rf $(FLOW) $(SYNTH)

# Timing of any saved stage, such as REPORT_STAGE=3_1_global_place
REPORT_STAGE ?= 3_3_detail_place
timing-report:
	REPORT_DB=$(FLOW)/$(REPORT_STAGE).odb $(call layout_step,flow/report_timing.tcl,$(FLOW)/logs/report_$(REPORT_STAGE).log)
	$(PYTHON) scripts/path_summary.py --worst $(FLOW)/reports/$(REPORT_STAGE)_worst.rpt --ends $(FLOW)/reports/$(REPORT_STAGE)_ends.rpt \
	  | tee $(FLOW)/reports/$(REPORT_STAGE)_summary.txt

# Back end, from the clock tree to the hand-off views
include flow/backend.mk

# Four-state reset check and scan shift
xcheck:
	XCHECK_ROOT=$(RTL_ROOT) XCHECK_OUT=$(BUILD)/xcheck tools/xcheck.sh

xcheck-bad:
	@mkdir -p $(BUILD)/xcheck
	@for fault in short-reset unreset-ready; do \
	  if XCHECK_FAULT=$$fault tools/xcheck.sh > $(BUILD)/xcheck/$$fault.out 2>&1; then \
	    echo "xcheck-bad: $$fault passed"; exit 1; \
	  else echo "xcheck-bad: $$fault failed as it must"; fi; done

SCAN_NETLIST ?= $(FINAL_FLOW)/6_final.v
SCAN_OUT := $(BUILD)/scan
scan-shift: $(SCAN_NETLIST)
	SCAN_OUT=$(SCAN_OUT) tools/scan_shift.sh $(SCAN_NETLIST)

scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)
	@for fault in cut-si cut-se; do \
	  if SCAN_OUT=$(SCAN_OUT) SCAN_FAULT=$$fault tools/scan_shift.sh $(SCAN_NETLIST) > $(SCAN_OUT)/$$fault.out 2>&1; then \
	    echo "scan-shift-bad: $$fault passed"; exit 1; \
	  else echo "scan-shift-bad: $$fault failed as it must"; fi; done

# Latency histogram of the sustained run
SIGNOFF_SCRIPTS += latency-histogram
latency-histogram:
	$(PYTHON) scripts/latency_histogram.py --log "$(SIGNOFF_OUT)/bench/run.test=workload.log" \
	  --out $(SIGNOFF_OUT)/latency_histogram.csv --rst $(SIGNOFF_OUT)/latency_histogram.rst

# An uncontended request over the bound and too few uncontended requests, which the script must refuse
LATENCY_BAD = over_bound:above few_uncontended:fewer
latency-histogram-bad:
	@mkdir -p $(BUILD)
	@for case in $(LATENCY_BAD); do \
	  name=$${case%%:*}; reason=$${case##*:}; \
	  if $(PYTHON) scripts/latency_histogram.py --log tests/cases/latency/workload_$$name.log \
	      --out $(BUILD)/latency_bad.csv > $(BUILD)/latency_bad.out 2>&1; then \
	    echo "latency-histogram-bad: $$name passed"; exit 1; \
	  elif ! grep -q "FAIL: .* $$reason " $(BUILD)/latency_bad.out; then \
	    cat $(BUILD)/latency_bad.out; echo "latency-histogram-bad: $$name failed for another reason"; exit 1; \
	  else echo "latency-histogram-bad: $$name failed as it must"; fi; done

# Own scripts beside the sign-off run
SIGNOFF_SCRIPTS += xcheck scan-shift

# Whole sign-off, from a clean checkout to GDS
# The scripts added here join the list that the back-end include started.
signoff-scripts: $(SIGNOFF_SCRIPTS)
signoff:
	$(MAKE) --no-print-directory signoff-full

# Tables of the documents
# They are read from the final layout and the sign-off run as they stand, and
# each names the run given here.
# The unit count pairs the final layout with the synthesis, whose names its
# cells carry.
DOC_RUN ?= S16, release 1.3, commit 180471d
TABLES := doc/tables

doc-tables:
	@mkdir -p $(BUILD)/doc
	$(PYTHON) scripts/pin_order.py --def $(FINAL_FLOW)/6_final.def --plan $(FINAL_FLOW)/pin_order.csv --out $(BUILD)/doc/pins.csv \
	  --rst $(TABLES)/pin_order.rst --run "$(DOC_RUN)"
	$(PYTHON) scripts/macro_ir.py --ir $(SIGNOFF_OUT)/ir --def $(FINAL_FLOW)/6_final.def $(addprefix --macro ,$(MACROS)) \
	  --out $(BUILD)/doc/macro_ir.csv --rst $(TABLES)/macro_ir.rst --run "$(DOC_RUN)"
	$(PYTHON) scripts/power_tables.py --report $(SIGNOFF_OUT)/report.json --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --config $(CONFIG) --run "$(DOC_RUN)" --power $(TABLES)/power.rst --bumps $(TABLES)/supply_bumps.rst \
	  --drop $(TABLES)/rail_drop.rst
	$(PYTHON) scripts/timing_table.py --report $(SIGNOFF_OUT)/report.json --run "$(DOC_RUN)" --out $(TABLES)/timing.rst
	$(PYTHON) scripts/unit_cells.py --synth $(SYNTH)/$(DESIGN).v --final $(FINAL_FLOW)/6_final.v \
	  --run "$(DOC_RUN)" --out $(TABLES)/unit_cells.rst
	$(PYTHON) scripts/latency_histogram.py --log "$(SIGNOFF_OUT)/bench/run.test=workload.log" --fold 16 \
	  --run "$(DOC_RUN)" --rst $(TABLES)/latency_histogram.rst

# A register that names no unit of the slice, which the count must refuse
unit-cells-bad:
	@mkdir -p $(BUILD)/doc
	@if $(PYTHON) scripts/unit_cells.py --synth tests/cases/unit_cells/stray_register.v \
	  --final tests/cases/unit_cells/stray_register.v --run "bad input" --out $(BUILD)/doc/bad_unit_cells.rst; then \
	  echo "unit-cells-bad: a register outside every unit passed"; exit 1; \
	else echo "unit-cells-bad: the register outside every unit failed as it must"; fi
	@if $(PYTHON) scripts/unit_cells.py --synth tests/cases/unit_cells/patched.v --final tests/cases/unit_cells/patched.v \
	  --patch tests/cases/unit_cells/missing_cell.patch --run "bad input" --out $(BUILD)/doc/bad_unit_cells.rst \
	  > $(BUILD)/doc/bad_unit_cells.out 2>&1; then \
	  echo "unit-cells-bad: a patch cell missing from the final netlist passed"; exit 1; \
	elif ! grep -q "patch cell eco_000002_ is not in the final netlist" $(BUILD)/doc/bad_unit_cells.out; then \
	  cat $(BUILD)/doc/bad_unit_cells.out; echo "unit-cells-bad: the patch case failed for another reason"; exit 1; \
	else echo "unit-cells-bad: the patch cell missing from the final netlist failed as it must"; fi

# A power total that its parts miss, a report without one rail's drop and a
# report without the fast corner's slack, which the table scripts must refuse
# for that reason and no other
DOC_BAD_POWER = $(PYTHON) scripts/power_tables.py --instances tests/cases/doc_tables/macro_instances.tsv \
  --config signoff/$(DESIGN).toml --run "bad input" --power $(BUILD)/doc/bad_power.rst \
  --bumps $(BUILD)/doc/bad_bumps.rst --drop $(BUILD)/doc/bad_drop.rst

doc-tables-bad:
	@mkdir -p $(BUILD)/doc
	@for case in "report_wrong_total:the groups give" "report_without_vss_drop:gives no drop for VSS"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(DOC_BAD_POWER) --report tests/cases/doc_tables/$$name.json > $(BUILD)/doc/bad_power.out 2>&1; then \
	    echo "doc-tables-bad: $$name passed"; exit 1; \
	  elif ! grep -q "$$reason" $(BUILD)/doc/bad_power.out; then \
	    cat $(BUILD)/doc/bad_power.out; echo "doc-tables-bad: $$name failed for another reason"; exit 1; \
	  else echo "doc-tables-bad: $$name failed as it must"; fi; done
	@if $(PYTHON) scripts/timing_table.py --report tests/cases/doc_tables/report_without_fast_slack.json \
	  --run "bad input" --out $(BUILD)/doc/bad_timing.rst > $(BUILD)/doc/bad_timing.out 2>&1; then \
	  echo "doc-tables-bad: a report without the fast corner's slack passed"; exit 1; \
	elif ! grep -q "lacks setup_slack_func_FF_ns" $(BUILD)/doc/bad_timing.out; then \
	  cat $(BUILD)/doc/bad_timing.out; echo "doc-tables-bad: the timing report failed for another reason"; exit 1; \
	else echo "doc-tables-bad: the report without the fast corner's slack failed as it must"; fi

# Final GDS against an earlier build of it, dates aside
# GDS_REFERENCE names the other file, such as the GDS of a release run.
GDS_REFERENCE ?=
gds-equal: $(FLOW)/6_final.gds
	$(PYTHON) scripts/gds_equal.py $(FLOW)/6_final.gds $(GDS_REFERENCE)

# One byte of a shape changed, which the comparison must refuse
gds-equal-bad: $(FLOW)/6_final.gds
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(FLOW)/6_final.gds $(FLOW)/bad_byte.gds
	@if $(PYTHON) scripts/gds_equal.py $(FLOW)/6_final.gds $(FLOW)/bad_byte.gds; then \
	  echo "gds-equal-bad: a changed byte passed"; exit 1; \
	else echo "gds-equal-bad: the changed byte failed as it must"; fi

# Test command of the README
ci:
	scripts/ci.sh

.PHONY: doc-tables doc-tables-bad unit-cells-bad xcheck xcheck-bad scan-shift scan-shift-bad latency-histogram latency-histogram-bad signoff gds-equal gds-equal-bad ci
