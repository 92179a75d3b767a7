# wrc: synthesis to a placed design, and the checks of CI
ROOT := $(CURDIR)
BUILD := build
FLOW_DIR := $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES ?= rtl/wrc_pkg.sv $(filter-out rtl/wrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/wrc_flow.sdc
SDC_FILES := constraints/wrc_flow.sdc constraints/wrc_base.sdc
THREADS := 8
KEEP_UNITS := 0
NUM_CU ?= 16

SYNTH_NETLIST := $(FLOW_DIR)/synth/wrc.v
FLOORPLAN_DB := $(FLOW_DIR)/2_1_floorplan.odb
PINS_DB := $(FLOW_DIR)/2_2_pins.odb
POWER_GRID_DB := $(FLOW_DIR)/2_3_power_grid.odb
SCAN_DB := $(FLOW_DIR)/2_4_scan.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/3_1_global_place.odb
PLACED_DB := $(FLOW_DIR)/3_2_detail_place.odb
GLOBAL_PLACE_DEF := $(FLOW_DIR)/3_1_global_place.def
GLOBAL_PLACE_NETLIST := $(FLOW_DIR)/3_1_global_place.v
PLACED_DEF := $(FLOW_DIR)/wrc_placed.def
PICTURE := $(FLOW_DIR)/wrc_placed.png

.PHONY: all synth synth-counts synth-sizes floorplan pins power-grid scan global-place place ci-flow \
        check-floorplan check-floorplan-bad equiv early ci picture clean FORCE
all: place

include tools/tools.mk

# Content stamps
# A stage reruns when the hash of its inputs changes, not their dates: the
# stamp is rewritten only when the hash differs.
settings = sed -n '/^\# $(1)$$/,/^$$/p' flow/settings.tcl
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(1); $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
LAYOUT_COMMON := flow/setup.tcl $(SDC_FILES)

# Synthesis
$(FLOW_DIR)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call stamp,,echo threads $(THREADS) cus $(NUM_CU);)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	$(call synthesize,$(RTL_FILES),$(FLOW_SDC),$(FLOW_DIR)/synth)

synth: $(SYNTH_NETLIST)

# Cells per unit, from a run that keeps the units apart
synth-counts:
	$(MAKE) KEEP_UNITS=1 FLOW_DIR=$(BUILD)/counts $(BUILD)/counts/synth/wrc.v
	@cat $(BUILD)/counts/synth/units.rpt

# Cells at each accepted size (12, 16 and 20 CUs), for the choice of NUM_CU
synth-sizes:
	for size in 12 16 20; do \
	  $(MAKE) NUM_CU=$$size FLOW_DIR=$(BUILD)/sizes/$$size $(BUILD)/sizes/$$size/synth/wrc.v || exit 1; \
	done

# Floorplan
$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Floorplan);)

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.stamp
	$(call layout_stage,flow/floorplan.tcl,$(SYNTH_NETLIST),$@)

floorplan: $(SCAN_DB)

# Pins
$(FLOW_DIR)/pins.stamp: $(FLOORPLAN_DB) flow/pins.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run);)

$(PINS_DB): $(FLOW_DIR)/pins.stamp
	$(call layout_stage,flow/pins.tcl,$(FLOORPLAN_DB),$@)

pins: $(PINS_DB)

# Power grid
$(FLOW_DIR)/power_grid.stamp: $(PINS_DB) flow/power_grid.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run);)

$(POWER_GRID_DB): $(FLOW_DIR)/power_grid.stamp
	$(call layout_stage,flow/power_grid.tcl,$(PINS_DB),$@)

power-grid: $(POWER_GRID_DB)

# Scan flops
$(FLOW_DIR)/scan.stamp: $(POWER_GRID_DB) flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run);)

$(SCAN_DB): $(FLOW_DIR)/scan.stamp
	$(call layout_stage,flow/scan_swap.tcl,$(POWER_GRID_DB),$@)

scan: $(SCAN_DB)

# Global placement
$(FLOW_DIR)/global_place.stamp: $(SCAN_DB) flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement);)

$(GLOBAL_PLACE_DB) $(GLOBAL_PLACE_DEF) $(GLOBAL_PLACE_NETLIST) &: $(FLOW_DIR)/global_place.stamp
	$(call layout_stage,flow/global_place.tcl,$(SCAN_DB),$(GLOBAL_PLACE_DB))

global-place: $(GLOBAL_PLACE_DB)

# Repair and detailed placement
$(FLOW_DIR)/detail_place.stamp: $(GLOBAL_PLACE_DB) flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement);)

$(PLACED_DB) $(PLACED_DEF) &: $(FLOW_DIR)/detail_place.stamp
	$(call layout_stage,flow/detail_place.tcl,$(GLOBAL_PLACE_DB),$(PLACED_DB))

place: $(PLACED_DEF)

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

# The same check must refuse a copy of the layout with one intake macro turned
# upside down and ld_valid moved to the south edge, and name both faults.
BAD_SOURCE_DEF ?= $(GLOBAL_PLACE_DEF)
BAD_DEF := $(FLOW_DIR)/bad_floorplan.def
check-floorplan-bad: $(BAD_SOURCE_DEF)
	sed -e '/u_ram_low0/s/ FN ;/ S ;/' \
	    -e '/- ld_valid /,/;/s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 42 ) N/' $< > $(BAD_DEF)
	@if python3 scripts/check_floorplan.py --def $(BAD_DEF) --settings flow/settings.tcl --global > $(BAD_DEF).log; then \
	  cat $(BAD_DEF).log; echo "check-floorplan-bad: the bad layout passed"; exit 1; fi
	@grep "^FAIL" $(BAD_DEF).log
	@grep -q "^FAIL macro orientation:.*u_ram_low0" $(BAD_DEF).log && grep -q "^FAIL pin sides:.*ld_valid on south" $(BAD_DEF).log \
	  || { echo "check-floorplan-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-floorplan-bad: refused as expected"

# CI: synthesis through global placement
ci-flow: $(GLOBAL_PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(GLOBAL_PLACE_DEF) --settings flow/settings.tcl --global
	$(MAKE) check-floorplan-bad

# Constraints and taps of the global placement, in every mode
SIGNOFF_CONFIG := signoff/wrc.toml
early: $(GLOBAL_PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACE_DEF) --out $(BUILD)/signoff/wrc.early -j $(THREADS)

# Every check of a landing; SIGNOFF_ONLY names the sign-off groups it runs
SIGNOFF_ONLY ?= lock,design,bench
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_ONLY=$(SIGNOFF_ONLY) \
	bash scripts/ci.sh

# Picture of the placed design
picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	$(call picture,$(PLACED_DEF),$@)

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/counts
