# Distance from each port to its first registers (scripts/port_distance.py)
PORT_DEF ?= $(FINAL_DEF)
PORT_NAME ?= $(notdir $(basename $(PORT_DEF)))
PORT_OPTIONS ?=
PORT_DIR := $(FLOW_DIR)/reports/ports
PORT_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PORT_SETTINGS_wrc := flow/port_distance.toml
PORT_SETTINGS_wrc20 := flow/wrc20/port_distance.toml
PORT_SETTINGS := $(PORT_SETTINGS_$(BLOCK))
PORT_PREFIX_wrc20 := u_core\.
PORT_DISTANCE = python3 scripts/port_distance.py $(1) --lef $(PORT_LEFS)

.PHONY: port-distance port-paths check-port-distance check-port-distance-bad

# Table of any placed or routed DEF:
#   make port-distance PORT_DEF=path/to/$(TOP)_final.def PORT_NAME=release-2.1
port-distance: $(PORT_DEF) scripts/port_distance.py
	@mkdir -p $(PORT_DIR)
	@$(call PORT_DISTANCE,$(PORT_DEF)) $(PORT_OPTIONS) > $(PORT_DIR)/$(PORT_NAME).txt; \
	  status=$$?; cat $(PORT_DIR)/$(PORT_NAME).txt; exit $$status

# Delays of each port's path to its farthest register and of each
# interface's tightest path, from a layout session on the database of the
# same layout. The slope printed at the end is the least-squares delay per
# um of distance over the ports of each interface with ten or more.
PORT_PATHS_DB ?= $(FINAL_DB)
PORT_PATHS_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
PORT_PATHS_MODE := func
PORT_PATHS_CORNER := SS
PORT_PATHS_SDC := constraints/$(TOP)_$(PORT_PATHS_MODE).sdc
PORT_PATHS_THREADS := 4
PORT_PATHS := $(PORT_DIR)/$(PORT_NAME)_paths_$(PORT_PATHS_MODE)_$(PORT_PATHS_CORNER).tsv

port-paths: $(PORT_DEF) $(PORT_PATHS_DB) $(PORT_PATHS_SPEF) scripts/port_distance.py flow/port_paths.tcl \
            flow/setup.tcl constraints/$(TOP)_base.sdc $(PORT_PATHS_SDC)
	@mkdir -p $(PORT_DIR)
	$(call PORT_DISTANCE,$(PORT_DEF)) --paths $(PORT_DIR)/$(PORT_NAME)_rows.tsv > /dev/null
	$(call port_paths,$(PORT_PATHS_DB),$(PORT_PATHS_SPEF),$(PORT_DIR)/$(PORT_NAME)_rows.tsv,$(PORT_PATHS))
	@awk -F'\t' '$$1 == "interface" || $$6 == "farthest" || $$6 == "tightest"' $(PORT_PATHS) | column -t -s "$$(printf '\t')"
	@awk -F'\t' '$$6 != "tightest" && $$7 ~ /^-?[0-9]/ { key = $$1 " " $$2; count[key]++; x[key] += $$5; y[key] += $$12; \
	    xx[key] += $$5 * $$5; xy[key] += $$5 * $$12 } \
	  END { for (key in count) if (count[key] >= 10) { slope = (count[key] * xy[key] - x[key] * y[key]) / (count[key] * xx[key] - x[key] * x[key]); \
	    printf "%-10s %4d ports  %5.2f ps per um  %6.1f ps at the pin\n", key, count[key], slope, (y[key] - slope * x[key]) / count[key] } }' \
	  $(PORT_PATHS) | sort
	@echo "port-paths: written to $(PORT_PATHS)"

