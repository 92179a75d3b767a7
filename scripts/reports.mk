# Timing and power reports of the final layout for the hand-off
REPORT_DIR := $(FLOW_DIR)/reports/handoff
TIMING_REPORT_DIR := $(REPORT_DIR)/timing
POWER_REPORT_DIR := $(REPORT_DIR)/power
REPORT_MODES := func shift bist
REPORT_CORNERS := SS TT FF
REPORT_PORT_GROUPS := $(TIMING_REPORT_DIR)/port_groups.tsv
REPORT_SPEFS := $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef)

# Each session takes two threads, so make -j3 stays within six.
REPORT_THREADS := 2

.PHONY: timing-reports power-reports

# Timing
# One session a mode and corner: with several corners loaded, some figures
# take the slow corner's values.
TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(TIMING_REPORT_DIR)/timing_$(mode)_$(corner).rpt))
report_mode = $(word 1,$(subst _, ,$(1)))
report_corner = $(word 2,$(subst _, ,$(1)))

$(REPORT_PORT_GROUPS): signoff/$(TOP).limits.toml scripts/port_groups.py
	@mkdir -p $(dir $@)
	python3 scripts/port_groups.py $< --mode func > $@

$(TIMING_REPORT_DIR)/timing_%.rpt: private FLOW_SDC = constraints/$(TOP)_$(call report_mode,$*).sdc
$(TIMING_REPORT_DIR)/timing_%.rpt: $(FINAL_DB) flow/reports_timing.tcl flow/setup.tcl $(foreach mode,$(REPORT_MODES),constraints/$(TOP)_$(mode).sdc) \
                                   constraints/$(TOP)_base.sdc $(REPORT_PORT_GROUPS) $(REPORT_SPEFS) $(REPORT_TIMER_SETTINGS)
	$(call report_session,flow/reports_timing.tcl,$(FINAL_DB),$(call report_mode,$*),$(call report_corner,$*),$@,$(SIGNOFF_DIR)/parasitics/$(call report_corner,$*).spef)

timing-reports: $(TIMING_REPORTS)
	@{ head -1 $(TIMING_REPORT_DIR)/summary_func_SS.tsv; \
	   for report in $(TIMING_REPORTS); do \
	     name=$$(basename $$report .rpt); tail -n +2 $(TIMING_REPORT_DIR)/summary_$${name#timing_}.tsv; \
	   done; } > $(TIMING_REPORT_DIR)/summary.tsv
	@column -t $(TIMING_REPORT_DIR)/summary.tsv
	@echo "timing-reports: written to $(TIMING_REPORT_DIR)"

# Power
# The activity runs and the per-corner sessions are those of check-idle-power.
power-reports: $(POWER_FIGURES) scripts/power_report.py
	@test "$(POWER_STAGE)" = final || { echo "power-reports: no final database in $(FLOW_DIR)"; exit 1; }
	python3 scripts/power_report.py $(POWER_FIGURES) --windows $(POWER_ACTIVITY) --limits signoff/$(TOP).limits.toml \
	  --limit $(IDLE_LIMIT) --netlist $(POWER_NETLIST) --period-ns $(FCLK_PERIOD_NS) --out $(POWER_REPORT_DIR)
	@column -t $(POWER_REPORT_DIR)/summary.tsv

# Setup path classes of func and bist at SS, on the placed design (ideal
# clocks) and on the final one (flow/path_classes.tcl). Endpoints within
# PATH_CLASS_LIMIT ps of failing are grouped by start and end.
PATH_CLASS_DIR := $(REPORT_DIR)/classes
PATH_CLASS_LIMIT := 40
PATH_CLASSES := $(foreach stage,placed routed,$(foreach mode,func bist,$(PATH_CLASS_DIR)/$(stage)_$(mode).tsv))

.PHONY: path-classes
$(PATH_CLASS_DIR)/placed_%.tsv: export FLOW_STAGE = placed
$(PATH_CLASS_DIR)/routed_%.tsv: export FLOW_STAGE = routed
$(PATH_CLASS_DIR)/%.tsv: export FLOW_LIMIT_PS = $(PATH_CLASS_LIMIT)
$(PATH_CLASS_DIR)/%.tsv: private FLOW_SDC = constraints/$(TOP)_$(lastword $(subst _, ,$*)).sdc
$(PATH_CLASS_DIR)/placed_%.tsv: $(PLACED_DB) flow/path_classes.tcl flow/setup.tcl constraints/$(TOP)_base.sdc constraints/$(TOP)_%.sdc
	$(call report_session,flow/path_classes.tcl,$(PLACED_DB),$*,SS,$@)
$(PATH_CLASS_DIR)/routed_%.tsv: $(FINAL_DB) flow/path_classes.tcl flow/setup.tcl constraints/$(TOP)_base.sdc constraints/$(TOP)_%.sdc
	$(call report_session,flow/path_classes.tcl,$(FINAL_DB),$*,SS,$@)

path-classes: $(PATH_CLASSES)
	@for file in $(PATH_CLASSES); do echo "== $$file"; sed -n '5p' $$file; done

# Clock arrival spread of the final layout at SS (flow/clock_spread.tcl)
CLOCK_SPREAD := $(REPORT_DIR)/clock_spread_SS.txt

.PHONY: clock-spread
$(CLOCK_SPREAD): private FLOW_SDC = constraints/$(TOP)_func.sdc
$(CLOCK_SPREAD): $(FINAL_DB) flow/clock_spread.tcl flow/setup.tcl constraints/$(TOP)_base.sdc constraints/$(TOP)_func.sdc
	$(call report_session,flow/clock_spread.tcl,$(FINAL_DB),func,SS,$@)

clock-spread: $(CLOCK_SPREAD)
	@cat $(CLOCK_SPREAD)
