# wrc and wrc20: synthesis to a routed GDS, the checks of CI and the sign-off run
ROOT := $(CURDIR)
BUILD := build
# The flow scripts' folder: the machine's environment names it, and this is
# where it lies where the environment does not
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Blocks
# BLOCK=wrc (the default) is the 16-CU block, BLOCK=wrc20 the 20-CU one. Both
# share the RTL of the core, the constraints' base file and the flow's stage
# scripts; each has its own settings, floorplan, pins, build folder and
# sign-off configuration.
BLOCK ?= wrc
TOP := $(BLOCK)
ifeq ($(BLOCK),wrc20)
FLOW_DIR := $(BUILD)/wrc20/flow
FLOW_SETTINGS := flow/wrc20/settings.tcl
FLOORPLAN_SCRIPT := flow/wrc20/floorplan.tcl
PINS_SCRIPTS := flow/wrc20/pins.tcl
PORT_REGIONS_SCRIPT := flow/wrc20/port_regions.tcl
RTL_FILES ?= rtl/wrc_pkg.sv $(filter-out rtl/wrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_PARAMETERS :=
SCAN_CHAINS := 52
SIGNOFF_CONFIG ?= signoff/wrc20.toml
else ifeq ($(BLOCK),wrc)
FLOW_DIR := $(BUILD)/flow
FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_SCRIPT := flow/floorplan.tcl
PINS_SCRIPTS := flow/pins.tcl flow/pins_release_1.0.tcl
PORT_REGIONS_SCRIPT :=
RTL_FILES ?= rtl/wrc_pkg.sv $(filter-out rtl/wrc_pkg.sv rtl/wrc20.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_PARAMETERS = NumCu=$(NUM_CU)
SCAN_CHAINS := 48
SIGNOFF_CONFIG ?= signoff/wrc.toml
else
$(error BLOCK is wrc or wrc20, not $(BLOCK))
endif
FLOW_SDC := constraints/$(TOP)_flow.sdc
export FLOW_TOP := $(TOP)
export FLOW_SETTINGS
export FLOW_TIMER_SETTINGS = $(TIMER_SETTINGS)
SDC_FILES := $(FLOW_SDC) constraints/$(TOP)_base.sdc
THREADS := 8
KEEP_UNITS := 0
NUM_CU ?= 16

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/2_1_floorplan.odb
PINS_DB := $(FLOW_DIR)/2_2_pins.odb
POWER_GRID_DB := $(FLOW_DIR)/2_3_power_grid.odb
SCAN_DB := $(FLOW_DIR)/2_4_scan.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/3_1_global_place.odb
SCAN_CHAINS_DB := $(FLOW_DIR)/3_2_scan_chains.odb
PLACED_DB := $(FLOW_DIR)/3_3_detail_place.odb
GLOBAL_PLACE_DEF := $(FLOW_DIR)/3_1_global_place.def
GLOBAL_PLACE_NETLIST := $(FLOW_DIR)/3_1_global_place.v
SCAN_CHAINS_DEF := $(FLOW_DIR)/3_2_scan_chains.def
SCAN_CHAINS_NETLIST := $(FLOW_DIR)/3_2_scan_chains.v
SCAN_CHAINS_MAP := $(FLOW_DIR)/scan_chains.tsv
PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PICTURE := $(FLOW_DIR)/$(TOP)_placed.png
CLOCK_TREE_DB := $(FLOW_DIR)/4_1_clock_tree.odb
GLOBAL_ROUTE_DB := $(FLOW_DIR)/5_1_global_route.odb
ROUTED_DB := $(FLOW_DIR)/5_2_detail_route.odb
ECO_DB := $(FLOW_DIR)/6_1_eco.odb
FINAL_DB := $(FLOW_DIR)/6_2_final.odb
FINAL_DEF := $(FLOW_DIR)/$(TOP)_final.def
FINAL_NETLIST := $(FLOW_DIR)/$(TOP)_final.v
FINAL_GDS := $(FLOW_DIR)/$(TOP)_final.gds
ROUTED_PICTURE := $(FLOW_DIR)/$(TOP)_routed.png

.PHONY: all synth synth-counts synth-sizes floorplan pins power-grid scan global-place scan-chains place \
        ci-flow check-floorplan check-floorplan-bad check-scan-bad equiv equiv-synth early ci picture clock-tree \
        global-route route eco final gds routed-picture spare-picture signoff clean FORCE
all: gds

include tools/tools.mk
include scripts/releases.mk

# Release 2.1 is a metal-only change of release 2.0 (doc/eco-2.rst). With
# METAL_ECO=1 the flow's folder starts from release 2.0's routed database:
# placement, scan chains and clock tree are release 2.0's, and the change
# stage makes the patch of eco/ on spare cells. Synthesis still runs on the
# RTL, for equivalence. make release-2.1-layout runs it in build/eco/flow.
METAL_ECO ?= 0
METAL_DIR := $(BUILD)/eco/flow
METAL_BASE := $(BUILD)/release-2.0/src/build/flow
ECO_PATCH := eco/release-2.1.tcl
export ECO_PATCH
ifeq ($(METAL_ECO),1)
PLACED_DB := $(METAL_BASE)/3_3_detail_place.odb
PLACED_DEF := $(METAL_BASE)/wrc_placed.def
SCAN_CHAINS_DEF := $(METAL_BASE)/3_2_scan_chains.def
SCAN_CHAINS_NETLIST := $(METAL_BASE)/3_2_scan_chains.v
SCAN_CHAINS_MAP := $(METAL_BASE)/scan_chains.tsv
endif

# Content stamps
# A stage reruns when the hash of its inputs changes, not their dates: the
# stamp is rewritten only when the hash differs.
settings = sed -n '/^\# $(1)$$/,/^$$/p' $(FLOW_SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(1); $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
LAYOUT_COMMON := flow/setup.tcl $(FLOW_SETTINGS) $(TIMER_SETTINGS) $(SDC_FILES)

# Synthesis
$(FLOW_DIR)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call stamp,,echo threads $(THREADS) top $(TOP) parameters $(SYNTH_PARAMETERS);)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	$(call synthesize,$(RTL_FILES),$(FLOW_SDC),$(FLOW_DIR)/synth)

synth: $(SYNTH_NETLIST)

# Cells per unit, from a run that keeps the units apart
synth-counts:
	$(MAKE) KEEP_UNITS=1 FLOW_DIR=$(BUILD)/counts $(BUILD)/counts/synth/$(TOP).v
	@cat $(BUILD)/counts/synth/units.rpt

# Cells of the 16-CU core at each accepted size (12, 16 and 20 CUs)
synth-sizes:
	for size in 12 16 20; do \
	  $(MAKE) BLOCK=wrc NUM_CU=$$size FLOW_DIR=$(BUILD)/sizes/$$size $(BUILD)/sizes/$$size/synth/wrc.v || exit 1; \
	done

ifneq ($(METAL_ECO),1)
# Floorplan
$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPT) $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Floorplan);)

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.stamp
	$(call layout_stage,$(FLOORPLAN_SCRIPT),$(SYNTH_NETLIST),$@)