# The settings' bar on the placed design, or on PORT_CHECK_DEF such as the
# final one. Release 2.0's placement does not meet it; the next base layout
# must (doc/plan-2.0.rst).
PORT_CHECK_DEF ?= $(PLACED_DEF)
PORT_CHECK_RESULT := $(FLOW_DIR)/checks/$(if $(filter $(FINAL_DEF),$(PORT_CHECK_DEF)),check-port-distance-final,check-port-distance).txt
check-port-distance: $(PORT_CHECK_DEF) scripts/port_distance.py $(PORT_SETTINGS)
	@mkdir -p $(dir $(PORT_CHECK_RESULT))
	@$(call PORT_DISTANCE,$(PORT_CHECK_DEF)) --settings $(PORT_SETTINGS) > $(PORT_CHECK_RESULT).log; status=$$?; \
	  cat $(PORT_CHECK_RESULT).log; \
	  if [ $$status -eq 0 ]; then echo "PASS $(notdir $(basename $(PORT_CHECK_RESULT))): $(PORT_CHECK_DEF)"; \
	  else echo "FAIL $(notdir $(basename $(PORT_CHECK_RESULT))): $(PORT_CHECK_DEF) (exit $$status)"; fi > $(PORT_CHECK_RESULT); \
	  exit $$status

.PHONY: check-port-distance-final
check-port-distance-final:
	$(MAKE) --no-print-directory check-port-distance PORT_CHECK_DEF=$(FINAL_DEF)

# The check must refuse a copy of a placed DEF whose register of
# ahb_haddr[3] is moved to the east edge, more than 200 um from its pin, and
# name that port, register and distance. The same copy cut short inside
# its nets must stop the script as unreadable.
BAD_PORT_SOURCE_DEF ?= $(PLACED_DEF)
BAD_PORT_DIR := $(FLOW_DIR)/checks/ports
BAD_PORT_DEF := $(BAD_PORT_DIR)/bad_port_register.def
check-port-distance-bad: $(BAD_PORT_SOURCE_DEF) scripts/port_distance.py $(PORT_SETTINGS)
	@mkdir -p $(BAD_PORT_DIR)
	sed -e '/^ *- $(PORT_PREFIX_$(BLOCK))u_regs\.address_q\\\[1\\\]\$$_DFFE_PP_ /s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 210000 /' $< > $(BAD_PORT_DEF)
	@if $(call PORT_DISTANCE,$(BAD_PORT_DEF)) --settings $(PORT_SETTINGS) > $(BAD_PORT_DEF).log; then \
	  cat $(BAD_PORT_DEF).log; echo "check-port-distance-bad: the moved register passed"; exit 1; fi
	@grep "^FAIL port-distance: ahb_haddr\[3\] " $(BAD_PORT_DEF).log \
	  || { tail -5 $(BAD_PORT_DEF).log; echo "check-port-distance-bad: refused, but not for ahb_haddr[3]"; exit 1; }
	@grep -q '^FAIL port-distance: ahb_haddr\[3\] (ahb) to $(PORT_PREFIX_$(BLOCK))u_regs\.address_q\[1\]\$$_DFFE_PP_ is 2[0-9][0-9]\.[0-9] um' $(BAD_PORT_DEF).log \
	  || { echo "check-port-distance-bad: refused for the wrong reason"; exit 1; }
	awk '/^NETS / { nets = 1 } nets && ++lines > 1000 { exit } { print }' $(BAD_PORT_DEF) > $(BAD_PORT_DIR)/bad_port_cut.def
	@$(call PORT_DISTANCE,$(BAD_PORT_DIR)/bad_port_cut.def) > $(BAD_PORT_DIR)/bad_port_cut.log; status=$$?; \
	  grep "^ERROR" $(BAD_PORT_DIR)/bad_port_cut.log; \
	  test $$status -eq 2 && grep -q "^ERROR port-distance: DEF ends inside NETS" $(BAD_PORT_DIR)/bad_port_cut.log \
	  || { echo "check-port-distance-bad: the cut DEF was not refused as unreadable (exit $$status)"; exit 1; }
	@echo "check-port-distance-bad: refused as expected"
