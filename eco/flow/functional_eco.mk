# Functional ECO on the frozen design's routed database

# Change as patches to copies of rtl/ and tb/
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCH := eco/bench.patch

# Most cells that a patch may add before the difference counts as restructured
# On the RTL of the change the patch built endpoint by endpoint needs 2,740
# cells, and with a limit of 3,000 its incremental route left 1,712 congested
# gcells and 15,295 router violations (run E2), so the limit stays at an ECO's
# size; with a proved cut point in each bank the patch has 135 cells (run E3).
ECO_CELL_LIMIT ?= 400

# Frozen design that the ECO starts from
# The paths are fixed, because the ECO's synthesis and equivalence run make
# again with SYNTH and RTL_FILES naming the patched design.
FROZEN_FLOW := $(BUILD)/flow
FROZEN_SYNTH := $(BUILD)/synth
FROZEN_RTL_FILES := $(shell sed -e 's/\/\/.*//' -e 's/#.*//' rtl/files.f 2>/dev/null | grep -v '^[[:space:]]*[-+]')
FROZEN_OUTPUTS := $(FROZEN_FLOW)/6_final.odb $(FROZEN_FLOW)/6_final.def $(FROZEN_FLOW)/6_final.v \
  $(FROZEN_FLOW)/6_final.spef $(FROZEN_FLOW)/reports/scan_chains.json $(FROZEN_SYNTH)/$(DESIGN).v

ECO_SOURCES := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_PATCH := $(ECO)/eco.patch
ECO_DESIGN := $(ECO)/design.json
TB_FILES := $(shell sed -e 's/\/\/.*//' -e 's/#.*//' tb/files.f 2>/dev/null | grep -v '^[[:space:]]*[-+]')

.PHONY: eco-sources eco-synth eco-diff eco-layout eco-final eco-all eco-picture \
  eco-equivalence eco-equivalence-bad eco-frozen eco-function compare-endpoints compare-endpoints-bad

# Patched copies of the sources
# Both patches go onto copies of rtl/ and tb/ under the build folder, and the
# ECO's own design file names those copies.
$(ECO)/sources.inputs: FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ rtl/files.f $(FROZEN_RTL_FILES) tb/files.f $(TB_FILES) design.json \
	  $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) flow/eco_design.py

eco-sources: $(ECO_SOURCES)/.applied
$(ECO_SOURCES)/.applied: $(ECO)/sources.inputs
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SOURCES) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	$(PYTHON) flow/eco_design.py --design design.json --sources $(ECO_SOURCES) --out $(ECO_DESIGN)
	touch $@
$(ECO_DESIGN): $(ECO_SOURCES)/.applied

# RTL files of the patched copy in the order of its file list
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(shell sed -e 's/\/\/.*//' -e 's/#.*//' $(ECO_SOURCES)/rtl/files.f 2>/dev/null | grep -v '^[[:space:]]*[-+]'))

# Synthesis of the changed RTL
# The frozen synthesis's choices guide it, so that logic that the change leaves
# alone comes out in the same cells.
ECO_SYNTH_VARS = SYNTH=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_GUIDE=$(FROZEN_SYNTH)/choices.txt

eco-synth: $(ECO_SOURCES)/.applied $(FROZEN_SYNTH)/$(DESIGN).v
	$(MAKE) --no-print-directory $(ECO_SYNTH_VARS) $(ECO_SYNTH)/$(DESIGN).v

$(FROZEN_SYNTH)/choices.txt: $(FROZEN_SYNTH)/$(DESIGN).v

# Difference by query
$(ECO)/diff.inputs: FORCE | eco-synth $(FROZEN_OUTPUTS)
	@$(PYTHON) scripts/stage_inputs.py $@ $(FROZEN_SYNTH)/$(DESIGN).v $(ECO_SYNTH)/$(DESIGN).v $(FROZEN_FLOW)/6_final.v \
	  flow/eco_diff.py $(CELL_LEFS) $(MACRO_LEFS) --word "$(SLOW_LIBS)" --word "$(ECO_CELL_LIMIT)"