floorplan: $(SCAN_DB)

# Pins
$(FLOW_DIR)/pins.stamp: $(FLOORPLAN_DB) $(PINS_SCRIPTS) $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run);)

$(PINS_DB): $(FLOW_DIR)/pins.stamp
	$(call layout_stage,$(firstword $(PINS_SCRIPTS)),$(FLOORPLAN_DB),$@)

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

# Port registers at their edge, where the block has such a step
ifneq ($(PORT_REGIONS_SCRIPT),)
PORT_REGIONS_DB := $(FLOW_DIR)/2_5_port_regions.odb

$(FLOW_DIR)/port_regions.stamp: $(SCAN_DB) $(PORT_REGIONS_SCRIPT) $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Floorplan);)

$(PORT_REGIONS_DB): $(FLOW_DIR)/port_regions.stamp
	$(call layout_stage,$(PORT_REGIONS_SCRIPT),$(SCAN_DB),$@)

port-regions: $(PORT_REGIONS_DB)
else
PORT_REGIONS_DB := $(SCAN_DB)
endif

# Global placement
$(FLOW_DIR)/global_place.stamp: $(PORT_REGIONS_DB) flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement);)

$(GLOBAL_PLACE_DB) $(GLOBAL_PLACE_DEF) $(GLOBAL_PLACE_NETLIST) &: $(FLOW_DIR)/global_place.stamp
	$(call layout_stage,flow/global_place.tcl,$(PORT_REGIONS_DB),$(GLOBAL_PLACE_DB))

global-place: $(GLOBAL_PLACE_DB)

