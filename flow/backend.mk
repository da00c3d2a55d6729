# Back-end stages

include tools/backend.mk

REPORTS := $(FLOW)/reports
FINAL_REPORTS := $(FINAL_FLOW)/reports
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --layout "$(LAYOUT_RUN)"

.PHONY: routed-picture cts global-route route-gate-bad route eco signoff-slack worst-paths worst-paths-bad drc-windows finish gds handoff picture signoff-full signoff-scripts \
  clock-report clock-report-bad pin-order pin-order-bad macro-ir macro-ir-bad

# Stage inputs, stamped by content
INPUTS_4_cts := $(FLOW)/3_3_detail_place.odb flow/cts.tcl $(LOAD)
INPUTS_5_1_global_route := $(FLOW)/4_cts.odb flow/global_route.tcl scripts/check_route.py $(LOAD)
INPUTS_5_route := $(FLOW)/5_1_global_route.odb flow/route.tcl scripts/check_route.py $(LOAD)
INPUTS_5_3_eco := $(FLOW)/5_2_route.odb $(FLOW)/5_2_route.spef flow/eco.tcl scripts/check_route.py $(LOAD)
INPUTS_6_final := $(FLOW)/5_3_eco.odb flow/finish.tcl $(LOAD)
INPUTS_6_gds := $(FLOW)/6_final.def flow/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
.SECONDARY: $(FINAL_FLOW)/handoff_SS.inputs $(FINAL_FLOW)/handoff_FF.inputs

