# Read-back of the hand-off views

CHECKS := $(BUILD)/handoff-checks
OPEN_ROAD := openroad -no_init -no_splash -exit
OPEN_STA := sta -no_init -no_splash -exit
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
TYPICAL_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)

# Time with the Liberty files that sign-off timed with
# Sign-off keeps its own copies of the kit's clock gates, whose clock arcs
# lose the condition on ENA and SE. With the kit's own files, a gate held
# enabled by scan_en in shift mode passes no clock edge in OpenSTA, and the
# registers behind it go untimed.
signoff_libs = $(foreach lib,$(1),$(firstword $(wildcard $(SIGNOFF_OUT)/liberty$(abspath $(lib))) $(lib)))
libs_SS = $(call signoff_libs,$(SLOW_LIBS))
libs_FF = $(call signoff_libs,$(FAST_LIBS))
libs_TT = $(call signoff_libs,$(TYPICAL_LIBS))

# Ports that reach no register in functional mode, so the timing model has no
# arc for them: the scan inputs and enable, and BIRsp bits 23 to 16, which the
# interface ignores.
UNTIMED_PORTS := scan_en scan_in[*] ring_scan_in $(foreach bit,16 17 18 19 20 21 22 23,birsp_data[$(bit)])

# Slack figures of the sign-off run match the read-back within this margin
TIMING_TOLERANCE_PS ?= 1.0

TIMING_CHECKS := $(foreach mode,$(SIGNOFF_MODES),$(SIGNOFF_CORNERS:%=handoff-check-timing-$(mode)-%))
HANDOFF_CHECKS := handoff-check-withdrawn $(VIEW_CORNERS:%=handoff-check-abstract-%) handoff-check-gds \
  handoff-check-netlist handoff-check-netlist-physical $(TIMING_CHECKS)
HANDOFF_BAD := handoff-check-abstract-bad handoff-check-gds-bad handoff-check-netlist-bad handoff-check-timing-bad

.PHONY: handoff-check $(HANDOFF_CHECKS) handoff-bad $(HANDOFF_BAD)

# Run a read-back, keep its log and pass only on exit 0 with its PASS line
# The arguments are the script's name, the command and the log.
read_back = mkdir -p $(CHECKS); $(2) > $(3) 2>&1; status=$$?; grep -E '^$(1): ' $(3); \
  test $$status -eq 0 && grep -q '^$(1): PASS' $(3)

handoff-check: $(HANDOFF_CHECKS)
	@echo "handoff-check: every view read back"

handoff-check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py --name $(WITHDRAWN) $(HANDOFF_VIEWS)

# Abstract and timing model, loaded with a wrapper netlist and timed
$(CHECKS)/wrapper.v: $(HANDOFF)/$(DESIGN).v scripts/block_wrapper.py
	$(PYTHON) scripts/block_wrapper.py --netlist $< --top $(DESIGN) --out $@

READ_ABSTRACT = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) WRAPPER=$(CHECKS)/wrapper.v FINAL_DEF=$(FINAL_FLOW)/6_final.def \
  PIN_LAYERS="M4 M6" SUPPLY_LAYER=M9 BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8" UNTIMED_PORTS="$(UNTIMED_PORTS)" \
  $(OPEN_ROAD) flow/read_abstract.tcl

$(VIEW_CORNERS:%=handoff-check-abstract-%): handoff-check-abstract-%: $(CHECKS)/wrapper.v
	@$(call read_back,read_abstract,VIEW_LEF=$(HANDOFF)/$(DESIGN).lef VIEW_LIB=$(HANDOFF)/$(DESIGN)_$*.lib $(READ_ABSTRACT),$(CHECKS)/abstract_$*.log)

# GDS, opened with KLayout and compared with the DEF
handoff-check-gds:
	$(PYTHON) scripts/check_gds_view.py --gds $(HANDOFF)/$(DESIGN).gds --def $(FINAL_FLOW)/6_final.def --top $(DESIGN)

# Netlists, linked against the cells' abstracts and counted against the DEF
READ_NETLIST = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  FINAL_DEF=$(FINAL_FLOW)/6_final.def PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(OPEN_ROAD) flow/read_netlist.tcl

handoff-check-netlist:
	@$(call read_back,read_netlist,NETLIST=$(HANDOFF)/$(DESIGN).v WITH_PHYSICAL=0 $(READ_NETLIST),$(CHECKS)/netlist.log)

handoff-check-netlist-physical:
	@$(call read_back,read_netlist,NETLIST=$(HANDOFF)/$(DESIGN)_physical.v WITH_PHYSICAL=1 $(READ_NETLIST),$(CHECKS)/netlist_physical.log)

