# Tools of the flow: gatesyn synthesizes, laypnr places, eqcheck proves the
# netlist against the RTL and openroad draws pictures.
# Included by the Makefile, which names the stages and their inputs.
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad

# $(call synthesize,rtl files,sdc,output folder)
define synthesize
	@mkdir -p $(3)
	WRC_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM WRC_SYNTH_DIR=$(3) WRC_THREADS=$(THREADS) \
	WRC_SDC=$(2) WRC_RTL="$(1)" WRC_KEEP_UNITS=$(KEEP_UNITS) WRC_TOP=$(TOP) WRC_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(3)/synth.log || true
endef

# $(call layout_stage,script,input,output)
define layout_stage
	@mkdir -p $(dir $(3)) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_NETLIST=$(2) FLOW_SDC=$(FLOW_SDC) FLOW_REPORTS=$(FLOW_DIR)/reports \
	FLOW_TOP=$(TOP) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_TIMER_SETTINGS=$(TIMER_SETTINGS) \
	$(LAYOUT_TOOL) -exit $(1) > $(FLOW_DIR)/logs/$(basename $(notdir $(3))).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(basename $(notdir $(3))).log; exit 1; }
	@$(call unmatched_constraints,$(FLOW_DIR)/logs/$(basename $(notdir $(3))).log)
endef

# The timer's warnings for an SDC object or exception that matches nothing
define unmatched_constraints
	if grep -E "STA-03(49|63|66|67)|STA-0471" $(1); then \
	  echo "flow: a constraint in $(FLOW_SDC) matches nothing (see $(1))"; exit 1; fi
endef

# $(call picture,def,png,layers to hide)
define picture
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(abspath $(1)) FLOW_PICTURE=$(abspath $(2)) $(if $(3),FLOW_HIDDEN_LAYERS="$(3)") \
	$(PICTURE_TOOL) -no_splash -exit -gui flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
endef

# $(call picture_with,script,def,png,environment)
define picture_with
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(abspath $(2)) FLOW_PICTURE=$(abspath $(3)) $(4) \
	$(PICTURE_TOOL) -no_splash -exit -gui $(1) > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
endef

# Equivalence of the stitched netlist with the RTL. EQUIV_NETLIST and
# EQUIV_DIR name another netlist, such as the ECO's final one, and its folder.
EQUIV_TOOL ?= eqcheck
EQUIV_DIR ?= $(FLOW_DIR)/equiv
EQUIV_NETLIST ?= $(SCAN_CHAINS_NETLIST)
SCAN_CHAINS_LAST = $(shell echo $$(($(SCAN_CHAINS) - 1)))
EQUIV_WALL := 900
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
space := $(subst ,, )
comma := ,

# $(call equiv_job,file)
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['fclk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)
endef

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@test $(words $(EQUIV_LIBS)) -eq 17 || { echo "equiv: 17 Liberty files expected in $(PLATFORM_DIR)/lib/NLDM, $(words $(EQUIV_LIBS)) found"; exit 1; }
	@test -f $(FLOW_DIR)/synth/stages/hints.lec || { echo "equiv: synthesis left no stages in $(FLOW_DIR)/synth/stages"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# Reference without scan_out
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Netlist copy with scan_out as a wire
	sed -E -e '1,/\);/{/^ *scan_out,$$/d; s/, *scan_out\);/);/}' \
	  -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/$(TOP).v
	@if grep -qE "^ *(input|output) .*scan_out;|^ *scan_out[,)]" $(EQUIV_DIR)/in/$(TOP).v \
	  || ! grep -qE "^ *wire (\[$(SCAN_CHAINS_LAST):0\] )?scan_out;" $(EQUIV_DIR)/in/$(TOP).v; then \
	  echo "equiv: scan_out is still a port of the netlist copy"; exit 1; fi
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	@$(call equiv_job,$(EQUIV_DIR)/job.yaml)

# eqcheck refuses a path through a symbolic link, and build/ may be one, so it
# runs in the resolved folder. Only exit 0 is a proof.
	@cd "$$(realpath $(EQUIV_DIR))" || exit 1; start=$$(date +%s); \
	  timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -h "Verdict:" eqcheck.out | sed 's/^.*Verdict: /equiv: /'; \
	  case $$status in \
	    0) echo "equiv: the netlist equals the RTL ($$seconds s)";; \
	    1) echo "equiv: the netlist differs from the RTL ($$seconds s), see $(EQUIV_DIR)/eqcheck.out"; exit 1;; \
	    2) echo "equiv: no answer within the budget ($$seconds s)"; exit 1;; \
	    124) echo "equiv: timed out after $$seconds s"; exit 1;; \
	    *) tail -5 eqcheck.out; echo "equiv: eqcheck ended with $$status ($$seconds s)"; exit 1;; \
	  esac