eco-diff: $(ECO_PATCH)
$(ECO_PATCH): $(ECO)/diff.inputs
	$(PYTHON) flow/eco_diff.py --old $(FROZEN_SYNTH)/$(DESIGN).v --new $(ECO_SYNTH)/$(DESIGN).v \
	  --layout $(FROZEN_FLOW)/6_final.v --top $(DESIGN) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --lib ,$(SLOW_LIBS)) \
	  --limit $(ECO_CELL_LIMIT) --patch $@ --json $(ECO)/eco_diff.json

# Patch of the frozen routed database
# The ECO folder then holds a routed database as the flow's own timing ECO
# stage leaves it, and the flow's final stage takes it from there.
ECO_STEP = FLOW_DIR=$(ECO_FLOW) ECO_RELEASE_DIR=$(FROZEN_FLOW) ECO_PATCH=$(ECO_PATCH) $(call layout_step,$(1),$(2))
INPUTS_eco_route := $(ECO_PATCH) $(FROZEN_FLOW)/6_final.odb $(FROZEN_FLOW)/6_final.spef flow/functional_eco.tcl \
  scripts/check_route.py $(LOAD)
INPUTS_eco_final := $(ECO_FLOW)/5_3_eco.odb flow/finish.tcl $(LOAD)
INPUTS_eco_gds := $(ECO_FLOW)/6_final.def flow/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)

