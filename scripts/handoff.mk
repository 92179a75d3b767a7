# Hand-off package of the final layout, the scan and BIST maps, and checks of each view

# The Makefile names the views folder further down, so the path is repeated here.
HANDOFF_VIEWS := $(FLOW_DIR)/views
RELEASE_DIR := $(HANDOFF_VIEWS)/release
MAPS_DIR := $(HANDOFF_VIEWS)/maps
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_REPORTS := $(FLOW_DIR)/reports/handoff
VIEW_CHECK_DIR := $(CHECK_DIR)/views
SIGNOFF_REPORT := $(SIGNOFF_DIR)/report.json

.PHONY: handoff handoff-package test-maps test-maps-bad views-release views-commit shift-views bist-views check-views check-views-bad \
        check-lef check-lef-bad check-liberty check-liberty-bad check-sdc check-sdc-bad

# Shift-mode and bist-mode timing models
# The same corner's parasitics as the functional view, read back from its SPEF.
SHIFT_CORNERS := SS FF
BIST_CORNERS := SS TT FF
SHIFT_VIEWS_SDC := constraints/$(TOP)_views_shift.sdc
BIST_VIEWS_SDC := constraints/$(TOP)_views_bist.sdc

$(HANDOFF_VIEWS)/shift/$(TOP)_%.lib: $(FINAL_DB) $(HANDOFF_VIEWS)/$(TOP)_%.spef flow/mode_views.tcl $(SHIFT_VIEWS_SDC) $(LAYOUT_COMMON)
	$(call mode_views,shift,$*,$(FINAL_DB),$(HANDOFF_VIEWS)/$(TOP)_$*.spef,$(SHIFT_VIEWS_SDC),$@)

$(HANDOFF_VIEWS)/bist/$(TOP)_%.lib: $(FINAL_DB) $(HANDOFF_VIEWS)/$(TOP)_%.spef flow/mode_views.tcl $(BIST_VIEWS_SDC) $(LAYOUT_COMMON)
	$(call mode_views,bist,$*,$(FINAL_DB),$(HANDOFF_VIEWS)/$(TOP)_$*.spef,$(BIST_VIEWS_SDC),$@)

shift-views: $(foreach corner,$(SHIFT_CORNERS),$(HANDOFF_VIEWS)/shift/$(TOP)_$(corner).lib)
bist-views: $(foreach corner,$(BIST_CORNERS),$(HANDOFF_VIEWS)/bist/$(TOP)_$(corner).lib)

# Release views
# Each carries one header line of its own in place of the tool's, which names
# the tool's build. The line holds no date, path or commit, so a rebuild from
# another checkout gives the same file.
lib_header = $(TOP) timing model, mode $(1), corner $(2): final netlist $(TOP)_final.v, parasitics $(TOP)_$(2).spef of the final layout, SDC $(3) without driving cells; written by $(4) and scripts/view_header.py

RELEASE_LIBS := $(foreach corner,SS TT FF,$(RELEASE_DIR)/$(TOP)_func_$(corner).lib) \
                $(foreach corner,$(SHIFT_CORNERS),$(RELEASE_DIR)/$(TOP)_shift_$(corner).lib) \
                $(foreach corner,$(BIST_CORNERS),$(RELEASE_DIR)/$(TOP)_bist_$(corner).lib)
RELEASE_SDCS := $(foreach mode,base func shift bist,$(RELEASE_DIR)/$(TOP)_$(mode).sdc)
RELEASE_VIEWS := $(RELEASE_DIR)/$(TOP).lef $(RELEASE_LIBS) $(RELEASE_SDCS)

$(RELEASE_DIR)/$(TOP)_func_%.lib: $(HANDOFF_VIEWS)/$(TOP)_%.lib scripts/view_header.py scripts/handoff.mk
	@mkdir -p $(dir $@)
	python3 scripts/view_header.py $< $@ --header "$(call lib_header,func,$*,constraints/$(TOP)_views.sdc,flow/views.tcl)"

