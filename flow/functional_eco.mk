# Functional ECO on the released layout

# Release that the ECO starts from
RELEASE_COMMIT := 63bf3476af64c379752e6653452bd984e3a6c367

# RTL change as a patch to apply to a copy of rtl/; left empty, the ECO takes
# rtl/ as it stands
ECO_RTL_PATCH ?=

# A build folder of the release commit to start its rebuild from; its content
# stamps then decide what the release's own make redoes
RELEASE_SEED ?=

# Most cells that a patch may add before the difference counts as restructured
# On the RTL of main the patch built endpoint by endpoint needs 2,740 cells,
# and with a limit of 3,000 its incremental route left 1,712 congested gcells
# and 15,295 router violations (run E2), so the limit stays at an ECO's size;
# with a proved cut point in each bank the patch has 135 cells (run E3).
ECO_CELL_LIMIT ?= 400

RELEASE := $(BUILD)/release
RELEASE_TREE := $(RELEASE)/tree
RELEASE_FLOW := $(RELEASE_TREE)/build/flow
RELEASE_SYNTH := $(RELEASE_TREE)/build/synth
RELEASE_OUTPUTS := $(RELEASE_FLOW)/6_final.odb $(RELEASE_FLOW)/6_final.def $(RELEASE_FLOW)/6_final.v \
  $(RELEASE_FLOW)/6_final.spef $(RELEASE_FLOW)/6_final.gds $(RELEASE_FLOW)/3_2_scan_stitch.v \
  $(RELEASE_FLOW)/reports/scan_chains.json $(RELEASE_SYNTH)/$(DESIGN).v

ECO_RTL := $(ECO)/rtl
ECO_GUIDE := $(ECO)/guide
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_PATCH := $(ECO)/eco.patch

.PHONY: eco-base eco-rtl eco-guide eco-synth eco-diff eco-layout eco-final eco-all eco-scan-shift eco-picture \
  eco-equivalence eco-equivalence-bad eco-frozen

# Release tree
# The commit's own tree is taken from git into the build folder, and its own
# make rebuilds the routed database with the flow of that commit.
$(RELEASE)/tree.inputs: FORCE
	@mkdir -p $(RELEASE)
	@tree=$$(git rev-parse --verify -q "$(RELEASE_COMMIT)^{tree}") || \
	  { echo "eco-base: commit $(RELEASE_COMMIT) is not in the history of this clone"; exit 1; }; \
	$(PYTHON) scripts/stage_inputs.py $@ --word "$$tree"

$(RELEASE)/tree.extracted: $(RELEASE)/tree.inputs
	rm -rf $(RELEASE_TREE) $(RELEASE)/tree.tar
	mkdir -p $(RELEASE_TREE)
	git archive --output=$(RELEASE)/tree.tar $(RELEASE_COMMIT)
	tar -xf $(RELEASE)/tree.tar -C $(RELEASE_TREE)
	rm $(RELEASE)/tree.tar
	$(if $(RELEASE_SEED),mkdir -p $(RELEASE_TREE)/build && cp -a $(addprefix $(RELEASE_SEED)/,views synth flow) $(RELEASE_TREE)/build/)
	touch $@

# Make of the release tree, with none of this make's settings
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u SYNTH_GUIDE \
  $(MAKE) --no-print-directory -C $(RELEASE_TREE) THREADS=$(THREADS) PYTHON=$(PYTHON)

eco-base: $(ECO)/base.inputs
$(ECO)/base.inputs: $(RELEASE)/tree.extracted FORCE
	@echo "eco-base: release $(RELEASE_COMMIT) in $(RELEASE_TREE), $(THREADS) threads"
	$(RELEASE_MAKE) $(RELEASE_OUTPUTS:$(RELEASE_TREE)/%=%)
	@$(PYTHON) scripts/stage_inputs.py $@ $(RELEASE_OUTPUTS)
$(RELEASE_OUTPUTS): $(ECO)/base.inputs ;

# Changed RTL
$(ECO)/rtl.inputs: FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ rtl/files.f $(RTL_FILES) $(ECO_RTL_PATCH) --word "patch $(ECO_RTL_PATCH)"

eco-rtl: $(ECO_RTL)/.applied
$(ECO_RTL)/.applied: $(ECO)/rtl.inputs
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -r rtl $(ECO_RTL)/
	$(if $(ECO_RTL_PATCH),patch -d $(ECO_RTL) -p1 --batch --no-backup-if-mismatch < $(ECO_RTL_PATCH))
	touch $@

# RTL files of a tree in the order of its file list
tree_rtl = $(addprefix $(1)/,$(shell sed -e 's/\/\/.*//' -e 's/#.*//' $(1)/rtl/files.f 2>/dev/null | grep -v '^[[:space:]]*[-+]'))

# Synthesis of the changed RTL
# The release's RTL is synthesized first with the same script, which must give
# the release's netlist again, and its choices guide the synthesis of the
# change, so that untouched logic keeps its cells.
ECO_GUIDE_VARS = SYNTH=$(ECO_GUIDE) RTL_FILES="$(call tree_rtl,$(RELEASE_TREE))" SYNTH_GUIDE=
ECO_SYNTH_VARS = SYNTH=$(ECO_SYNTH) RTL_FILES="$(call tree_rtl,$(ECO_RTL))" SYNTH_GUIDE=$(ECO_GUIDE)/choices.txt