$(ECO)/%.inputs: $$(INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(INPUTS_$*) --word "$(SLOW_LIBS)" --word "$(FAST_LIBS)" --word "$(DONT_USE)"

eco-layout: $(ECO_FLOW)/5_3_eco.odb
$(ECO_FLOW)/5_3_eco.odb: $(ECO)/eco_route.inputs
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	rm -f $@
	cp $(FROZEN_FLOW)/floorplan.json $(FROZEN_FLOW)/pin_order.csv $(ECO_FLOW)/
	$(call ECO_STEP,flow/functional_eco.tcl,$(ECO_FLOW)/logs/5_3_eco.log)
	$(PYTHON) scripts/check_log.py $(ECO_FLOW)/logs/5_3_eco.log
	$(PYTHON) flow/eco_chains.py --chains $(FROZEN_FLOW)/reports/scan_chains.json \
	  --splices $(ECO_FLOW)/reports/5_2_eco_scan.tsv --out $(ECO_FLOW)/reports/scan_chains.json
$(ECO_FLOW)/5_3_eco.def $(ECO_FLOW)/5_3_eco.spef: $(ECO_FLOW)/5_3_eco.odb

# Fill, final checks, final database and GDS
eco-final: $(ECO_FLOW)/6_final.gds
$(ECO_FLOW)/6_final.odb: $(ECO)/eco_final.inputs
	$(call ECO_STEP,flow/finish.tcl,$(ECO_FLOW)/logs/6_final.log)
	$(PYTHON) scripts/check_log.py $(ECO_FLOW)/logs/6_final.log
$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.gds: $(ECO)/eco_gds.inputs
	$(PYTHON) flow/gds.py --def $(ECO_FLOW)/6_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(addprefix --black-box ,$(MACROS)) $(addprefix --refuse ,$(WITHDRAWN)) --out $@
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $@

# Whole ECO from a clean checkout: frozen design, sources, synthesis, difference, layout
eco-all: eco-final

# Equivalence of the ECO netlist with the changed RTL
# The project's own equivalence steps run on the changed RTL, its synthesis and
# the ECO's final netlist. That step pairs the registers one to one, and the
# frozen design's registers that the change no longer has stay in the layout
# without a partner, so it reads a copy without them, their outputs tied low;
# the sign-off equiv check reads the ECO netlist itself.
ECO_PAIRED := $(ECO)/paired/6_final.v
ECO_EQUIV_VARS = $(ECO_SYNTH_VARS) EQUIV_NETLIST=$(ECO_PAIRED) EQUIV_DIR=$(abspath $(ECO))/equivalence

$(ECO_PAIRED): $(ECO_FLOW)/6_final.v $(ECO_PATCH) flow/eco_left_registers.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/eco_left_registers.py --patch $(ECO_PATCH) --netlist $(ECO_FLOW)/6_final.v --out $@

eco-equivalence: $(ECO_PAIRED) eco-synth
	$(MAKE) --no-print-directory $(ECO_EQUIV_VARS) equivalence

# An added register with its data pin left open, and with it tied to its own
# output, which the proof must refuse
ECO_BAD := open: own:--own-output

eco-equivalence-bad: $(ECO_PAIRED) eco-synth
	@mkdir -p $(ECO)/bad
	@for case in $(ECO_BAD); do \
	  name=$${case%%:*}; option=$${case#*:}; \
	  $(PYTHON) flow/eco_open_pin.py --patch $(ECO_PATCH) --netlist $(ECO_PAIRED) $$option \
	    --out $(ECO)/bad/$$name.v || exit 1; \
	  if $(MAKE) --no-print-directory $(ECO_SYNTH_VARS) EQUIV_NETLIST=$(ECO)/bad/$$name.v \
	      EQUIV_DIR=$(abspath $(ECO))/equivalence-bad-$$name equivalence-layout > $(ECO)/bad/$$name.out 2>&1; then \
	    tail -5 $(ECO)/bad/$$name.out; echo "eco-equivalence-bad: $$name passed"; exit 1; \
	  else grep -h "^equivalence: " $(ECO)/bad/$$name.out; \
	    echo "eco-equivalence-bad: $$name failed as it must"; fi; done

# Frozen check of the ECO layout against the frozen design
eco-frozen: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds
	signoff run -j $(THREADS) $(CONFIG_eco) --only frozen --out $(BUILD)/signoff/eco-frozen

# Function checks of the ECO's sources: lock, design, bench, mutants, coverage
eco-function: $(ECO_SOURCES)/.applied
	signoff run -j $(THREADS) $(CONFIG_eco) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco-function

# Endpoint slacks of the frozen design and the ECO, each timed on its own
# sign-off parasitics, with the endpoints grouped by how the patch reaches them
COMPARE_OUT := $(ECO)/compare
COMPARE_LAYOUTS = --frozen $(FROZEN_FLOW)/6_final.def $(addprefix $(BUILD)/signoff/frozen/parasitics/,SS.spef FF.spef) \
  --eco $(ECO_FLOW)/6_final.def $(addprefix $(BUILD)/signoff/eco/parasitics/,SS.spef FF.spef)

compare-endpoints:
	$(PYTHON) scripts/compare_endpoints.py $(COMPARE_LAYOUTS) --reach $(ECO_FLOW)/reports/5_2_eco_reach.tsv --out $(COMPARE_OUT)

# A reach table that names an endpoint's path as neither data nor clock,
# which the script must refuse
compare-endpoints-bad:
	@mkdir -p $(COMPARE_OUT)
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$2 = "elsewhere" } { print }' $(ECO_FLOW)/reports/5_2_eco_reach.tsv \
	  > $(COMPARE_OUT)/bad_reach.tsv
	@if $(PYTHON) scripts/compare_endpoints.py $(COMPARE_LAYOUTS) --reach $(COMPARE_OUT)/bad_reach.tsv \
	  --out $(COMPARE_OUT)/bad > $(COMPARE_OUT)/bad.out 2>&1; then \
	  echo "compare-endpoints-bad: the bad reach table passed"; exit 1; \
	elif ! grep -q "cannot read" $(COMPARE_OUT)/bad.out; then \
	  cat $(COMPARE_OUT)/bad.out; echo "compare-endpoints-bad: it failed for another reason"; exit 1; \
	else echo "compare-endpoints-bad: the bad reach table failed as it must"; fi

# Picture of the ECO layout: frozen cells in grey, the patch's cells and the
# repair's buffers marked, each as a marker larger than the cell
ECO_PICTURE_TITLE ?=
eco-picture: $(ECO_FLOW)/6_final.def
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/eco_picture.py --release $(FROZEN_FLOW)/6_final.def --eco $(ECO_FLOW)/6_final.def \
	  --patch $(ECO_PATCH) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --title "$(ECO_PICTURE_TITLE)" \
	  --out $(ECO_FLOW)/6_final_eco.png
