# REVISION 1
# A metal-only change on release 1.2's base layers. The patched RTL and bench are a copy under $(ECO_BUILD)/src,
# and the base's own sources and scripts are read as they are.
ECO_BUILD := build/vcs_chip_eco1

# The base's results are taken as they are in every make that runs beside the base's own sign-off, views and checks,
# so that two makes never rewrite the base's stamps at once (run route-33's base views stopped on that).
ECO_BASE_OLD = $(foreach file,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS),-o $(file))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/vcs_chip.v

$(ECO_BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(ECO_INPUTS_$*); echo "$(ECO_SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define ECO_STEP
@mkdir -p $(ECO_BUILD)/logs
@echo "$(1): $(ECO_BUILD)/logs/$(1).log"
@/usr/bin/time -f "%e s" -o $(ECO_BUILD)/logs/$(1).time $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

# PATCHED SOURCES
# The copy holds the project's sources and checks, so that the base's own checks run from it on the changed layout
# with the patched bench.
ECO_COPY := Makefile design.json rtl tb checks flow views model tests eco signoff
ECO_INPUTS_sources = $(ECO_PATCHES) $(shell find $(ECO_COPY) -type f | sort)
$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/sources.md5
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch); done
	touch $@

# SYNTHESIS
# The base's synthesis script on the patched copy, which eco/design.json lists.
ECO_INPUTS_synth = flow/synth.tcl flow/synth_map.v eco/design.json eco/rtl.patch $(wildcard rtl/*.sv) views/clkmul_pll_slow_1p08V_125C.lib
$(ECO_BUILD)/stamps/synth.md5: $(ECO_SRC)/patched
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/stamps/synth.md5
	$(call ECO_STEP,synth,env BUILD=$(ECO_BUILD) DESIGN_JSON=eco/design.json $(YOSYS) -c flow/synth.tcl)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)

# BASE
# The change fits only the masks of release 1.2, so it stops unless the rebuilt base's final DEF and netlist are that
# release's (run route-31, commit beac2f4).
ECO_INPUTS_base = eco/base.md5 $(FINAL_DEF) $(FINAL_NETLIST)
$(ECO_BUILD)/stamps/base.md5: $(FINAL_DEF) $(FINAL_NETLIST)
$(ECO_BUILD)/base_checked: $(ECO_BUILD)/stamps/base.md5
	@cd $(BUILD) && md5sum --check $(abspath eco/base.md5) \
	  || { echo "eco: the base's final DEF or netlist is not release 1.2's"; exit 1; }
	touch $@

# CHANGE LIST
# The plan is made again from the base and must equal the committed list, which the edit applies.
ECO_ENV = ECO_BUILD=$(ECO_BUILD) ECO_BASE_ODB=$(FINAL_ODB)
ECO_INPUTS_plan = eco/plan.tcl eco/logic.tcl eco/apply.tcl flow/rc.tcl $(FLOW_COMMON) $(FINAL_ODB) $(SDC_FUNC) $(PLL_LIB)
$(ECO_BUILD)/stamps/plan.md5: $(ECO_BUILD)/base_checked
$(ECO_BUILD)/change_list.tsv: $(ECO_BUILD)/stamps/plan.md5
	$(call ECO_STEP,plan,env $(ECO_ENV) SDC=$(SDC_FUNC) $(OPENROAD) eco/plan.tcl)
	@cmp -s $@ eco/change_list.tsv || { diff eco/change_list.tsv $@ | head -20; \
	  echo "eco: the plan differs from eco/change_list.tsv"; exit 1; }

# EDIT
ECO_INPUTS_edit = eco/edit.tcl eco/apply.tcl eco/change_list.tsv $(FLOW_COMMON) $(FINAL_ODB)
$(ECO_BUILD)/stamps/edit.md5: $(ECO_BUILD)/change_list.tsv
$(ECO_BUILD)/edit.odb $(ECO_BUILD)/edit.def $(ECO_BUILD)/change_nets.txt &: $(ECO_BUILD)/stamps/edit.md5
	$(call ECO_STEP,edit,env $(ECO_ENV) ECO_CHANGE_LIST=eco/change_list.tsv $(OPENROAD) eco/edit.tcl)

.PHONY: eco-plan eco-edit
eco-plan: $(ECO_BUILD)/change_list.tsv
eco-edit: $(ECO_BUILD)/edit.odb

# ROUTE AND SPLICE
# The change nets are routed in a scratch session read from the edited DEF, with every other net held as special
# wires, and their wiring is spliced into the edited database. ECO_TOP_LAYER bounds the layers that they may use.
ECO_TOP_LAYER ?= Metal3
ECO_WIRES := $(ECO_BUILD)/eco1_wires.tcl
ECO_ROUTE_ENV = $(ECO_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
ECO_INPUTS_route = eco/route.tcl eco/wire_shapes.tcl flow/spef_opens.py $(FLOW_COMMON) $(ECO_BUILD)/edit.def \
  $(ECO_BUILD)/change_nets.txt $(PLL_LEF)
ECO_SETTINGS_route = THREADS=$(THREADS) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
$(ECO_BUILD)/stamps/route.md5: $(ECO_BUILD)/edit.def
$(ECO_WIRES): $(ECO_BUILD)/stamps/route.md5
	$(call ECO_STEP,route,env $(ECO_ROUTE_ENV) $(OPENROAD) eco/route.tcl)

ECO_INPUTS_splice = eco/splice.tcl eco/check.tcl eco/wire_shapes.tcl $(FLOW_COMMON) $(ECO_BUILD)/edit.odb $(ECO_BUILD)/change_nets.txt \
  $(ECO_WIRES) $(FINAL_ODB)
$(ECO_BUILD)/stamps/splice.md5: $(ECO_WIRES)
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/stamps/splice.md5
	$(call ECO_STEP,splice,env $(ECO_ROUTE_ENV) $(OPENROAD) eco/splice.tcl)

# The splice must stop on a copy of the edited database in which one held net has lost its wire and another a pin.
.PHONY: eco-route eco-splice eco-splice-selftest
eco-route: $(ECO_WIRES)
eco-splice: $(ECO_BUILD)/eco_route.odb
eco-splice-selftest: $(ECO_WIRES)
	@mkdir -p $(ECO_BUILD)/selftest
	SOURCE_DIR=$(ECO_BUILD) BAD_DIR=$(ECO_BUILD)/selftest/splice $(OPENROAD) tests/cases/splice_bad_edit.tcl \
	  > $(ECO_BUILD)/selftest/splice_bad_edit.log 2>&1
	@if env $(ECO_ROUTE_ENV) ECO_BUILD=$(ECO_BUILD)/selftest/splice $(OPENROAD) eco/splice.tcl \
	  > $(ECO_BUILD)/selftest/splice.log 2>&1; then echo "eco-splice-selftest: the splice passed a bad edit"; exit 1; fi
	@grep -q "FLOW ERROR: 2 nets outside the change differ from the base" $(ECO_BUILD)/selftest/splice.log \
	  || { echo "eco-splice-selftest: the splice did not name both faults"; exit 1; }
	@grep "^fault:" $(ECO_BUILD)/selftest/splice_bad_edit.log
	@grep "^splice: .*\(differs\|changed\)" $(ECO_BUILD)/selftest/splice.log
	@echo "eco-splice-selftest: the bad edit was refused"

# FINAL RESULTS
# The base's final stage on the spliced database gives the change's database, DEF, netlists and extraction, and the
# base's GDS script its stream, with fill redone on every layer; eco/masks.py then shows which layers differ.
ECO_FINAL_ODB := $(ECO_BUILD)/final.odb
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_INPUTS_final = flow/final.tcl flow/spef_opens.py $(FLOW_COMMON) $(ECO_BUILD)/eco_route.odb $(BUILD)/reports/decap.rpt \
  $(BUILD)/scan_chains.txt
$(ECO_BUILD)/stamps/final.md5: $(ECO_BUILD)/eco_route.odb
$(ECO_FINAL_ODB) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def &: $(ECO_BUILD)/stamps/final.md5
	$(call ECO_STEP,final,env BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl)
	mkdir -p $(ECO_BUILD)/reports && cp $(BUILD)/reports/decap.rpt $(ECO_BUILD)/reports/
	cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/

ECO_INPUTS_gds = flow/gds.py flow/settings.tcl $(ECO_FINAL_ODB) $(PLL_LEF)
$(ECO_BUILD)/stamps/gds.md5: $(ECO_FINAL_ODB)
$(ECO_FINAL_GDS): $(ECO_BUILD)/stamps/gds.md5
	$(call ECO_STEP,gds,env BUILD=$(ECO_BUILD) GDS_ODB=$(ECO_FINAL_ODB) GDS_OUT=$@ GDS_WORK=$(ECO_BUILD)/gds $(PYTHON) flow/gds.py)

# MASKS
# Every GDS layer of the change against the base's. ECO_MASK_LAYERS names the layers that the change may touch: those
# of the change nets' new wires (Metal1 to Metal3), and Via3 and Metal4, which the base wires of four change nets use
# (u_core.drop_event among them) and which go with those wires.
ECO_MASK_LAYERS ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
ECO_INPUTS_masks = eco/masks.py $(ECO_FINAL_GDS) $(FINAL_GDS)
ECO_SETTINGS_masks = ECO_MASK_LAYERS=$(ECO_MASK_LAYERS)
$(ECO_BUILD)/stamps/masks.md5: $(ECO_FINAL_GDS)
$(ECO_BUILD)/reports/masks.rpt: $(ECO_BUILD)/stamps/masks.md5
	@mkdir -p $(@D)
	$(call ECO_STEP,masks,$(PYTHON) eco/masks.py $(FINAL_GDS) $(ECO_FINAL_GDS) --allowed $(ECO_MASK_LAYERS) --threads $(THREADS))
	grep -E "^(layer|MASKS)" $(ECO_BUILD)/logs/masks.log > $@

# The comparison must fail on a copy of the base's GDS with one square added on TopMetal2, naming that layer alone,
# pass it once TopMetal2 is allowed, and stop on a file that cannot be read.
.PHONY: eco-masks eco-masks-selftest
eco-masks: $(ECO_BUILD)/reports/masks.rpt
	@cat $<
eco-masks-selftest:
	@mkdir -p $(ECO_BUILD)/selftest
	$(PYTHON) tests/cases/masks_added_shape.py $(FINAL_GDS) $(ECO_BUILD)/selftest/added_shape.gds
	@status=0; $(PYTHON) eco/masks.py $(FINAL_GDS) $(ECO_BUILD)/selftest/added_shape.gds --allowed $(ECO_MASK_LAYERS) \
	  --threads $(THREADS) > $(ECO_BUILD)/selftest/masks_frozen.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -qx "MASKS FAIL: 134/0 differ outside .*" $(ECO_BUILD)/selftest/masks_frozen.log \
	  || { echo "eco-masks-selftest: the added square was not found on 134/0 alone (status $$status)"; exit 1; }
	@$(PYTHON) eco/masks.py $(FINAL_GDS) $(ECO_BUILD)/selftest/added_shape.gds --allowed TopMetal2 --threads $(THREADS) \
	  > $(ECO_BUILD)/selftest/masks_allowed.log 2>&1 \
	  || { echo "eco-masks-selftest: the added square failed with TopMetal2 allowed"; exit 1; }
	@head -c 1000 $(FINAL_GDS) > $(ECO_BUILD)/selftest/cut.gds
	@status=0; $(PYTHON) eco/masks.py $(FINAL_GDS) $(ECO_BUILD)/selftest/cut.gds > $(ECO_BUILD)/selftest/masks_cut.log 2>&1 \
	  || status=$$?; test $$status -eq 2 || { echo "eco-masks-selftest: a cut GDS gave status $$status, not 2"; exit 1; }
	@grep -h "^layer\|^MASKS" $(ECO_BUILD)/selftest/masks_frozen.log $(ECO_BUILD)/selftest/masks_cut.log
	@echo "eco-masks-selftest: the added square failed, passed when allowed, and the cut file was refused"

# OWN CHECKS AND VIEWS
# Run from the patched copy, so that the gate-level bench, the idle power and the four-state check take the patched
# bench, on the change's database in $(ECO_BUILD). The change's own stages' self-tests follow.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD)) THREADS=$(THREADS)
.PHONY: eco-final eco-gds eco-own-checks eco-views
eco-final: $(ECO_FINAL_ODB)
eco-gds: $(ECO_FINAL_GDS)
ECO_SELFTESTS := eco-masks-selftest eco-splice-selftest
eco-own-checks: $(ECO_SRC)/patched
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check (revision 1)"; $(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_SELFTESTS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory THREADS=$(THREADS) $(ECO_BASE_OLD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of revision 1 failed:$$failed"; exit 1; fi; \
	echo "own checks of revision 1: all passed"
# The change's results are taken as they are, so that the copy's make never walks back into the base's stages.
ECO_RESULTS = $(foreach file,final.odb final.gds final.v final_pg.v final.def,-o $(abspath $(ECO_BUILD))/$(file))
eco-views: $(ECO_FINAL_GDS) $(ECO_SRC)/patched
	$(ECO_MAKE) $(ECO_RESULTS) views

# SIGN-OFF OF REVISION 1
# The change's own checks and views run beside its sign-off, as the base's do.
.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL_GDS) $(ECO_BUILD)/reports/masks.rpt $(ECO_SRC)/patched $(ECO_SYNTH_NETLIST)
	status=0; \
	( failed=0; $(MAKE) --no-print-directory THREADS=$(THREADS) $(ECO_BASE_OLD) eco-views || failed=1; \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) $(ECO_BASE_OLD) eco-own-checks || failed=1; exit $$failed ) \
	  > $(ECO_BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/vcs_chip_eco1.toml $(if $(RECORD),--record) || status=1; \
	wait $$checks || status=1; cat $(ECO_BUILD)/reports/masks.rpt $(ECO_BUILD)/logs/own_checks.log; exit $$status

# NEW PATHS
# Setup at the slow corner and hold at the fast one through each new cell, on the change's extraction.
.PHONY: eco-paths
eco-paths: $(ECO_FINAL_ODB)
	$(call ECO_STEP,paths_slow,env ECO_BUILD=$(ECO_BUILD) PATHS_CORNER=slow_1p08V_125C SDC=$(SDC_FUNC) $(OPENROAD) eco/paths.tcl)
	$(call ECO_STEP,paths_fast,env ECO_BUILD=$(ECO_BUILD) PATHS_CORNER=fast_1p32V_m40C SDC=$(SDC_FUNC) $(OPENROAD) eco/paths.tcl)
	@paste $(ECO_BUILD)/reports/paths_slow_1p08V_125C.tsv $(ECO_BUILD)/reports/paths_fast_1p32V_m40C.tsv | cut -f 1-4,7-8