eco-guide: $(ECO)/base.inputs
	$(MAKE) --no-print-directory $(ECO_GUIDE_VARS) $(ECO_GUIDE)/$(DESIGN).v
	@if cmp -s $(ECO_GUIDE)/$(DESIGN).v $(RELEASE_SYNTH)/$(DESIGN).v; then \
	  echo "eco-guide: the release's RTL gives the release's netlist again"; \
	else echo "eco-guide: the release's RTL gives another netlist than the release's; the guide can leave more changes"; fi

eco-synth: eco-guide $(ECO_RTL)/.applied
	$(MAKE) --no-print-directory $(ECO_SYNTH_VARS) $(ECO_SYNTH)/$(DESIGN).v

# Difference by query
$(ECO)/diff.inputs: FORCE | eco-base eco-synth
	@$(PYTHON) scripts/stage_inputs.py $@ $(RELEASE_SYNTH)/$(DESIGN).v $(ECO_SYNTH)/$(DESIGN).v $(RELEASE_FLOW)/6_final.v \
	  flow/eco_diff.py $(CELL_LEFS) $(MACRO_LEFS) --word "$(SLOW_LIBS)" --word "$(ECO_CELL_LIMIT)"

eco-diff: $(ECO_PATCH)
$(ECO_PATCH): $(ECO)/diff.inputs
	$(PYTHON) flow/eco_diff.py --old $(RELEASE_SYNTH)/$(DESIGN).v --new $(ECO_SYNTH)/$(DESIGN).v \
	  --layout $(RELEASE_FLOW)/6_final.v --top $(DESIGN) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --lib ,$(SLOW_LIBS)) \
	  --limit $(ECO_CELL_LIMIT) --patch $@ --json $(ECO)/eco_diff.json

# Patch of the released routed database
# The ECO folder then holds a routed database as the flow's own timing ECO
# stage leaves it, and the flow's final stage takes it from there.
ECO_STEP = FLOW_DIR=$(ECO_FLOW) ECO_RELEASE_DIR=$(RELEASE_FLOW) ECO_PATCH=$(ECO_PATCH) $(call layout_step,$(1),$(2))
INPUTS_eco_route := $(ECO_PATCH) $(RELEASE_FLOW)/6_final.odb $(RELEASE_FLOW)/6_final.spef flow/functional_eco.tcl \
  scripts/check_route.py $(LOAD)
INPUTS_eco_final := $(ECO_FLOW)/5_3_eco.odb flow/finish.tcl $(LOAD)
INPUTS_eco_gds := $(ECO_FLOW)/6_final.def flow/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)

$(ECO)/%.inputs: $$(INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(INPUTS_$*) --word "$(SLOW_LIBS)" --word "$(FAST_LIBS)" --word "$(DONT_USE)"

eco-layout: $(ECO_FLOW)/5_3_eco.odb
$(ECO_FLOW)/5_3_eco.odb: $(ECO)/eco_route.inputs
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	rm -f $@
	cp $(RELEASE_FLOW)/floorplan.json $(RELEASE_FLOW)/pin_order.csv $(ECO_FLOW)/
	$(call ECO_STEP,flow/functional_eco.tcl,$(ECO_FLOW)/logs/5_3_eco.log)
	$(PYTHON) scripts/check_log.py $(ECO_FLOW)/logs/5_3_eco.log
	$(PYTHON) flow/eco_chains.py --chains $(RELEASE_FLOW)/reports/scan_chains.json \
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

# Whole ECO from a clean checkout: release, synthesis, difference, layout
eco-all: eco-final

# Scan shift through every chain of the ECO netlist
eco-scan-shift: $(ECO_FLOW)/6_final.v
	SCAN_OUT=$(ECO)/scan tools/scan_shift.sh $(ECO_FLOW)/6_final.v

# Equivalence of the ECO netlist with the changed RTL
# The project's own equivalence steps run on the changed RTL, its synthesis and
# the ECO's final netlist. That step pairs the registers one to one, and the
# released registers that the change no longer has stay in the layout without
# a partner, so it reads a copy without them, their outputs tied low; the
# sign-off equiv check reads the ECO netlist itself.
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

# Frozen check of the ECO layout against the release
eco-frozen: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds
	signoff run -j $(THREADS) signoff/$(DESIGN).toml --only frozen --out $(BUILD)/signoff/frozen

# Picture of the ECO layout: released cells in grey, the patch's cells and the
# repair's buffers marked, each as a marker larger than the cell
ECO_PICTURE_TITLE ?=
eco-picture: $(ECO_FLOW)/6_final.def
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/eco_picture.py --release $(RELEASE_FLOW)/6_final.def --eco $(ECO_FLOW)/6_final.def \
	  --patch $(ECO_PATCH) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --title "$(ECO_PICTURE_TITLE)" \
	  --out $(ECO_FLOW)/6_final_eco.png