# GDS merge: KLayout streams the final DEF with the cells' own layouts. Its
# technology file is copied into the build with the LEF paths made absolute,
# because a relative path counts from the DEF's folder and a miss only warns.
# The register files have no layout, so their cells may stay empty.
GDS_TOOL ?= klayout
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# $(call merge_gds,def,gds)
define merge_gds
	@mkdir -p $(FLOW_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(abspath $(FLOW_DIR))/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_DIR)) \
	  > $(FLOW_DIR)/logs/klayout_tech.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/klayout_tech.log; exit 1; }
	GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen $(GDS_TOOL) -zz \
	  -rd design_name=$(TOP) -rd in_def=$(abspath $(1)) -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(abspath $(2)) -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds_merge.log; exit 1; }
	@grep -h "ERROR" $(FLOW_DIR)/logs/gds_merge.log && exit 1 || true
endef

# Hand-off views: one laypnr session a corner
# $(call corner_views,corner,database,liberty,sdc,abstract)
define corner_views
	@mkdir -p $(dir $(3)) $(FLOW_DIR)/logs
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_CORNER=$(1) FLOW_SDC=$(4) $(if $(5),FLOW_ABSTRACT=$(5)) \
	$(LAYOUT_TOOL) -exit flow/views.tcl > $(FLOW_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/views_$(1).log; exit 1; }
	@$(let FLOW_SDC,$(4),$(call unmatched_constraints,$(FLOW_DIR)/logs/views_$(1).log))
endef

# Hand-off reports: one laypnr session a mode and corner
# $(call report_session,script,database,mode,corner,output,parasitics)
# The layout stages time gates as the reports do, except in the metal-only
# change of release 2.1 (METAL_ECO=1), which keeps the timer of its release.
ifeq ($(METAL_ECO),1)
TIMER_SETTINGS := tools/release_2.1_timer.tcl
else
TIMER_SETTINGS := tools/report_timer.tcl
endif
REPORT_TIMER_SETTINGS := tools/report_timer.tcl

define report_session
	@mkdir -p $(dir $(5)) $(FLOW_DIR)/logs
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(5) FLOW_SDC=$(FLOW_SDC) FLOW_MODE=$(3) FLOW_CORNER=$(4) FLOW_SPEF=$(6) \
	FLOW_THREADS=$(REPORT_THREADS) FLOW_PORT_GROUPS=$(REPORT_PORT_GROUPS) FLOW_TIMER_SETTINGS=$(REPORT_TIMER_SETTINGS) \
	$(LAYOUT_TOOL) -exit $(1) > $(FLOW_DIR)/logs/reports_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/reports_$(3)_$(4).log; exit 1; }
	@$(call unmatched_constraints,$(FLOW_DIR)/logs/reports_$(3)_$(4).log)
endef

# Hand-off package and the checks of its views (scripts/handoff.mk)
# $(call mode_views,mode,corner,database,spef,sdc,liberty)
define mode_views
	@mkdir -p $(dir $(6)) $(FLOW_DIR)/logs
	FLOW_INPUT=$(3) FLOW_SPEF=$(4) FLOW_SDC=$(5) FLOW_CORNER=$(2) FLOW_LIBRARY=$(TOP)_$(1)_$(2) FLOW_OUTPUT=$(6) \
	$(LAYOUT_TOOL) -exit flow/mode_views.tcl > $(FLOW_DIR)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/views_$(1)_$(2).log; exit 1; }
	@$(let FLOW_SDC,$(5),$(call unmatched_constraints,$(FLOW_DIR)/logs/views_$(1)_$(2).log))
endef