$(RELEASE_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_VIEWS)/shift/$(TOP)_%.lib scripts/view_header.py scripts/handoff.mk
	@mkdir -p $(dir $@)
	python3 scripts/view_header.py $< $@ --header "$(call lib_header,shift,$*,$(SHIFT_VIEWS_SDC),flow/mode_views.tcl)"

$(RELEASE_DIR)/$(TOP)_bist_%.lib: $(HANDOFF_VIEWS)/bist/$(TOP)_%.lib scripts/view_header.py scripts/handoff.mk
	@mkdir -p $(dir $@)
	python3 scripts/view_header.py $< $@ --header "$(call lib_header,bist,$*,$(BIST_VIEWS_SDC),flow/mode_views.tcl)"

$(RELEASE_DIR)/$(TOP).lef: $(HANDOFF_VIEWS)/$(TOP).lef scripts/view_header.py scripts/handoff.mk
	@mkdir -p $(dir $@)
	python3 scripts/view_header.py $< $@ --header "$(TOP) abstract of the final layout: outline, signal pins, supply straps on M9, the whole outline obstructed on M1 to M9; written by flow/views.tcl and scripts/view_header.py"

$(RELEASE_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc scripts/view_header.py scripts/handoff.mk
	@mkdir -p $(dir $@)
	python3 scripts/view_header.py $< $@ --header "$(TOP) constraints, copied from constraints/$(TOP)_$*.sdc by scripts/view_header.py"

views-release: $(RELEASE_VIEWS)

# Committed copies of the release views and of the test maps, one folder and
# one map document a release
RELEASE_NAME ?= $(if $(filter wrc20,$(BLOCK)),wrc20-1.0,2.1)
views-commit: $(RELEASE_VIEWS) $(MAPS_DIR)/test_maps.rst
	@mkdir -p views/$(RELEASE_NAME)
	cp $(RELEASE_VIEWS) views/$(RELEASE_NAME)/
	cp $(MAPS_DIR)/test_maps.rst doc/test_maps-$(RELEASE_NAME).rst

# Scan and BIST maps
MAP_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MAP_FILES := $(MAPS_DIR)/test_maps.rst $(MAPS_DIR)/scan_map.tsv $(MAPS_DIR)/bist_map.tsv

$(MAP_FILES) &: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS_MAP) scripts/test_maps.py
	@mkdir -p $(MAPS_DIR)
	python3 scripts/test_maps.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --chains $(SCAN_CHAINS_MAP) \
	  $(addprefix --lef ,$(MAP_LEFS)) --flow-dir $(FLOW_DIR) --block $(TOP) \
	  --rst $(MAPS_DIR)/test_maps.rst --scan-tsv $(MAPS_DIR)/scan_map.tsv --bist-tsv $(MAPS_DIR)/bist_map.tsv

test-maps: $(MAP_FILES)

# The final netlist with the SI pins of chain 5's flop 20 and chain 6's flop
# 100 swapped must stop the generator, since chain 5 then ends on scan_out[6].
BAD_MAP_NETLIST := $(MAPS_DIR)/bad/$(TOP)_swapped.v
test-maps-bad: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS_MAP)
	@mkdir -p $(dir $(BAD_MAP_NETLIST))
	python3 tests/cases/swap_scan_inputs.py $(FINAL_NETLIST) $(SCAN_CHAINS_MAP) $(BAD_MAP_NETLIST) --flops 5:20 6:100
	@if python3 scripts/test_maps.py --netlist $(BAD_MAP_NETLIST) --def $(FINAL_DEF) --chains $(SCAN_CHAINS_MAP) \
	    $(addprefix --lef ,$(MAP_LEFS)) --flow-dir $(FLOW_DIR) > $(BAD_MAP_NETLIST).log 2>&1; then \
	  cat $(BAD_MAP_NETLIST).log; echo "test-maps-bad: the swapped chains were mapped"; exit 1; fi
	@cat $(BAD_MAP_NETLIST).log
	@grep -q "^test maps: scan_in\[5\] reaches scan_out\[6\]" $(BAD_MAP_NETLIST).log \
	  || { echo "test-maps-bad: refused for the wrong reason"; exit 1; }
	@echo "test-maps-bad: refused as expected"


