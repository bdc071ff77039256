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
SDC_CAPTURE ?= flow/constraints/vcs_chip_capture.sdc
PLL_LEF ?= views/clkmul_pll.lef
PLL_LIB ?= views/clkmul_pll_slow_1p08V_125C.lib
FLOW_COMMON := flow/setup.tcl flow/settings.tcl

export BUILD THREADS NETLIST PLL_LEF PLL_LIB

# FINAL RESULTS
# Routed database, netlist, DEF, GDS (seal ring and fill included) and parasitics of each corner.
FINAL_ODB := $(BUILD)/final.odb
FINAL_DEF := $(BUILD)/final.def
FINAL_NETLIST := $(BUILD)/final.v
FINAL_GDS := $(BUILD)/final.gds
FINAL_SPEF_DIR := $(BUILD)/spef
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C


FLOORPLAN_INPUTS := flow/floorplan.tcl flow/check_constraints.tcl $(FLOW_COMMON) $(NETLIST) $(PLL_LEF) $(PLL_LIB) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb
GLOBAL_PLACE_INPUTS := flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb $(PLL_LIB) $(SDC_FUNC)
SPARES_INPUTS := flow/spares.tcl $(FLOW_COMMON) $(BUILD)/global_place.odb
SCAN_INPUTS := flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/spares.odb
RESIZE_INPUTS := flow/resize.tcl $(FLOW_COMMON) $(BUILD)/scan.odb $(PLL_LIB) $(SDC_FUNC)
DETAIL_PLACE_INPUTS := flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/resize.odb
CTS_INPUTS := flow/cts.tcl $(FLOW_COMMON) $(BUILD)/detail_place.odb $(PLL_LIB) $(SDC_FUNC)
CTS_REPAIR_INPUTS := flow/cts_repair.tcl $(FLOW_COMMON) $(BUILD)/cts.odb $(PLL_LIB) $(SDC_FUNC)
SHIFT_HOLD_INPUTS := flow/cts_repair.tcl $(FLOW_COMMON) $(BUILD)/cts_func.odb $(PLL_LIB) $(SDC_SHIFT)
CAPTURE_HOLD_INPUTS := flow/cts_repair.tcl $(FLOW_COMMON) $(BUILD)/cts_shift.odb $(PLL_LIB) $(SDC_CAPTURE)
ROUTE_REPAIR_INPUTS := flow/route_repair.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/cts_repair.odb $(PLL_LIB) $(SDC_FUNC)
ROUTE_SHIFT_INPUTS := flow/route_repair.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/route_func.odb $(PLL_LIB) $(SDC_SHIFT)
ROUTE_CAPTURE_INPUTS := flow/route_repair.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/route_shift.odb $(PLL_LIB) $(SDC_CAPTURE)
DECAP_INPUTS := flow/decap.tcl $(FLOW_COMMON) $(BUILD)/route_repair.odb
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/decap.odb $(PLL_LIB) $(SDC_FUNC)
DETAIL_ROUTE_INPUTS := flow/detail_route.tcl $(FLOW_COMMON) $(BUILD)/global_route.odb
ECO_REPAIR_INPUTS := flow/eco_repair.tcl flow/extract.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/detail_route.odb $(PLL_LIB) $(SDC_FUNC)
ECO_SHIFT_HOLD_INPUTS := flow/eco_hold.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/eco_repair.odb $(PLL_LIB) $(SDC_SHIFT)
ECO_CAPTURE_HOLD_INPUTS := flow/eco_hold.tcl flow/rc.tcl $(FLOW_COMMON) $(BUILD)/eco_shift_hold.odb $(PLL_LIB) $(SDC_CAPTURE)
ECO_ROUTE_INPUTS := flow/eco_route.tcl flow/spef_opens.py $(FLOW_COMMON) $(BUILD)/detail_route.odb $(BUILD)/eco_capture_hold.odb \
  $(BUILD)/eco/slow.spef
FINAL_INPUTS := flow/final.tcl flow/spef_opens.py $(FLOW_COMMON) $(BUILD)/eco_route.odb
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_INPUTS := flow/gds.py flow/settings.tcl $(FINAL_ODB) $(PLL_LEF)
TIMING_PLACE_INPUTS := flow/report_timing.tcl $(FLOW_COMMON) $(BUILD)/detail_place.odb $(PLL_LIB) $(SDC_FUNC)
TRIAL_CTS_INPUTS := flow/trial_cts.tcl $(FLOW_COMMON) $(BUILD)/detail_place.odb $(PLL_LIB) $(SDC_FUNC)

# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the inputs' checksums
# and settings, and is rewritten only when they differ, so its date moves only with the content.
STAMP_SETTINGS = THREADS=$(THREADS) NETLIST=$(NETLIST) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE)

$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(INPUTS_$*); echo "$(STAMP_SETTINGS) $(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
SETTINGS_synth = $(SYNTH_ENV)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn = $(PDN_INPUTS)
INPUTS_global_place = $(GLOBAL_PLACE_INPUTS)
INPUTS_spares = $(SPARES_INPUTS)
INPUTS_scan = $(SCAN_INPUTS)
INPUTS_resize = $(RESIZE_INPUTS)
INPUTS_detail_place = $(DETAIL_PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_cts_repair = $(CTS_REPAIR_INPUTS)
INPUTS_shift_hold = $(SHIFT_HOLD_INPUTS)
INPUTS_capture_hold = $(CAPTURE_HOLD_INPUTS)
INPUTS_route_repair = $(ROUTE_REPAIR_INPUTS)
INPUTS_route_shift = $(ROUTE_SHIFT_INPUTS)
INPUTS_route_capture = $(ROUTE_CAPTURE_INPUTS)
INPUTS_decap = $(DECAP_INPUTS)
INPUTS_global_route = $(GLOBAL_ROUTE_INPUTS)
INPUTS_detail_route = $(DETAIL_ROUTE_INPUTS)
INPUTS_eco_repair = $(ECO_REPAIR_INPUTS)
INPUTS_eco_shift_hold = $(ECO_SHIFT_HOLD_INPUTS)
INPUTS_eco_capture_hold = $(ECO_CAPTURE_HOLD_INPUTS)
INPUTS_eco_route = $(ECO_ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
INPUTS_gds = $(GDS_INPUTS)
INPUTS_timing_place = $(TIMING_PLACE_INPUTS)
INPUTS_trial_cts = $(TRIAL_CTS_INPUTS)

$(BUILD)/stamps/pdn.md5: $(BUILD)/floorplan.odb
$(BUILD)/stamps/global_place.md5: $(BUILD)/pdn.odb
$(BUILD)/stamps/spares.md5: $(BUILD)/global_place.odb
$(BUILD)/stamps/scan.md5: $(BUILD)/spares.odb
$(BUILD)/stamps/resize.md5: $(BUILD)/scan.odb
$(BUILD)/stamps/detail_place.md5: $(BUILD)/resize.odb
$(BUILD)/stamps/timing_place.md5 $(BUILD)/stamps/trial_cts.md5 $(BUILD)/stamps/cts.md5: $(BUILD)/detail_place.odb
$(BUILD)/stamps/cts_repair.md5: $(BUILD)/cts.odb
$(BUILD)/stamps/shift_hold.md5: $(BUILD)/cts_func.odb
$(BUILD)/stamps/capture_hold.md5: $(BUILD)/cts_shift.odb
$(BUILD)/stamps/route_repair.md5: $(BUILD)/cts_repair.odb
$(BUILD)/stamps/route_shift.md5: $(BUILD)/route_func.odb
$(BUILD)/stamps/route_capture.md5: $(BUILD)/route_shift.odb
$(BUILD)/stamps/decap.md5: $(BUILD)/route_repair.odb
$(BUILD)/stamps/global_route.md5: $(BUILD)/decap.odb
$(BUILD)/stamps/detail_route.md5: $(BUILD)/global_route.odb
$(BUILD)/stamps/eco_repair.md5: $(BUILD)/detail_route.odb
$(BUILD)/stamps/eco_shift_hold.md5: $(BUILD)/eco_repair.odb
$(BUILD)/stamps/eco_capture_hold.md5: $(BUILD)/eco_shift_hold.odb
$(BUILD)/stamps/eco_route.md5: $(BUILD)/detail_route.odb $(BUILD)/eco_capture_hold.odb
$(BUILD)/stamps/final.md5: $(BUILD)/eco_route.odb
$(BUILD)/stamps/gds.md5: $(FINAL_ODB)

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
	$(call STEP,constraints_capture,env SDC=$(SDC_CAPTURE) $(OPENROAD) flow/check_constraints.tcl)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.md5
	$(call STEP,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.md5
	$(call STEP,global_place,env SDC=$(SDC_FUNC) $(OPENROAD) flow/global_place.tcl)

# Spare cell groups on a grid over the rows, wired to their area's clock and kept from repair, ahead of scan
# stitching so that their flops join the chains.
$(BUILD)/spares.odb: $(BUILD)/stamps/spares.md5
	$(call STEP,spares,$(OPENROAD) flow/spares.tcl)

$(BUILD)/scan.odb: $(BUILD)/stamps/scan.md5
	$(call STEP,scan,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/resize.odb: $(BUILD)/stamps/resize.md5
	$(call STEP,resize,env SDC=$(SDC_FUNC) $(OPENROAD) flow/resize.tcl)

$(BUILD)/detail_place.odb: $(BUILD)/stamps/detail_place.md5
	$(call STEP,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.md5
	$(call STEP,cts,env SDC=$(SDC_FUNC) $(OPENROAD) flow/cts.tcl)

$(BUILD)/cts_func.odb: $(BUILD)/stamps/cts_repair.md5
	$(call STEP,cts_repair,env SDC=$(SDC_FUNC) REPAIR_SETUP=1 REPAIR_DESIGN=1 REPAIR_INPUT=$(BUILD)/cts.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/cts_shift.odb: $(BUILD)/stamps/shift_hold.md5
	$(call STEP,shift_hold,env SDC=$(SDC_SHIFT) REPAIR_SETUP=0 REPAIR_DESIGN=0 REPAIR_INPUT=$(BUILD)/cts_func.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/cts_repair.odb: $(BUILD)/stamps/capture_hold.md5
	$(call STEP,capture_hold,env SDC=$(SDC_CAPTURE) REPAIR_SETUP=0 REPAIR_DESIGN=1 REPAIR_INPUT=$(BUILD)/cts_shift.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/cts_repair.tcl)

# Repair on the global routes, one mode at a time, ahead of the only detailed route.
$(BUILD)/route_func.odb: $(BUILD)/stamps/route_repair.md5
	$(call STEP,route_repair,env SDC=$(SDC_FUNC) REPAIR_MODE=func REPAIR_INPUT=$(BUILD)/cts_repair.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/route_repair.tcl)

$(BUILD)/route_shift.odb: $(BUILD)/stamps/route_shift.md5
	$(call STEP,route_shift,env SDC=$(SDC_SHIFT) REPAIR_MODE=shift REPAIR_INPUT=$(BUILD)/route_func.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/route_repair.tcl)

$(BUILD)/route_repair.odb: $(BUILD)/stamps/route_capture.md5
	$(call STEP,route_capture,env SDC=$(SDC_CAPTURE) REPAIR_MODE=capture REPAIR_INPUT=$(BUILD)/route_shift.odb REPAIR_OUTPUT=$@ $(OPENROAD) flow/route_repair.tcl)

# Decap cells locked into part of the free sites of the dense regions, after the last hold repair that needs their
# sites and ahead of the only full route, with the report the floorplan check counts.
$(BUILD)/decap.odb $(BUILD)/reports/decap.rpt &: $(BUILD)/stamps/decap.md5
	$(call STEP,decap,$(OPENROAD) flow/decap.tcl)

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route.md5
	$(call STEP,global_route,env SDC=$(SDC_FUNC) $(OPENROAD) flow/global_route.tcl)

$(BUILD)/detail_route.odb: $(BUILD)/stamps/detail_route.md5
	$(call STEP,detail_route,$(OPENROAD) flow/detail_route.tcl)

# The ECO stage: repair on the extracted wires in the functional mode, hold repair in the shift and capture modes,
# and the routing of what they and the antenna repair changed, with every other wire kept. The extraction runs in a
# session of its own, so that the database keeps wires that the ECO route can take as they are.
$(BUILD)/eco_repair.odb: $(BUILD)/stamps/eco_repair.md5
	$(call STEP,eco_repair_extract,env EXTRACT_ODB=$(BUILD)/detail_route.odb EXTRACT_DIR=$(BUILD)/eco $(OPENROAD) flow/extract.tcl)
	$(call STEP,eco_repair,env SDC=$(SDC_FUNC) $(OPENROAD) flow/eco_repair.tcl)

$(BUILD)/eco_shift_hold.odb: $(BUILD)/stamps/eco_shift_hold.md5
	$(call STEP,eco_shift_hold,env SDC=$(SDC_SHIFT) HOLD_MODE=shift REPAIR_DESIGN=0 HOLD_INPUT=$(BUILD)/eco_repair.odb HOLD_OUTPUT=$@ $(OPENROAD) flow/eco_hold.tcl)

$(BUILD)/eco_capture_hold.odb: $(BUILD)/stamps/eco_capture_hold.md5
	$(call STEP,eco_capture_hold,env SDC=$(SDC_CAPTURE) HOLD_MODE=capture REPAIR_DESIGN=1 HOLD_INPUT=$(BUILD)/eco_shift_hold.odb HOLD_OUTPUT=$@ $(OPENROAD) flow/eco_hold.tcl)

$(BUILD)/eco_route.odb: $(BUILD)/stamps/eco_route.md5
	$(call STEP,eco_route,$(OPENROAD) flow/eco_route.tcl)

$(FINAL_ODB) $(FINAL_NETLIST) $(FINAL_DEF) &: $(BUILD)/stamps/final.md5
	$(call STEP,final,$(OPENROAD) flow/final.tcl)

# The routed database with the kit's cell layouts; seal ring and fill go into its top cell.
$(FINAL_GDS): $(BUILD)/stamps/gds.md5
	$(call STEP,gds,env GDS_ODB=$(FINAL_ODB) GDS_OUT=$@ $(PYTHON) flow/gds.py)

# HAND-OFF VIEWS
# Written from the final results into one folder; none is committed. A view that is missing or empty fails the target.
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := $(FINAL_GDS) $(FINAL_NETLIST) $(BUILD)/final_pg.v $(PLL_LEF) $(wildcard views/clkmul_pll*.lib) views/clkmul_pll.v
VIEWS_INPUTS := flow/views.tcl flow/setup.tcl $(FINAL_ODB) $(VIEW_FILES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) \
  $(foreach corner,$(CORNERS),$(FINAL_SPEF_DIR)/$(corner).spef)
INPUTS_views = $(VIEWS_INPUTS)
$(BUILD)/stamps/views.md5: $(FINAL_ODB) $(FINAL_GDS)
VIEW_ENV = VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) VIEW_SPEF_DIR=$(FINAL_SPEF_DIR) SDC_FUNC=$(SDC_FUNC)

$(VIEWS_DIR)/MANIFEST: $(BUILD)/stamps/views.md5
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(call STEP,views_abstract,env VIEW_STEP=abstract VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_sdc_func,env VIEW_STEP=sdc_func VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) SDC_FUNC=$(SDC_FUNC) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_sdc_shift,env VIEW_STEP=sdc_shift VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) SDC_SHIFT=$(SDC_SHIFT) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_sdc_capture,env VIEW_STEP=sdc_capture VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(FINAL_ODB) SDC_CAPTURE=$(SDC_CAPTURE) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_lib_slow_1p08V_125C,env VIEW_STEP=lib_slow_1p08V_125C $(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_lib_typ_1p20V_25C,env VIEW_STEP=lib_typ_1p20V_25C $(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_lib_fast_1p32V_m40C,env VIEW_STEP=lib_fast_1p32V_m40C $(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	$(call STEP,views_check,env VIEW_STEP=check $(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	cp $(FINAL_GDS) $(VIEWS_DIR)/vcs_chip.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/vcs_chip.v
	cp $(BUILD)/final_pg.v $(VIEWS_DIR)/vcs_chip_pg.v
	for corner in $(CORNERS); do cp $(FINAL_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/vcs_chip_$$corner.spef; done
	cp $(PLL_LEF) $(wildcard views/clkmul_pll*.lib) views/clkmul_pll.v $(VIEWS_DIR)/
	rm -f $(VIEWS_DIR)/vcs_chip_func_views.sdc
	cd $(VIEWS_DIR) && for view in vcs_chip.gds vcs_chip.lef vcs_chip.v vcs_chip_pg.v vcs_chip_pads.csv vcs_chip_pads.rst \
	  vcs_chip_func.sdc vcs_chip_shift.sdc vcs_chip_capture.sdc $(foreach corner,$(CORNERS),vcs_chip_$(corner).lib vcs_chip_$(corner).spef) \
	  clkmul_pll.lef clkmul_pll.v $(notdir $(wildcard views/clkmul_pll*.lib)); do \
	  test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && md5sum $$(ls | grep -v MANIFEST) > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "views: $$(wc -l < $(VIEWS_DIR)/MANIFEST) files in $(VIEWS_DIR)"

# REPORTS
$(BUILD)/reports/place_timing.rpt: $(BUILD)/stamps/timing_place.md5
	@rm -f $@
	$(call STEP,timing_place,env SDC=$(SDC_FUNC) TIMING_ODB=$(BUILD)/detail_place.odb TIMING_REPORT=$@ $(OPENROAD) flow/report_timing.tcl)

# The trial tree is built on a copy of the placed design in memory, and only its report is kept.
$(BUILD)/reports/trial_cts.rpt: $(BUILD)/stamps/trial_cts.md5
	@rm -f $@
	$(call STEP,trial_cts,env SDC=$(SDC_FUNC) $(OPENROAD) flow/trial_cts.tcl)

# TARGETS
.PHONY: synth floorplan pdn place cts cts-repair route-repair decap global-route route eco final gds views gds-selftest timing-place trial-cts early check-floorplan check-floorplan-selftest check-floorplan-decap-selftest column-nets sram-hold sram-slew root-gate capture-report crossing-report spare-reach pin-timing picture estimate-report estimate-report-selftest parasitics-probe spef-opens-selftest FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
cts-repair: $(BUILD)/cts_repair.odb
route-repair: $(BUILD)/route_repair.odb
decap: $(BUILD)/decap.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco_route.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/MANIFEST

# The stream must refuse a DEF with a via that no LEF defines, and one with a cell that has no layout.
gds-selftest: $(BUILD)/detail_place.odb
	tests/cases/gds_bad_def.sh $(BUILD)/detail_place.odb $(BUILD)/selftest/gds
timing-place: $(BUILD)/reports/place_timing.rpt
trial-cts: $(BUILD)/reports/trial_cts.rpt

early: $(BUILD)/detail_place.odb
	signoff run signoff/vcs_chip.toml --early $(BUILD)/detail_place.odb

check-floorplan: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/logs
	CHECK_ODB=$(BUILD)/detail_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log \
	  | grep -E "^(PASS|FAIL)|floorplan check"

# The same check on the routed database, where the keep-out must also be free of other nets' wiring, and the decap
# cells must be those of the decap stage's report.
check-floorplan-final:
	@mkdir -p $(BUILD)/logs
	@test -f $(FINAL_ODB) || { echo "FAIL floorplan check: $(FINAL_ODB) not found"; exit 1; }
	CHECK_ODB=$(FINAL_ODB) DECAP_REPORT=$(BUILD)/reports/decap.rpt $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan_final.log \
	  | grep -E "^(PASS|FAIL)|floorplan check"

# The check must reject a copy of the placed design with a cell in the keep-out, an SRAM turned R90, a logic wire
# across the keep-out and a decap cell ahead of the decap stage.
check-floorplan-selftest: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/selftest
	SOURCE_ODB=$(BUILD)/detail_place.odb BAD_ODB=$(BUILD)/selftest/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/floorplan_bad_input.tcl > $(BUILD)/selftest/bad_floorplan.log 2>&1
	if CHECK_ODB=$(BUILD)/selftest/bad_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a bad floorplan"; exit 1; fi
	for item in "keep-out cells" "keep-out wires" "macro orientation and position" "decap cells"; do \
	  grep -q "^FAIL $$item:" $(BUILD)/selftest/check.log || { echo "check-floorplan-selftest: no FAIL for $$item"; exit 1; }; \
	done
	grep "^FAIL" $(BUILD)/selftest/check.log
	@echo "check-floorplan-selftest: the bad floorplan was rejected"

# Against the decap stage's report, the check must reject a copy of that stage's database with one decap cell removed
# and another unlocked.
check-floorplan-decap-selftest: $(BUILD)/decap.odb
	@mkdir -p $(BUILD)/selftest
	SOURCE_ODB=$(BUILD)/decap.odb BAD_ODB=$(BUILD)/selftest/bad_decap.odb \
	  $(OPENROAD) tests/cases/decap_bad_input.tcl > $(BUILD)/selftest/bad_decap.log 2>&1
	if CHECK_ODB=$(BUILD)/selftest/bad_decap.odb DECAP_REPORT=$(BUILD)/reports/decap.rpt \
	  $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/selftest/check_decap.log 2>&1; then \
	  echo "check-floorplan-decap-selftest: the check passed a bad decap placement"; exit 1; fi
	grep -q "^FAIL decap cells:.*missing" $(BUILD)/selftest/check_decap.log \
	  || { echo "check-floorplan-decap-selftest: no FAIL for the missing decap cell"; exit 1; }
	grep -q "^FAIL decap cells:.*not LOCKED" $(BUILD)/selftest/check_decap.log \
	  || { echo "check-floorplan-decap-selftest: no FAIL for the unlocked decap cell"; exit 1; }
	grep "^FAIL" $(BUILD)/selftest/check_decap.log
	@echo "check-floorplan-decap-selftest: the bad decap placement was rejected"

# The global-route estimate against the extraction of the first detailed route, in every mode: endpoint slacks, clock
# arrivals and net loads from global_route.odb after a global route as the flow makes it, and from detail_route.odb
# with eco_move/{slow,fast}.spef, which extract it. ESTIMATE_BUILD names another run's build folder.
ESTIMATE_BUILD ?= $(BUILD)
ESTIMATE_DIR ?= $(BUILD)/estimate
ESTIMATE_SPEF_DIR ?= $(ESTIMATE_BUILD)/eco
ESTIMATE_ENV = ESTIMATE_SPEF_DIR=$(ESTIMATE_SPEF_DIR)

define ESTIMATE_STEP
$(call STEP,estimate_$(1)_$(2),env SDC=$(3) ESTIMATE_SOURCE=$(2) ESTIMATE_ODB=$(ESTIMATE_BUILD)/$(4).odb $(ESTIMATE_ENV) \
  ESTIMATE_TABLE=$(ESTIMATE_DIR)/$(1)_$(2).tsv ESTIMATE_NETS=$(if $(filter func,$(1)),1,0) $(OPENROAD) flow/estimate_report.tcl)
endef

estimate-report:
	@mkdir -p $(ESTIMATE_DIR)
	$(call ESTIMATE_STEP,func,global_route,$(SDC_FUNC),global_route)
	$(call ESTIMATE_STEP,func,extracted,$(SDC_FUNC),detail_route)
	$(call ESTIMATE_STEP,shift,global_route,$(SDC_SHIFT),global_route)
	$(call ESTIMATE_STEP,shift,extracted,$(SDC_SHIFT),detail_route)
	$(call ESTIMATE_STEP,capture,global_route,$(SDC_CAPTURE),global_route)
	$(call ESTIMATE_STEP,capture,extracted,$(SDC_CAPTURE),detail_route)
	$(PYTHON) flow/estimate_compare.py $(ESTIMATE_DIR) > $(ESTIMATE_DIR)/estimate.rst
	@echo "estimate-report: $(ESTIMATE_DIR)/estimate.rst"

# The report must stop on a missing extraction, on an extraction without one routed net, and on a table cut short.
estimate-report-selftest:
	@mkdir -p $(ESTIMATE_DIR)/selftest/spef $(ESTIMATE_DIR)/selftest/tables
	@rm -f $(ESTIMATE_DIR)/selftest/spef/*
	if env SDC=$(SDC_FUNC) ESTIMATE_SOURCE=extracted ESTIMATE_ODB=$(ESTIMATE_BUILD)/detail_route.odb \
	  ESTIMATE_SPEF_DIR=$(ESTIMATE_DIR)/selftest/spef ESTIMATE_TABLE=$(ESTIMATE_DIR)/selftest/missing.tsv \
	  $(OPENROAD) flow/estimate_report.tcl > $(ESTIMATE_DIR)/selftest/missing.log 2>&1; then \
	  echo "estimate-report-selftest: the report ran without an extraction"; exit 1; fi
	grep "FLOW ERROR: .*slow.spef not found" $(ESTIMATE_DIR)/selftest/missing.log
	tests/cases/estimate_drop_net.sh $(ESTIMATE_BUILD)/eco_move $(ESTIMATE_DIR)/selftest/spef
	if env SDC=$(SDC_FUNC) ESTIMATE_SOURCE=extracted ESTIMATE_ODB=$(ESTIMATE_BUILD)/detail_route.odb \
	  ESTIMATE_SPEF_DIR=$(ESTIMATE_DIR)/selftest/spef ESTIMATE_TABLE=$(ESTIMATE_DIR)/selftest/dropped.tsv \
	  $(OPENROAD) flow/estimate_report.tcl > $(ESTIMATE_DIR)/selftest/dropped.log 2>&1; then \
	  echo "estimate-report-selftest: the report ran on an extraction without a routed net"; exit 1; fi
	grep "FLOW ERROR: routed net .* has no extracted parasitics" $(ESTIMATE_DIR)/selftest/dropped.log
	for table in $(ESTIMATE_DIR)/*.tsv; do head -n 1000 $$table > $(ESTIMATE_DIR)/selftest/tables/$$(basename $$table); done
	cp $(ESTIMATE_DIR)/*.lengths $(ESTIMATE_DIR)/selftest/tables/
	if $(PYTHON) flow/estimate_compare.py $(ESTIMATE_DIR)/selftest/tables > $(ESTIMATE_DIR)/selftest/compare.log 2>&1; then \
	  echo "estimate-report-selftest: the comparison passed tables cut short"; exit 1; fi
	cat $(ESTIMATE_DIR)/selftest/compare.log | grep "ESTIMATE COMPARE FAIL"
	@echo "estimate-report-selftest: the report stopped on each bad input"

# The last repair's hold step on a second route's database and extraction, with the pad net of PROBE_END read after
# each step, in each case of flow/parasitics_probe.tcl. A case that stops is reported and the next one runs.
PROBE_BUILD ?= $(BUILD)
PROBE_CASES ?= flow no_moves dont_touch trial global detailed spef_only hold_first
PROBE_END ?= u_core.u_arrival_port.offered_conn[3]$$_DFF_PN0_/D
parasitics-probe:
	@mkdir -p $(BUILD)/probe
	@for case in $(PROBE_CASES); do \
	  env SDC=$(SDC_FUNC) PROBE_CASE=$$case PROBE_ODB=$(PROBE_BUILD)/eco_route.odb PROBE_SPEF_DIR=$(PROBE_BUILD)/eco_final \
	    PROBE_HOLD_CELL=sg13g2_dlygate4sd3_1 'PROBE_END=$(PROBE_END)' $(OPENROAD) flow/parasitics_probe.tcl \
	    > $(BUILD)/probe/$$case.log 2>&1 || echo "$$case: stopped, $(BUILD)/probe/$$case.log"; \
	  grep -E "^probe|journal restore|RSZ-00(32|33|74)|^worst slack|FLOW ERROR" $(BUILD)/probe/$$case.log | sed "s/^/$$case: /" || true; \
	done

# Nets across the bank column's channels, on any stage's database (default: global route).
COLUMN_ODB ?= $(BUILD)/global_route.odb
column-nets:
	COLUMN_ODB=$(COLUMN_ODB) $(OPENROAD) flow/column_nets.tcl 2>&1 | grep -E "^column nets|Error"

# Ten worst hold endpoints at SRAM inputs at the fast corner, in both modes, on the final database.
HOLD_SPEF ?= $(FINAL_SPEF_DIR)/fast_1p32V_m40C.spef
sram-hold:
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  HOLD_ODB=$(FINAL_ODB) HOLD_SPEF=$(HOLD_SPEF) SDC=$$sdc $(OPENROAD) flow/sram_hold.tcl 2>&1 \
	    | grep -E "^hold at|A_[A-Z_]+.*(MET|VIOLATED)|Error"; \
	done

# Worst slew of each SRAM input class at the slow and typical corners, with its margin to the Liberty limit.
sram-slew:
	@for corner in slow_1p08V_125C typ_1p20V_25C; do \
	  SLEW_CORNER=$$corner SLEW_ODB=$(FINAL_ODB) SLEW_SPEF=$(FINAL_SPEF_DIR)/$$corner.spef SDC=$(SDC_FUNC) \
	    $(OPENROAD) flow/sram_slew.tcl 2>&1 | grep -E "^worst slew|^A_|Error"; \
	done

# The core clock's root gate at every corner: its arrivals, its own delay and the sinks behind it, on the final database.
root-gate:
	@for corner in $(CORNERS); do \
	  GATE_CORNER=$$corner GATE_ODB=$(FINAL_ODB) GATE_SPEF=$(FINAL_SPEF_DIR)/$$corner.spef SDC=$(SDC_FUNC) \
	    $(OPENROAD) flow/root_gate.tcl 2>&1 | grep -E "^(root gate|reference clock)|Error|FLOW ERROR"; \
	done

# Capture timing at every corner on the final database: tree insertions from the fabric_clk pin, the worst hold
# endpoints between the trees and at the scan enables, and the worst setup.
capture-report:
	@for corner in $(CORNERS); do \
	  CAPTURE_CORNER=$$corner CAPTURE_ODB=$(FINAL_ODB) CAPTURE_SPEF=$(FINAL_SPEF_DIR)/$$corner.spef SDC=$(SDC_CAPTURE) \
	    $(OPENROAD) flow/capture_report.tcl 2>&1 | grep -E "^(insertion|bypass|hold|setup|scan_en) |Error|FLOW ERROR"; \
	done

# Worst maximum-delay slack of each functional clock crossing and the worst functional setup slack, at every corner,
# on the final database: the capture hold repair must leave both where they were.
crossing-report:
	@for corner in $(CORNERS); do \
	  CROSSING_CORNER=$$corner CROSSING_ODB=$(FINAL_ODB) CROSSING_SPEF=$(FINAL_SPEF_DIR)/$$corner.spef SDC=$(SDC_FUNC) \
	    $(OPENROAD) flow/crossing_report.tcl 2>&1 | grep -E "^(crossing|setup) |Error|FLOW ERROR"; \
	done

# Spare groups in reach of each unit's registers and their distance to the nearest spare flop, on any stage's
# database (default: the final one).
SPARE_ODB ?= $(FINAL_ODB)
SPARE_REPORT ?= $(BUILD)/reports/spare_reach.rst
spare-reach:
	@mkdir -p $(BUILD)/reports
	SPARE_ODB=$(SPARE_ODB) SPARE_REPORT=$(SPARE_REPORT) $(OPENROAD) flow/spare_reach.tcl 2>&1 \
	  | grep -E "^spare reach|Error|FLOW ERROR"
	@cat $(SPARE_REPORT)

# Setup, hold, clock-to-output at 10 pF and clock insertion at the pins, from the chip's Liberty views, as tables for
# the integration notes.
pin-timing: $(VIEWS_DIR)/MANIFEST
	@mkdir -p $(BUILD)/reports
	$(PYTHON) flow/pin_timing.py $(VIEWS_DIR) > $(BUILD)/reports/pin_timing.rst
	@echo "pin-timing: $(BUILD)/reports/pin_timing.rst"

picture: $(BUILD)/detail_place.odb
	$(call STEP,picture,env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(BUILD)/detail_place.odb PICTURE=$(abspath $(BUILD))/detail_place.png $(OPENROAD) flow/picture.tcl)
	@test -s $(BUILD)/detail_place.png

# The project's own checks, each with a self-test on a bad input.
include $(wildcard checks/*.mk)

# SIGN-OFF
# Every result from a clean checkout to GDS, sign-off's whole run in both modes, and the project's own checks with
# their self-tests. Every check runs even when an earlier one fails, and the target fails if any did.
# check-core-drop reads the activity that check-idle-power leaves, so it comes after it.
OWN_CHECKS := check-floorplan-final check-scan-shift check-fourstate check-clock-figures check-idle-power \
  check-core-drop check-tm2-spacing check-vddpll-drop check-gate-bench
OWN_SELFTESTS := gds-selftest check-floorplan-selftest check-floorplan-decap-selftest check-scan-shift-selftest check-fourstate-selftest \
  check-clock-figures-selftest check-idle-power-selftest check-core-drop-selftest check-tm2-spacing-selftest \
  check-vddpll-drop-selftest check-gate-bench-selftest

.PHONY: signoff own-checks
own-checks:
	@failed=""; for check in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory THREADS=$(THREADS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# RECORD=1 renews runs/signoff.csv from this run, for a change that moves the main figures. The views and the own
# checks run beside sign-off, since neither reads what the other writes; their output is in
# $(BUILD)/logs/own_checks.log and is shown once sign-off has ended.
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	status=0; \
	( failed=0; $(MAKE) --no-print-directory THREADS=$(THREADS) views || failed=1; \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) own-checks || failed=1; exit $$failed ) \
	  > $(BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/vcs_chip.toml $(if $(RECORD),--record) || status=1; \
	wait $$checks || status=1; cat $(BUILD)/logs/own_checks.log; exit $$status

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks, the model's tests, the flow through placement with its
# floorplan check, and sign-off's early run on the placed database.
CI_THREADS ?= 8

.PHONY: ci model-test
model-test:
	python3 -m pytest -q model

# flow/spef_opens.py, which the ECO route and the final stage run: it must name the one split net of a written case
# and refuse a SPEF cut short inside a net.
spef-opens-selftest:
	@status=0; out=$$($(PYTHON) flow/spef_opens.py tests/cases/spef_split.spef --fail 2>/dev/null) || status=$$?; \
	  test $$status -eq 1 -a "$$out" = 'u_unit.tie_lo\[0\]' \
	  || { echo "spef-opens-selftest: split net not named (status $$status: $$out)"; exit 1; }
	@if $(PYTHON) flow/spef_opens.py tests/cases/spef_cut.spef > /dev/null 2>&1; then \
	  echo "spef-opens-selftest: the cut SPEF was read"; exit 1; fi
	@echo "spef-opens-selftest: the split net was named and the cut SPEF refused"

ci: model-test spef-opens-selftest
	signoff run signoff/vcs_chip.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) THREADS=$(CI_THREADS) place timing-place check-floorplan check-floorplan-selftest
	cat $(BUILD)/reports/place_timing.rpt | sed -n '1,40p'
	signoff run signoff/vcs_chip.toml --early $(BUILD)/detail_place.odb