# Scan chains
$(FLOW_DIR)/scan_chains.stamp: $(GLOBAL_PLACE_DB) flow/scan_chains.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Scan);)

$(SCAN_CHAINS_DB) $(SCAN_CHAINS_DEF) $(SCAN_CHAINS_NETLIST) $(SCAN_CHAINS_MAP) &: $(FLOW_DIR)/scan_chains.stamp
	$(call layout_stage,flow/scan_chains.tcl,$(GLOBAL_PLACE_DB),$(SCAN_CHAINS_DB))

scan-chains: $(SCAN_CHAINS_DB)

# Repair and detailed placement
$(FLOW_DIR)/detail_place.stamp: $(SCAN_CHAINS_DB) flow/detail_place.tcl flow/spare_cells.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement);)

$(PLACED_DB) $(PLACED_DEF) &: $(FLOW_DIR)/detail_place.stamp
	$(call layout_stage,flow/detail_place.tcl,$(SCAN_CHAINS_DB),$(PLACED_DB))

place: $(PLACED_DEF)

# Clock tree, then timing repair on the built tree
$(FLOW_DIR)/clock_tree.stamp: $(PLACED_DB) flow/clock_tree.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement); $(call settings,Clock tree);)

$(CLOCK_TREE_DB): $(FLOW_DIR)/clock_tree.stamp
	$(call layout_stage,flow/clock_tree.tcl,$(PLACED_DB),$@)

clock-tree: $(CLOCK_TREE_DB)

# Global route
$(FLOW_DIR)/global_route.stamp: $(CLOCK_TREE_DB) flow/global_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement); $(call settings,Clock tree);)

$(GLOBAL_ROUTE_DB): $(FLOW_DIR)/global_route.stamp
	$(call layout_stage,flow/global_route.tcl,$(CLOCK_TREE_DB),$@)

global-route: $(GLOBAL_ROUTE_DB)

# Detailed route and fill
$(FLOW_DIR)/detail_route.stamp: $(GLOBAL_ROUTE_DB) flow/detail_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Clock tree);)

$(ROUTED_DB): $(FLOW_DIR)/detail_route.stamp
	$(call layout_stage,flow/detail_route.tcl,$(GLOBAL_ROUTE_DB),$@)

route: $(ROUTED_DB)

# Changes on the routed design
$(FLOW_DIR)/eco.stamp: $(ROUTED_DB) flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement); $(call settings,Clock tree);)

$(ECO_DB): $(FLOW_DIR)/eco.stamp
	$(call layout_stage,flow/eco.tcl,$(ROUTED_DB),$@)
else
# Release 2.0's stages, built in its own tree
$(PLACED_DB) $(PLACED_DEF) $(SCAN_CHAINS_DEF) $(SCAN_CHAINS_NETLIST) $(SCAN_CHAINS_MAP): release-2.0-layout

# The metal-only change on spare cells
$(FLOW_DIR)/eco.stamp: $(RELEASE_2.0_DB) eco/layout.tcl $(ECO_PATCH) $(LAYOUT_COMMON) FORCE | check-release-2.0-base
	$(call stamp,,$(call settings,Run); $(call settings,Routing);)

$(ECO_DB): $(FLOW_DIR)/eco.stamp
	$(call layout_stage,eco/layout.tcl,$(RELEASE_2.0_DB),$@)
endif

eco: $(ECO_DB)

# Final reports, DEF and netlist
$(FLOW_DIR)/final.stamp: $(ECO_DB) flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Clock tree);)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW_DIR)/final.stamp
	$(call layout_stage,flow/final.tcl,$(ECO_DB),$(FINAL_DB))

final: $(FINAL_DEF)

# GDS of the final layout
$(FINAL_GDS): $(FINAL_DEF)
	$(call merge_gds,$(FINAL_DEF),$@)

gds: $(FINAL_GDS)

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS)