# Clock trees
cts: $(FLOW)/4_cts.odb
$(FLOW)/4_cts.odb: $(FLOW)/4_cts.inputs
	@mkdir -p $(FLOW)/logs $(REPORTS)
	$(call layout_step,flow/cts.tcl,$(FLOW)/logs/4_cts.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/4_cts.log

# Global routing, which stops on any congested gcell
global-route: $(FLOW)/5_1_global_route.odb
$(FLOW)/5_1_global_route.odb: $(FLOW)/5_1_global_route.inputs
	$(call layout_step,flow/global_route.tcl,$(FLOW)/logs/5_1_global_route.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/5_1_global_route.log

# Detailed routing, which stops on any router marker
route: $(FLOW)/5_2_route.odb
$(FLOW)/5_2_route.odb: $(FLOW)/5_route.inputs
	$(call layout_step,flow/route.tcl,$(FLOW)/logs/5_route.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/5_route.log
$(FLOW)/5_2_route.spef: $(FLOW)/5_2_route.odb

# A congested gcell, a router marker and a garbled line, which the gate must refuse
route-gate-bad:
	@for case in "--congestion tests/cases/route/congested_hub.rpt" "--drc tests/cases/route/drc_short.rpt" \
	  "--drc tests/cases/route/garbled.rpt" "--congestion $(FLOW)/reports/no_such_report.rpt"; do \
	  if $(PYTHON) scripts/check_route.py $$case; then \
	    echo "route-gate-bad: $$case passed"; exit 1; \
	  else echo "route-gate-bad: $$case failed as it must"; fi; done

# ECO on the routed database
eco: $(FLOW)/5_3_eco.odb
$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.inputs
	$(call layout_step,flow/eco.tcl,$(FLOW)/logs/5_3_eco.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/5_3_eco.log

# Fill, final checks and the final database
finish: $(FLOW)/6_final.odb
$(FLOW)/6_final.odb: $(FLOW)/6_final.inputs
	$(call layout_step,flow/finish.tcl,$(FLOW)/logs/6_final.log)
	$(PYTHON) scripts/check_log.py $(FLOW)/logs/6_final.log
$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef: $(FLOW)/6_final.odb

# GDS merge
gds: $(FLOW)/6_final.gds
$(FLOW)/6_final.gds: $(FLOW)/6_gds.inputs
	$(PYTHON) flow/gds.py --def $(FLOW)/6_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(addprefix --black-box ,$(MACROS)) $(addprefix --refuse ,$(WITHDRAWN)) --out $@
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $(FLOW)/6_final.def $(FLOW)/6_final.v $@

# Layout pictures
# The picture shows macros and cells by unit, the routed view every signal layer.
PICTURE_TITLE ?=
picture: $(FINAL_FLOW)/6_final_units.png
$(FINAL_FLOW)/units_picture.inputs: $(FINAL_FLOW)/6_final.def FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(FINAL_FLOW)/6_final.def flow/unit_picture.py flow/layout_views.py $(CELL_LEFS) $(MACRO_LEFS)
$(FINAL_FLOW)/6_final_units.png: $(FINAL_FLOW)/units_picture.inputs
	$(PYTHON) flow/unit_picture.py --def $(FINAL_FLOW)/6_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --title "$(PICTURE_TITLE)" --out $@

routed-picture: $(FINAL_FLOW)/6_final.png
$(FINAL_FLOW)/routed_picture.inputs: $(FINAL_FLOW)/6_final.gds FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(FINAL_FLOW)/6_final.gds flow/picture.py
$(FINAL_FLOW)/6_final.png: $(FINAL_FLOW)/routed_picture.inputs
	$(PYTHON) flow/picture.py --gds $(FINAL_FLOW)/6_final.gds --out $@

# Hand-off views
# Each corner's timing model comes from a session of its own, on the
# parasitics that sign-off timed, and the constraints lose their port drivers
# first. The constraints and parasitics are the sign-off run's own.
# KEEP_FINAL=1 takes the final database and the sign-off run as they stand and
# rebuilds none of the flow.
VIEW_CORNERS := SS FF
SIGNOFF_CORNERS := SS FF TT
SIGNOFF_MODES := func shift
FINAL_FILES := $(FINAL_FLOW)/6_final.odb $(FINAL_FLOW)/6_final.def $(FINAL_FLOW)/6_final.v $(FINAL_FLOW)/6_final.gds
FINAL_DEPS := $(if $(filter 1,$(KEEP_FINAL)),,$(FINAL_FILES))
role_SS := slow
role_FF := fast

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
  $(VIEW_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(SIGNOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef) \
  $(foreach mode,$(SIGNOFF_MODES),$(SIGNOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_$(mode)_%.sdc)) \
  $(HANDOFF)/$(DESIGN)_pins.csv

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

$(FINAL_FLOW)/views.sdc: $(SDC)
	@mkdir -p $(FINAL_FLOW)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC) > $@

$(FINAL_FLOW)/handoff_%.inputs: $(FINAL_DEPS) FORCE
	@$(PYTHON) scripts/stage_inputs.py $@ $(FINAL_FLOW)/6_final.odb $(SIGNOFF_OUT)/parasitics/$*.spef flow/views.tcl \
	  flow/settings.tcl $(SDC) --word "$(if $(filter SS,$*),$(SLOW_LIBS),$(FAST_LIBS))"

$(HANDOFF)/$(DESIGN)_%.lib: $(FINAL_FLOW)/handoff_%.inputs $(FINAL_FLOW)/views.sdc
	@mkdir -p $(HANDOFF) $(FINAL_FLOW)/logs
	VIEW_CORNER=$* SIGNOFF_ROLE=$(role_$*) VIEW_DB=$(FINAL_FLOW)/6_final.odb VIEW_SDC=$(FINAL_FLOW)/views.sdc VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef \
	  HANDOFF_DIR=$(HANDOFF) $(call layout_step,flow/views.tcl,$(FINAL_FLOW)/logs/handoff_$*.log)
	$(PYTHON) scripts/check_log.py $(FINAL_FLOW)/logs/handoff_$*.log
	$(if $(filter SS,$*),$(PYTHON) scripts/abstract_supply.py $(HANDOFF)/$(DESIGN).lef --layer M9)

# The slow session also writes the abstract and the netlists
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v: $(HANDOFF)/$(DESIGN)_SS.lib

$(HANDOFF)/$(DESIGN).gds: $(FINAL_DEPS)
	@mkdir -p $(HANDOFF)
	cp $(FINAL_FLOW)/6_final.gds $@

$(HANDOFF)/$(DESIGN)_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_func_%.sdc: $(SIGNOFF_OUT)/timing/func/%/effective.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_shift_%.sdc: $(SIGNOFF_OUT)/timing/shift/%/effective.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_pins.csv: $(FINAL_DEPS) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(FINAL_FLOW)/6_final.def --plan $(FINAL_FLOW)/pin_order.csv --out $@

include flow/handoff_checks.mk

# Full sign-off and the project's own scripts
# The scripts run even when the sign-off run fails, so that every figure of
# the layout is there to read.
SIGNOFF_SCRIPTS += clock-report pin-order macro-ir

signoff-full: $(FINAL_FLOW)/6_final.def $(FINAL_FLOW)/6_final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT)); status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	echo "signoff-full: exit $$status"; exit $$status

signoff-scripts: $(SIGNOFF_SCRIPTS)

# Slack run between layouts and its worst paths
SLACK_OUT := $(BUILD)/signoff-slack
signoff-slack: $(FINAL_FLOW)/6_final.def $(FINAL_FLOW)/6_final.gds
	signoff run -j 6 $(CONFIG) --only slack,electrical --out $(SLACK_OUT)

# Five worst setup paths at SS and hold paths at FF, as a table for a run record
WORST_RUN ?= $(SLACK_OUT)
worst-paths:
	$(PYTHON) scripts/worst_paths.py --run $(WORST_RUN) --out $(FINAL_REPORTS)/worst_paths_$(notdir $(WORST_RUN)).rst

# Windows that the DRC deck of a sign-off run ran on, and its markers by rule
drc-windows:
	$(PYTHON) scripts/drc_windows.py --drc $(WORST_RUN)/drc \
	  --width $$(sed -n 's/^set die_width //p' flow/settings.tcl) --height $$(sed -n 's/^set die_height //p' flow/settings.tcl)

# A path cut off before its slack and a run without its hold report, which the script must refuse
worst-paths-bad:
	@for case in truncated no_hold; do \
	  if $(PYTHON) scripts/worst_paths.py --run tests/cases/worst_paths/$$case --count 1 --out $(BUILD)/worst_paths_bad.rst; then \
	    echo "worst-paths-bad: $$case passed"; exit 1; \
	  else echo "worst-paths-bad: $$case failed as it must"; fi; done

# Clock insertion and skew by group
clock-report:
	$(CLOCK_REPORT) --odb $(FINAL_FLOW)/6_final.odb --extracted --out $(FINAL_REPORTS)/6_final_clock.json

# A placed database has no tree, so no macro leads the registers, and the
# final one must fail a window that ends under its lead
clock-report-bad:
	@if $(CLOCK_REPORT) --odb $(FLOW)/3_3_detail_place.odb --out $(REPORTS)/clock_bad.json; then \
	  echo "clock-report-bad: a database without a tree passed"; exit 1; \
	else echo "clock-report-bad: the database without a tree failed as it must"; fi
	@if $(CLOCK_REPORT) --odb $(FINAL_FLOW)/6_final.odb --extracted --max-macro-lead 40 --out $(FINAL_REPORTS)/clock_bad_window.json; then \
	  echo "clock-report-bad: a lead over the window passed"; exit 1; \
	else echo "clock-report-bad: the lead over the window failed as it must"; fi

# Pin order per edge, held to the plan
pin-order: $(HANDOFF)/$(DESIGN)_pins.csv

# Move res0_valid into the die, which the script must refuse
pin-order-bad:
	sed -E '/^    - res0_valid /{n;n;n;s/(FIXED|PLACED) \( [0-9]+ /\1 ( 100000 /}' $(FINAL_FLOW)/6_final.def > $(FINAL_FLOW)/bad_pins.def
	@if $(PYTHON) scripts/pin_order.py --def $(FINAL_FLOW)/bad_pins.def --plan $(FINAL_FLOW)/pin_order.csv --out $(FINAL_FLOW)/bad_pins.csv; then \
	  echo "pin-order-bad: a pin inside the die passed"; exit 1; \
	else echo "pin-order-bad: the pin inside the die failed as it must"; fi

# Worst drop at each macro from the sign-off run
macro-ir:
	$(PYTHON) scripts/macro_ir.py --ir $(SIGNOFF_OUT)/ir --def $(FINAL_FLOW)/6_final.def $(addprefix --macro ,$(MACROS)) \
	  --out $(SIGNOFF_OUT)/macro_ir.csv

# Drop the voltages of one macro, which the script must refuse
macro-ir-bad:
	grep -v 'u_bank1\.u_ways_lo\.u_macro,' $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(FLOW)/bad_VDD.voltage.csv
	@if $(PYTHON) scripts/macro_ir.py --ir $(SIGNOFF_OUT)/ir --vdd-file $(FLOW)/bad_VDD.voltage.csv \
	  --def $(FINAL_FLOW)/6_final.def $(addprefix --macro ,$(MACROS)) --out $(FLOW)/bad_macro_ir.csv; then \
	  echo "macro-ir-bad: a macro without voltages passed"; exit 1; \
	else echo "macro-ir-bad: the macro without voltages failed as it must"; fi