# Netlist, parasitics and constraints of each mode and corner, timed and held
# to the sign-off run's slack
signoff_figure = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
  $(SIGNOFF_OUT)/report.json $(1))
READ_TIMING = DESIGN=$(DESIGN) NETLIST=$(HANDOFF)/$(DESIGN).v TOLERANCE_PS=$(TIMING_TOLERANCE_PS) \
  $(OPEN_STA) flow/read_timing.tcl

$(TIMING_CHECKS): handoff-check-timing-%:
	@corner=$(word 2,$(subst -, ,$*)); \
	setup=$(call signoff_figure,setup_slack_$(subst -,_,$*)_ns) && hold=$(call signoff_figure,hold_slack_$(subst -,_,$*)_ns) && \
	$(call read_back,read_timing,LIBS="$(libs_$(word 2,$(subst -, ,$*)))" VIEW_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	  VIEW_SDC=$(HANDOFF)/$(DESIGN)_$(subst -,_,$*).sdc SETUP_NS=$$setup HOLD_NS=$$hold $(READ_TIMING),$(CHECKS)/timing_$*.log)

# Bad inputs, each of which its read-back must refuse
handoff-bad: check-withdrawn-bad $(HANDOFF_BAD)

handoff-check-abstract-bad: $(CHECKS)/wrapper.v
	sed -f tests/cases/handoff/abstract_supply_on_m8.sed $(HANDOFF)/$(DESIGN).lef > $(CHECKS)/bad.lef
	sed -f tests/cases/handoff/model_without_res0_valid_arc.sed $(HANDOFF)/$(DESIGN)_SS.lib > $(CHECKS)/bad.lib
	@if VIEW_LEF=$(CHECKS)/bad.lef VIEW_LIB=$(HANDOFF)/$(DESIGN)_SS.lib $(READ_ABSTRACT) > $(CHECKS)/bad_abstract.log 2>&1; then \
	  echo "handoff-check-abstract-bad: supply pins on M8 passed"; exit 1; \
	else grep FAULT $(CHECKS)/bad_abstract.log; echo "handoff-check-abstract-bad: supply pins on M8 failed as they must"; fi
	@if VIEW_LEF=$(HANDOFF)/$(DESIGN).lef VIEW_LIB=$(CHECKS)/bad.lib $(READ_ABSTRACT) > $(CHECKS)/bad_model.log 2>&1; then \
	  echo "handoff-check-abstract-bad: a model without the res0_valid arc passed"; exit 1; \
	else grep FAULT $(CHECKS)/bad_model.log; echo "handoff-check-abstract-bad: the model without the res0_valid arc failed as it must"; fi

handoff-check-gds-bad:
	@if $(PYTHON) scripts/check_gds_view.py --gds $(HANDOFF)/$(DESIGN).gds --def tests/cases/handoff/wrong_die.def --top $(DESIGN); then \
	  echo "handoff-check-gds-bad: a GDS against a taller die passed"; exit 1; \
	else echo "handoff-check-gds-bad: the GDS against a taller die failed as it must"; fi

handoff-check-netlist-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/handoff/netlist_without_ties.sed $(HANDOFF)/$(DESIGN).v > $(CHECKS)/bad.v
	@if NETLIST=$(CHECKS)/bad.v WITH_PHYSICAL=0 $(READ_NETLIST) > $(CHECKS)/bad_netlist.log 2>&1; then \
	  echo "handoff-check-netlist-bad: a netlist without its tie cells passed"; exit 1; \
	else grep '^read_netlist' $(CHECKS)/bad_netlist.log; echo "handoff-check-netlist-bad: the netlist without its tie cells failed as it must"; fi

handoff-check-timing-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/handoff/sdc_short_period.sed $(HANDOFF)/$(DESIGN)_func_SS.sdc > $(CHECKS)/bad.sdc
	@if LIBS="$(libs_SS)" VIEW_SPEF=$(HANDOFF)/$(DESIGN)_SS.spef VIEW_SDC=$(CHECKS)/bad.sdc \
	  SETUP_NS=$(call signoff_figure,setup_slack_func_SS_ns) HOLD_NS=$(call signoff_figure,hold_slack_func_SS_ns) \
	  $(READ_TIMING) > $(CHECKS)/bad_timing.log 2>&1; then \
	  echo "handoff-check-timing-bad: a 1.0 ns core clock passed"; exit 1; \
	else grep '^read_timing' $(CHECKS)/bad_timing.log; echo "handoff-check-timing-bad: the 1.0 ns core clock failed as it must"; fi