# $(call physical_netlist,database,netlist)
define physical_netlist
	@mkdir -p $(dir $(2)) $(FLOW_DIR)/logs
	FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) $(LAYOUT_TOOL) -exit flow/physical_netlist.tcl > $(FLOW_DIR)/logs/physical_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/physical_netlist.log; exit 1; }
endef

# $(call port_slacks,side,mode,corner,output,settings)
port_slacks_run = FLOW_SIDE=$(1) FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_OUTPUT=$(4) $(5) \
	$(LAYOUT_TOOL) -exit flow/port_slacks.tcl > $(basename $(4)).log 2>&1

define port_slacks
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	$(call port_slacks_run,$(1),$(2),$(3),$(4),$(5)) || { tail -20 $(basename $(4)).log; exit 1; }
	@test -s $(4) || { echo "port slacks: $(1) session wrote no $(4)"; exit 1; }
endef

# $(call read_abstract,lef,log)
define read_abstract
	@mkdir -p $(dir $(2))
	FLOW_ABSTRACT=$(1) $(LAYOUT_TOOL) -exit flow/read_abstract.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@if grep -E "^(Error|\[ERROR|\[WARNING)" $(2); then echo "read abstract: $(1) reads with errors or warnings"; exit 1; fi
	@grep "^abstract:" $(2)
endef

# $(call sdc_on_netlist,netlist,sdc,log)
sdc_on_netlist_run = FLOW_NETLIST=$(1) FLOW_SDC=$(2) $(LAYOUT_TOOL) -exit flow/check_sdc.tcl > $(3) 2>&1

define sdc_on_netlist
	@mkdir -p $(dir $(3))
	$(call sdc_on_netlist_run,$(1),$(2),$(3)) || { tail -20 $(3); exit 1; }
	@$(let FLOW_SDC,$(2),$(call unmatched_constraints,$(3)))
endef

# Idle-power check: one laypnr session a corner (scripts/checks.mk)
# $(call power_session,database,output,corner,parasitics)
define power_session
	@mkdir -p $(dir $(2)) $(FLOW_DIR)/logs
	FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(POWER_SDC) FLOW_SPEF=$(4) FLOW_THREADS=$(POWER_THREADS) \
	POWER_CORNER=$(3) POWER_STAGE=$(POWER_STAGE) POWER_SCOPE=$(POWER_SCOPE) \
	$(LAYOUT_TOOL) -exit scripts/idle_power.tcl > $(FLOW_DIR)/logs/power_$(3).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/power_$(3).log; exit 1; }
	@$(let FLOW_SDC,$(POWER_SDC),$(call unmatched_constraints,$(FLOW_DIR)/logs/power_$(3).log))
endef

# BIST select paths: one laypnr session a mode and corner (scripts/checks.mk)
# $(call select_paths,database,sdc,mode,corner,parasitics,output)
define select_paths
	@mkdir -p $(dir $(6))
	FLOW_INPUT=$(1) FLOW_SDC=$(2) FLOW_MODE=$(3) FLOW_CORNER=$(4) FLOW_SPEF=$(5) FLOW_OUTPUT=$(6) \
	FLOW_THREADS=$(SELECT_PATHS_THREADS) FLOW_TIMER_SETTINGS=$(REPORT_TIMER_SETTINGS) \
	$(LAYOUT_TOOL) -exit flow/bist_select_paths.tcl > $(basename $(6)).log 2>&1 || { tail -20 $(basename $(6)).log; exit 1; }
	@$(let FLOW_SDC,$(2),$(call unmatched_constraints,$(basename $(6)).log))
endef

# Port paths: one laypnr session at one corner (scripts/ports.mk)
# $(call port_paths,database,parasitics,rows,output)
define port_paths
	@mkdir -p $(dir $(4))
	FLOW_INPUT=$(1) FLOW_SPEF=$(2) FLOW_PATHS=$(3) FLOW_OUTPUT=$(4) FLOW_SDC=$(PORT_PATHS_SDC) \
	FLOW_MODE=$(PORT_PATHS_MODE) FLOW_CORNER=$(PORT_PATHS_CORNER) FLOW_THREADS=$(PORT_PATHS_THREADS) \
	$(LAYOUT_TOOL) -exit flow/port_paths.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }
	@$(let FLOW_SDC,$(PORT_PATHS_SDC),$(call unmatched_constraints,$(basename $(4)).log))
endef
