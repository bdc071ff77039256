SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/vcs_chip
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init
YOSYS ?= yosys

# SYNTHESIS
# Environment for flow/synth.tcl; the netlist lands in $(BUILD)/synth.
SYNTH_ENV ?= BUILD=$(BUILD)
SYNTH_NETLIST := $(BUILD)/synth/vcs_chip.v
SYNTH_INPUTS := flow/synth.tcl flow/synth_map.v design.json $(wildcard rtl/*.sv) views/clkmul_pll_slow_1p08V_125C.lib

# LAYOUT INPUTS
NETLIST ?= $(SYNTH_NETLIST)
SDC_FUNC ?= flow/constraints/vcs_chip_func.sdc
SDC_SHIFT ?= flow/constraints/vcs_chip_shift.sdc
PLL_LEF ?= views/clkmul_pll.lef
PLL_LIB ?= views/clkmul_pll_slow_1p08V_125C.lib
FLOW_COMMON := flow/setup.tcl flow/settings.tcl

export BUILD THREADS NETLIST PLL_LEF PLL_LIB

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/check_constraints.tcl $(FLOW_COMMON) $(NETLIST) $(PLL_LEF) $(PLL_LIB) $(SDC_FUNC) $(SDC_SHIFT)
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb
GLOBAL_PLACE_INPUTS := flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb $(PLL_LIB) $(SDC_FUNC)
DETAIL_PLACE_INPUTS := flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/global_place.odb
TIMING_PLACE_INPUTS := flow/report_timing.tcl $(FLOW_COMMON) $(BUILD)/detail_place.odb $(PLL_LIB) $(SDC_FUNC)
TRIAL_CTS_INPUTS := flow/trial_cts.tcl $(FLOW_COMMON) $(BUILD)/detail_place.odb $(PLL_LIB) $(SDC_FUNC)

# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the inputs' checksums
# and settings, and is rewritten only when they differ, so its date moves only with the content.
STAMP_SETTINGS = THREADS=$(THREADS) NETLIST=$(NETLIST) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(INPUTS_$*); echo "$(STAMP_SETTINGS) $(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
SETTINGS_synth = $(SYNTH_ENV)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn = $(PDN_INPUTS)
INPUTS_global_place = $(GLOBAL_PLACE_INPUTS)
INPUTS_detail_place = $(DETAIL_PLACE_INPUTS)
INPUTS_timing_place = $(TIMING_PLACE_INPUTS)
INPUTS_trial_cts = $(TRIAL_CTS_INPUTS)

$(BUILD)/stamps/pdn.md5: $(BUILD)/floorplan.odb
$(BUILD)/stamps/global_place.md5: $(BUILD)/pdn.odb
$(BUILD)/stamps/detail_place.md5: $(BUILD)/global_place.odb
$(BUILD)/stamps/timing_place.md5 $(BUILD)/stamps/trial_cts.md5: $(BUILD)/detail_place.odb

# Each step logs to $(BUILD)/logs/STEP.log and records its wall time in STEP.time; a failure shows the log's tail.
define STEP
@mkdir -p $(BUILD)/logs
@echo "$(1): $(BUILD)/logs/$(1).log"
@/usr/bin/time -f "%e s" -o $(BUILD)/logs/$(1).time $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.md5
	$(call STEP,synth,env $(SYNTH_ENV) $(YOSYS) -c flow/synth.tcl)

ifeq ($(NETLIST),$(SYNTH_NETLIST))
$(BUILD)/stamps/floorplan.md5: $(SYNTH_NETLIST)
endif

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.md5
	$(call STEP,floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call STEP,constraints_func,env SDC=$(SDC_FUNC) $(OPENROAD) flow/check_constraints.tcl)
	$(call STEP,constraints_shift,env SDC=$(SDC_SHIFT) $(OPENROAD) flow/check_constraints.tcl)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.md5
	$(call STEP,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.md5
	$(call STEP,global_place,env SDC=$(SDC_FUNC) $(OPENROAD) flow/global_place.tcl)

$(BUILD)/detail_place.odb: $(BUILD)/stamps/detail_place.md5
	$(call STEP,detail_place,$(OPENROAD) flow/detail_place.tcl)

# REPORTS
$(BUILD)/reports/place_timing.rpt: $(BUILD)/stamps/timing_place.md5
	@rm -f $@
	$(call STEP,timing_place,env SDC=$(SDC_FUNC) TIMING_ODB=$(BUILD)/detail_place.odb TIMING_REPORT=$@ $(OPENROAD) flow/report_timing.tcl)

# The trial tree is built on a copy of the placed design in memory, and only its report is kept.
$(BUILD)/reports/trial_cts.rpt: $(BUILD)/stamps/trial_cts.md5
	@rm -f $@
	$(call STEP,trial_cts,env SDC=$(SDC_FUNC) $(OPENROAD) flow/trial_cts.tcl)

# TARGETS
.PHONY: synth floorplan pdn place timing-place trial-cts early check-floorplan check-floorplan-selftest picture FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb
timing-place: $(BUILD)/reports/place_timing.rpt
trial-cts: $(BUILD)/reports/trial_cts.rpt

early: $(BUILD)/detail_place.odb
	signoff run signoff/vcs_chip.toml --early $(BUILD)/detail_place.odb

check-floorplan: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/logs
	CHECK_ODB=$(BUILD)/detail_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log \
	  | grep -E "^(PASS|FAIL)|floorplan check"

# The check must reject a copy of the placed design with a cell in the keep-out, an SRAM turned R90 and a logic
# wire across the keep-out.
check-floorplan-selftest: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/selftest
	SOURCE_ODB=$(BUILD)/detail_place.odb BAD_ODB=$(BUILD)/selftest/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/floorplan_bad_input.tcl > $(BUILD)/selftest/bad_floorplan.log 2>&1
	if CHECK_ODB=$(BUILD)/selftest/bad_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a bad floorplan"; exit 1; fi
	for item in "keep-out cells" "keep-out wires" "macro orientation and position"; do \
	  grep -q "^FAIL $$item:" $(BUILD)/selftest/check.log || { echo "check-floorplan-selftest: no FAIL for $$item"; exit 1; }; \
	done
	grep "^FAIL" $(BUILD)/selftest/check.log
	@echo "check-floorplan-selftest: the bad floorplan was rejected"

picture: $(BUILD)/detail_place.odb
	$(call STEP,picture,env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(BUILD)/detail_place.odb PICTURE=$(abspath $(BUILD))/detail_place.png $(OPENROAD) flow/picture.tcl)
	@test -s $(BUILD)/detail_place.png

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks, the model's tests, the flow through placement with its
# floorplan check, and sign-off's early run on the placed database.
CI_THREADS ?= 8

.PHONY: ci model-test
model-test:
	python3 -m pytest -q model

ci: model-test
	signoff run signoff/vcs_chip.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function
	$(MAKE) THREADS=$(CI_THREADS) place timing-place check-floorplan check-floorplan-selftest
	cat $(BUILD)/reports/place_timing.rpt | sed -n '1,40p'
	signoff run signoff/vcs_chip.toml --early $(BUILD)/detail_place.odb
