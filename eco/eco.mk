# REVISION 1
# A metal-only change on release 1.2's base layers. The patched RTL and bench are a copy under $(ECO_BUILD)/src,
# and the base's own sources and scripts are read as they are.
ECO_BUILD := build/vcs_chip_eco1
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
ECO_INPUTS_sources = $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/sources.md5
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch); done
	touch $@

# SYNTHESIS
# The base's synthesis script on the patched copy, which eco/design.json lists.
ECO_INPUTS_synth = flow/synth.tcl flow/synth_map.v eco/design.json $(ECO_INPUTS_sources) views/clkmul_pll_slow_1p08V_125C.lib
$(ECO_BUILD)/stamps/synth.md5: $(ECO_SRC)/patched
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/stamps/synth.md5
	$(call ECO_STEP,synth,env BUILD=$(ECO_BUILD) DESIGN_JSON=eco/design.json $(YOSYS) -c flow/synth.tcl)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)