# Netlist with the physical-only cells
PHYSICAL_NETLIST := $(HANDOFF_VIEWS)/$(TOP)_physical.v

$(PHYSICAL_NETLIST): $(FINAL_DB) flow/physical_netlist.tcl
	$(call physical_netlist,$(FINAL_DB),$@)

# Package
# The folder is built anew each time, and the manifest is written last, so a
# folder without one is incomplete. The timing and power reports come from
# their own targets and are never left out: a missing folder stops the build.
HANDOFF_SPEFS := $(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/$(TOP)_$(corner).spef)

# The package carries the sign-off summary, so a build without a sign-off
# run makes one first. The package itself is built by a second make, which
# reads the build folder as the sign-off run left it: the power figures
# follow the final database only once it exists.
handoff:
	@test -f $(SIGNOFF_REPORT) || $(MAKE) signoff
	$(MAKE) handoff-package

handoff-package: $(FINAL_GDS) $(FINAL_NETLIST) $(PHYSICAL_NETLIST) $(RELEASE_VIEWS) $(HANDOFF_SPEFS) $(MAP_FILES) \
                 $(SIGNOFF_REPORT) timing-reports power-reports
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef \
	  $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/maps $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/signoff
	cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/$(TOP).gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/netlist/$(TOP).v
	cp $(PHYSICAL_NETLIST) $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
	cp $(RELEASE_DIR)/$(TOP).lef $(HANDOFF_DIR)/lef/
	cp $(RELEASE_LIBS) $(HANDOFF_DIR)/lib/
	cp $(HANDOFF_SPEFS) $(HANDOFF_DIR)/spef/
	cp $(RELEASE_SDCS) $(HANDOFF_DIR)/sdc/
	cp $(MAP_FILES) $(HANDOFF_DIR)/maps/
	python3 scripts/signoff_summary.py $(SIGNOFF_REPORT) $(HANDOFF_DIR)/signoff/ir_drc_lvs.txt \
	  --layout $(HANDOFF_DIR)/gds/$(TOP).gds $(FINAL_DEF)
	@for kind in timing power; do \
	  if [ -z "$$(ls -A $(HANDOFF_REPORTS)/$$kind 2>/dev/null)" ]; then \
	    echo "handoff: no $$kind reports in $(HANDOFF_REPORTS)/$$kind"; exit 1; fi; \
	  cp -r $(HANDOFF_REPORTS)/$$kind $(HANDOFF_DIR)/reports/$$kind || exit 1; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --flow-dir $(FLOW_DIR)

# Abstract: pin edges and layers, supplies, and a read by the layout tool
check-lef: $(RELEASE_DIR)/$(TOP).lef $(FINAL_NETLIST)
	python3 scripts/check_lef.py $< --netlist $(FINAL_NETLIST)
	$(call read_abstract,$<,$(VIEW_CHECK_DIR)/read_abstract.log)