# The same check must refuse a copy of the layout with one intake macro turned
# upside down, ld_valid moved to the south edge and the die 0.54 um wider,
# and name all three faults.
BAD_SOURCE_DEF ?= $(SCAN_CHAINS_DEF)
BAD_DEF := $(FLOW_DIR)/bad_floorplan.def
ifeq ($(BLOCK),wrc20)
BAD_DIE := 235440 117720
BAD_WIDER_DIE := 235980 117720
BAD_OUTLINE := 235.98 x 117.72
else
BAD_DIE := 218160 109080
BAD_WIDER_DIE := 218700 109080
BAD_OUTLINE := 218.70 x 109.08
endif
check-floorplan-bad: $(BAD_SOURCE_DEF)
	sed -e '/u_ram_low0/s/ FN ;/ S ;/' \
	    -e '/- ld_valid /,/;/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N/\1 ( \2 42 ) N/' \
	    -e 's/^DIEAREA ( 0 0 ) ( $(BAD_DIE) ) ;/DIEAREA ( 0 0 ) ( $(BAD_WIDER_DIE) ) ;/' $< > $(BAD_DEF)
	@if python3 scripts/check_floorplan.py --def $(BAD_DEF) --settings $(FLOW_SETTINGS) --global > $(BAD_DEF).log; then \
	  cat $(BAD_DEF).log; echo "check-floorplan-bad: the bad layout passed"; exit 1; fi
	@grep "^FAIL" $(BAD_DEF).log
	@grep -q "^FAIL macro orientation:.*u_ram_low0" $(BAD_DEF).log && grep -q "^FAIL pin sides:.*ld_valid on south" $(BAD_DEF).log \
	  && grep -q "^FAIL outline: die $(BAD_OUTLINE)" $(BAD_DEF).log \
	  || { echo "check-floorplan-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-floorplan-bad: refused as expected"

# The same check must refuse a copy of the stitched design with chains 0 and 1
# joined into one chain, and name that fault.
BAD_SCAN_DEF := $(FLOW_DIR)/bad_scan_chains.def
check-scan-bad: $(SCAN_CHAINS_DB)
	$(call layout_stage,scripts/join_scan_chains.tcl,$(SCAN_CHAINS_DB),$(BAD_SCAN_DEF))
	@if python3 scripts/check_floorplan.py --def $(BAD_SCAN_DEF) --settings $(FLOW_SETTINGS) --global > $(BAD_SCAN_DEF).log; then \
	  cat $(BAD_SCAN_DEF).log; echo "check-scan-bad: the bad chains passed"; exit 1; fi
	@grep "^FAIL" $(BAD_SCAN_DEF).log
	@grep -q "^FAIL scan chains:.*$$(($(SCAN_CHAINS) - 1)) chains" $(BAD_SCAN_DEF).log && grep -q "^FAIL scan chain length:.*chain 0 " $(BAD_SCAN_DEF).log \
	  || { echo "check-scan-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-scan-bad: refused as expected"

# CI: synthesis through scan stitching
ci-flow: $(SCAN_CHAINS_DEF)
	python3 scripts/check_floorplan.py --def $(SCAN_CHAINS_DEF) --settings $(FLOW_SETTINGS) --global
	$(MAKE) check-floorplan-bad
	$(MAKE) check-scan-bad

# Constraints and taps of the global placement, in every mode
early: $(SCAN_CHAINS_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(SCAN_CHAINS_DEF) --out $(BUILD)/signoff/$(TOP).early -j $(THREADS)

# Every check of a landing; SIGNOFF_ONLY names the sign-off groups it runs
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_ONLY=$(SIGNOFF_ONLY) \
	bash scripts/ci.sh

# Every check of sign-off on the final layout, then the project's own checks.
# The whole output goes to a log, and the verdicts are printed at the end.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_JOBS := 4
SIGNOFF_DIR := $(FLOW_DIR)/signoff
SIGNOFF_LOG := $(FLOW_DIR)/logs/signoff.log
SIGNOFF_RECORD ?=
# The layout that a [frozen] check starts from: release 1.0's for wrc,
# release 2.0's for its metal-only change, none for wrc20
ifeq ($(BLOCK),wrc20)
SIGNOFF_START :=
else
SIGNOFF_START := $(if $(filter 1,$(METAL_ECO)),$(RELEASE_2.0_LAYOUT),$(RELEASE_1.0_LAYOUT))
endif
signoff-run: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST) views-release $(SIGNOFF_START)
	@mkdir -p $(FLOW_DIR)/logs
	@echo "signoff: running $(SIGNOFF_CONFIG), log in $(SIGNOFF_LOG)"
	@signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) $(if $(SIGNOFF_START),-D base=$(dir $(SIGNOFF_START))) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR) > $(SIGNOFF_LOG) 2>&1; \
	  status=$$?; grep -E "^(FAIL|OPEN|ERROR)|^SIGNOFF" $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory checks FLOW_DIR=$(FLOW_DIR) METAL_ECO=$(METAL_ECO) || status=1; \
	  exit $$status