# A copy with ld_valid on M3 and without the VSS pin must fail on both.
BAD_LEF := $(VIEW_CHECK_DIR)/bad/$(TOP).lef
check-lef-bad: $(RELEASE_DIR)/$(TOP).lef $(FINAL_NETLIST)
	@mkdir -p $(dir $(BAD_LEF))
	sed -e '/^  PIN ld_valid$$/,/^  END ld_valid$$/s/LAYER M5 ;/LAYER M3 ;/' -e '/^  PIN VSS$$/,/^  END VSS$$/d' $< > $(BAD_LEF)
	@if python3 scripts/check_lef.py $(BAD_LEF) --netlist $(FINAL_NETLIST) > $(BAD_LEF).log; then \
	  cat $(BAD_LEF).log; echo "check-lef-bad: the bad abstract passed"; exit 1; fi
	@grep "^FAIL" $(BAD_LEF).log
	@grep -q "^FAIL pin edges:.*ld_valid on north M3, wants north M5" $(BAD_LEF).log && grep -q "^FAIL supply VSS: no pin" $(BAD_LEF).log \
	  || { echo "check-lef-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-lef-bad: refused as expected"

# Timing models against flat timing of the final layout
# Each model is read into the timer behind a one-instance top, with the mode's
# port delays taken from the clock edge at the port, and the worst setup and
# hold slack of every port is compared with the same figure from the layout
# and its SPEF at the model's corner. The resets carry a bound across the block
# instead of a port budget, which a model can't hold, so they are left out; and
# only the clocks' path groups are compared (flow/port_slacks.tcl), since the
# crossing bound between fclk and tck, which scan_en meets at the test-clock
# chain in mode bist, is such a bound too.
LIBERTY_VIEWS := func_SS func_TT func_FF $(addprefix shift_,$(SHIFT_CORNERS)) $(addprefix bist_,$(BIST_CORNERS))
PORT_TOLERANCE := 2
UNBUDGETED_PORTS := rst_n tap_trst_n
MODEL_WRAPPER := $(VIEW_CHECK_DIR)/$(TOP)_top.v

$(MODEL_WRAPPER): $(FINAL_NETLIST) scripts/model_wrapper.py
	@mkdir -p $(dir $@)
	python3 scripts/model_wrapper.py $< $@ $(TOP)

# $(call liberty_check,mode,corner)
define liberty_check
.PHONY: check-liberty-$(1)_$(2)
check-liberty-$(1)_$(2): $(RELEASE_DIR)/$(TOP)_$(1)_$(2).lib $(HANDOFF_VIEWS)/$(TOP)_$(2).spef $(FINAL_DB) $(MODEL_WRAPPER) \
                         flow/port_slacks.tcl scripts/compare_port_slacks.py
	$$(call port_slacks,layout,$(1),$(2),$(VIEW_CHECK_DIR)/$(1)_$(2)/layout.txt,FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$(HANDOFF_VIEWS)/$(TOP)_$(2).spef FLOW_BASE_SDC=constraints/$(TOP)_base.sdc)
	$$(call port_slacks,model,$(1),$(2),$(VIEW_CHECK_DIR)/$(1)_$(2)/model.txt,FLOW_LIBERTY=$(RELEASE_DIR)/$(TOP)_$(1)_$(2).lib FLOW_WRAPPER=$(MODEL_WRAPPER) FLOW_BASE_SDC=constraints/$(TOP)_base.sdc)
	python3 scripts/compare_port_slacks.py $(VIEW_CHECK_DIR)/$(1)_$(2)/layout.txt $(VIEW_CHECK_DIR)/$(1)_$(2)/model.txt \
	  --tolerance $(PORT_TOLERANCE) --skip $(UNBUDGETED_PORTS) --what "$(TOP)_$(1)_$(2).lib against the final layout"
endef
$(foreach view,$(LIBERTY_VIEWS),$(eval $(call liberty_check,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

check-liberty: $(addprefix check-liberty-,$(LIBERTY_VIEWS))

# The FF model must fail against the layout at SS, and a model cut short must
# fail to read.
BAD_LIBERTY := $(VIEW_CHECK_DIR)/bad/$(TOP)_func_SS.lib
check-liberty-bad: check-liberty-func_SS check-liberty-func_FF
	@mkdir -p $(dir $(BAD_LIBERTY))
	@if python3 scripts/compare_port_slacks.py $(VIEW_CHECK_DIR)/func_SS/layout.txt $(VIEW_CHECK_DIR)/func_FF/model.txt \
	    --tolerance $(PORT_TOLERANCE) --skip $(UNBUDGETED_PORTS) --what "$(TOP)_func_FF.lib against the layout at SS" > $(BAD_LIBERTY).corner.log; then \
	  cat $(BAD_LIBERTY).corner.log; echo "check-liberty-bad: the FF model passed at SS"; exit 1; fi
	@tail -1 $(BAD_LIBERTY).corner.log
	head -c 200000 $(RELEASE_DIR)/$(TOP)_func_SS.lib > $(BAD_LIBERTY)
	@if $(call port_slacks_run,model,func,SS,$(VIEW_CHECK_DIR)/bad/model.txt,FLOW_LIBERTY=$(BAD_LIBERTY) FLOW_WRAPPER=$(MODEL_WRAPPER) FLOW_BASE_SDC=constraints/$(TOP)_base.sdc); then \
	  echo "check-liberty-bad: the cut model was read"; exit 1; fi
	@grep -m1 -E "^(Error|\[ERROR)" $(VIEW_CHECK_DIR)/bad/model.log
	@echo "check-liberty-bad: refused as expected"

# Constraints of each mode on the final netlist
SDC_MODES := func shift bist

# $(call sdc_check,mode)
define sdc_check
.PHONY: check-sdc-$(1)
check-sdc-$(1): $(RELEASE_DIR)/$(TOP)_$(1).sdc $(RELEASE_DIR)/$(TOP)_base.sdc $(FINAL_NETLIST) flow/check_sdc.tcl
	$$(call sdc_on_netlist,$(FINAL_NETLIST),$(RELEASE_DIR)/$(TOP)_$(1).sdc,$(VIEW_CHECK_DIR)/sdc_$(1).log)
	@echo "check-sdc-$(1): $(TOP)_$(1).sdc reads on $(FINAL_NETLIST) with every object matched"
endef
$(foreach mode,$(SDC_MODES),$(eval $(call sdc_check,$(mode))))

check-sdc: $(addprefix check-sdc-,$(SDC_MODES))

# A copy of the functional SDC with a misspelt port and a pin that does not
# exist must fail.
BAD_SDC_DIR := $(VIEW_CHECK_DIR)/bad/sdc
check-sdc-bad: $(RELEASE_DIR)/$(TOP)_func.sdc $(RELEASE_DIR)/$(TOP)_base.sdc $(FINAL_NETLIST)
	@mkdir -p $(BAD_SDC_DIR)
	cp $(RELEASE_DIR)/$(TOP)_base.sdc $(BAD_SDC_DIR)/
	{ cat $(RELEASE_DIR)/$(TOP)_func.sdc; echo 'set_input_delay -clock fclk 100 [get_ports ld_vaild]'; \
	  echo 'set_false_path -to [get_pins u_regs.status_copy_q/D]'; } > $(BAD_SDC_DIR)/$(TOP)_func.sdc
	$(call sdc_on_netlist_run,$(FINAL_NETLIST),$(BAD_SDC_DIR)/$(TOP)_func.sdc,$(BAD_SDC_DIR)/sdc_func.log) || { tail -20 $(BAD_SDC_DIR)/sdc_func.log; exit 1; }
	@if ( $(let FLOW_SDC,$(BAD_SDC_DIR)/$(TOP)_func.sdc,$(call unmatched_constraints,$(BAD_SDC_DIR)/sdc_func.log)) ) > $(BAD_SDC_DIR)/verdict.log; then \
	  echo "check-sdc-bad: the bad SDC read clean"; exit 1; fi
	@cat $(BAD_SDC_DIR)/verdict.log
	@test $$(grep -cE "STA-03(63|66)" $(BAD_SDC_DIR)/sdc_func.log) -eq 2 || { echo "check-sdc-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-sdc-bad: refused as expected"

check-views: check-lef check-liberty check-sdc test-maps
	@mkdir -p $(CHECK_DIR)
	@echo "PASS check-views: abstract pins and supplies, $(words $(LIBERTY_VIEWS)) timing models within $(PORT_TOLERANCE) ps of flat timing, $(words $(SDC_MODES)) mode SDCs matched on $(FINAL_NETLIST), scan and BIST maps traced" \
	  | tee $(CHECK_DIR)/check-views.txt

check-views-bad: check-lef-bad check-liberty-bad check-sdc-bad test-maps-bad