# Sign-off of the newest release, wrc20 release 1.0: the layout from the RTL,
# sign-off of signoff/wrc20.toml, the project's own checks and the
# equivalence of the final netlist with the RTL
WRC20_MAKE := $(MAKE) --no-print-directory BLOCK=wrc20
.PHONY: signoff signoff-layout signoff-wrc-eco2 release-2.1-layout
signoff:
	@status=0; \
	  $(WRC20_MAKE) signoff-run || status=1; \
	  $(WRC20_MAKE) equiv EQUIV_NETLIST=$(BUILD)/wrc20/flow/wrc20_final.v EQUIV_DIR=$(BUILD)/wrc20/flow/equiv_final || status=1; \
	  exit $$status

# wrc release 2.1 in this tree: release 2.0 rebuilt from its commit, the
# metal-only change, sign-off of signoff/wrc-eco2.toml, the project's own
# checks, the checks of the change and the equivalence of its netlist with
# the RTL. make release-2.1 rebuilds it from its own commit instead.
METAL_MAKE := $(MAKE) --no-print-directory METAL_ECO=1 FLOW_DIR=$(METAL_DIR)
release-2.1-layout:
	$(METAL_MAKE) gds

signoff-wrc-eco2: release-2.1-layout
	@status=0; \
	  $(METAL_MAKE) SIGNOFF_CONFIG=signoff/wrc-eco2.toml signoff-run || status=1; \
	  $(METAL_MAKE) check-metal-only || status=1; \
	  $(METAL_MAKE) equiv EQUIV_NETLIST=$(METAL_DIR)/wrc_final.v EQUIV_DIR=$(METAL_DIR)/equiv || status=1; \
	  exit $$status

# Equivalence of the synthesis netlist with the RTL, in under a minute: a
# quick proof of the RTL and its synthesis, which also fails where the RTL
# reads past the end of an array (a value that each synthesis fills in its
# own way). CI runs it for wrc20.
equiv-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_DIR=$(FLOW_DIR)/equiv-synth

# Sign-off of the block's layout from the RTL (SIGNOFF_CONFIG)
signoff-layout: signoff-run

# Pictures of the placed and routed designs
picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	$(call picture,$(PLACED_DEF),$@)

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	$(call picture,$(FINAL_DEF),$@,M5 M6 M7 V5 V6)

# The final layout with its spare cells highlighted
SPARE_PICTURE := $(FLOW_DIR)/$(TOP)_spares.png
spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL_DEF) flow/spare_picture.tcl
	$(call picture_with,flow/spare_picture.tcl,$(FINAL_DEF),$@)

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/counts

# Own checks
include scripts/checks.mk
include scripts/handoff.mk
include scripts/reports.mk
include scripts/eco.mk
include scripts/ports.mk

# Hand-off views
# Each corner's timing model comes from a session of its own: with several
# corners loaded, every model takes the slow corner's clock-to-output times.
# The models are written in functional mode without driving cells on the ports.
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_SDC := constraints/$(TOP)_views.sdc
VIEW_CORNERS := SS TT FF
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_CONSTRAINTS := $(foreach mode,func shift bist base,$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEW_TIMING) $(VIEWS_DIR)/$(TOP).v $(VIEW_CONSTRAINTS)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_SS.spef &: $(FINAL_DB) flow/views.tcl $(VIEWS_SDC) $(LAYOUT_COMMON)
	$(call corner_views,SS,$(FINAL_DB),$(VIEWS_DIR)/$(TOP)_SS.lib,$(VIEWS_SDC),$(VIEWS_DIR)/$(TOP).lef)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DB) flow/views.tcl $(VIEWS_SDC) $(LAYOUT_COMMON)
	$(call corner_views,$*,$(FINAL_DB),$(VIEWS_DIR)/$(TOP)_$*.lib,$(VIEWS_SDC))

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)
	@for supply in VDD VSS; do \
	  sed -n "/^  PIN $$supply$$/,/^  END $$supply$$/p" $(VIEWS_DIR)/$(TOP).lef | grep -q "LAYER M9" \
	    || { echo "views: $$supply has no M9 pin in the abstract"; exit 1; }; \
	done
	@ls -l $(VIEW_FILES)
