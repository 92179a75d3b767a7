# The project's own checks of the targets that the sign-off command does not measure
include tools/checks.mk

CHECK_DIR := $(FLOW_DIR)/checks
CELL_MODEL_DIR := $(CHECK_DIR)/cells
MACRO_MODELS := sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv
BENCH_DESIGN := $(if $(filter wrc20,$(BLOCK)),designs/wrc20.json,design.json)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
CHECK_WALL := 600

# Each check also runs on the final netlist once the flow has written it.
FINAL_READY := $(wildcard $(FINAL_NETLIST))

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-x-reset check-x-reset-bad \
        check-slvt check-slvt-bad check-idle-power check-idle-power-bad idle-power-noise

# Cell models
# The kit ships simulation models for RVT only. The LVT and SLVT cells behave
# the same, so run-time copies take the other suffixes.
KIT_CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

$(CELL_MODEL_DIR)/cells.f: $(KIT_CELL_MODELS)
	@test $(words $(KIT_CELL_MODELS)) -eq 5 || { echo "cells: 5 RVT models expected in $(PLATFORM_DIR)/verilog/stdcell, $(words $(KIT_CELL_MODELS)) found"; exit 1; }
	@mkdir -p $(CELL_MODEL_DIR)
	@rm -f $@.new
	@for model in $(KIT_CELL_MODELS); do \
	  for vt in L R SL; do \
	    copy=$(abspath $(CELL_MODEL_DIR))/$${vt}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy || exit 1; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# The block that the check benches instantiate, its scan chains, and for
# wrc20 the define with which its testbench is built
BLOCK_DEFINES := $(CHECK_DIR)/block.svh
$(BLOCK_DEFINES): FORCE
	@mkdir -p $(dir $@)
	@{ echo '`define CHECK_BLOCK $(TOP)'; echo '`define CHECK_SCAN_CHAINS $(SCAN_CHAINS)'; \
	  $(if $(filter wrc20,$(BLOCK)),echo '`define WRC20';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call file_list,list,files): the cell models, then the files
define file_list
	@mkdir -p $(dir $(1))
	@{ cat $(CELL_MODEL_DIR)/cells.f; printf '%s\n' $(2); } > $(1)
endef

# Scan shift
# Every chain of the stitched netlist, and of the final one, shifts a random
# pattern from scan_in to scan_out at 100 MHz with scan_en high.
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_NETLISTS := $(SCAN_CHAINS_NETLIST) $(FINAL_READY)

check-scan-shift: $(SCAN_NETLISTS) $(SCAN_CHAINS_MAP) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(CHECK_DIR)/check-scan-shift.txt
	python3 scripts/scan_lengths.py $(SCAN_CHAINS_MAP) $(SCAN_DIR)/lengths.hex --chains $(SCAN_CHAINS)
	@runs=""; for netlist in $(SCAN_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  watch=""; if [ "$(METAL_ECO)" = 1 ] && [ "$$netlist" = "$(FINAL_NETLIST)" ]; then watch=scripts/scan_watch_pause.sv; fi; \
	  { cat $(CELL_MODEL_DIR)/cells.f; printf '%s\n' $(MACRO_MODELS) $$netlist $$watch $(BLOCK_DEFINES) scripts/scan_shift_tb.sv; } > $(SCAN_DIR)/$$name.f; \
	  echo "scan shift: $$netlist"; \
	  timeout $(CHECK_WALL) $(call gate_sim,$(SCAN_DIR)/$$name.f,scan_shift_tb,+lengths=$(SCAN_DIR)/lengths.hex,$(SCAN_DIR)/$$name.log); \
	  grep -E "^(chain|RESULT)" $(SCAN_DIR)/$$name.log | head -20; \
	  runs="$$runs $$netlist=$(SCAN_DIR)/$$name.log"; \
	done; \
	python3 scripts/sim_verdict.py --check check-scan-shift --summary $(CHECK_DIR)/check-scan-shift.txt \
	  --what "four-state shift of all $(SCAN_CHAINS) chains at 100 MHz, scan_en high, lengths from $(SCAN_CHAINS_MAP)" $$runs

# A copy of the stitched netlist with the SI pins of chain 5's flop 20 and
# chain 6's flop 100 swapped must fail on both chains.
BAD_SCAN_NETLIST := $(SCAN_DIR)/bad/$(TOP)_swapped.v
check-scan-shift-bad: $(SCAN_CHAINS_NETLIST) $(SCAN_CHAINS_MAP) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES)
	@mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_lengths.py $(SCAN_CHAINS_MAP) $(SCAN_DIR)/bad/lengths.hex --chains $(SCAN_CHAINS)
	python3 tests/cases/swap_scan_inputs.py $(SCAN_CHAINS_NETLIST) $(SCAN_CHAINS_MAP) $(BAD_SCAN_NETLIST) --flops 5:20 6:100
	$(call file_list,$(SCAN_DIR)/bad/$(TOP)_swapped.f,$(MACRO_MODELS) $(BAD_SCAN_NETLIST) $(BLOCK_DEFINES) scripts/scan_shift_tb.sv)
	-timeout $(CHECK_WALL) $(call gate_sim,$(SCAN_DIR)/bad/$(TOP)_swapped.f,scan_shift_tb,+lengths=$(SCAN_DIR)/bad/lengths.hex,$(SCAN_DIR)/bad/$(TOP)_swapped.log)
	@if python3 scripts/sim_verdict.py --check check-scan-shift --what "swapped SI pins" \
	    $(BAD_SCAN_NETLIST)=$(SCAN_DIR)/bad/$(TOP)_swapped.log; then \
	  echo "check-scan-shift-bad: the broken chains passed"; exit 1; fi
	@grep -E "^chain (5|6):" $(SCAN_DIR)/bad/$(TOP)_swapped.log
	@test $$(grep -cE "^chain (5|6):" $(SCAN_DIR)/bad/$(TOP)_swapped.log) -eq 2 \
	  || { echo "check-scan-shift-bad: refused, but not for chains 5 and 6"; exit 1; }
	@echo "check-scan-shift-bad: refused as expected"

# Unknown outputs after reset
# Both resets start low from all-X state. Order tap_first releases tap_trst_n
# after the TAP has seen tck edges and then rst_n. Order fabric_first releases
# rst_n before the first tck edge, which the interface also allows.
RESET_DIR := $(CHECK_DIR)/x_reset
RESET_NETLISTS := $(SYNTH_NETLIST) $(FINAL_READY)
RESET_ORDERS := tap_first fabric_first

check-x-reset: $(RESET_NETLISTS) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES)
	@mkdir -p $(RESET_DIR)
	@rm -f $(CHECK_DIR)/check-x-reset.txt
	@runs=""; for netlist in $(RESET_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  { cat $(CELL_MODEL_DIR)/cells.f; printf '%s\n' $(MACRO_MODELS) $$netlist $(BLOCK_DEFINES) scripts/reset_x_tb.sv; } > $(RESET_DIR)/$$name.f; \
	  for order in $(RESET_ORDERS); do \
	    echo "reset: $$netlist, order $$order"; \
	    timeout $(CHECK_WALL) $(call gate_sim,$(RESET_DIR)/$$name.f,reset_x_tb,+order=$$order,$(RESET_DIR)/$$name.$$order.log); \
	    runs="$$runs $$netlist($$order)=$(RESET_DIR)/$$name.$$order.log"; \
	  done; \
	done; \
	python3 scripts/sim_verdict.py --check check-x-reset --summary $(CHECK_DIR)/check-x-reset.txt \
	  --what "four-state run from all-X, rst_n low at least 8 fclk cycles and tap_trst_n low 4 tck cycles, outputs watched for 400 cycles" $$runs

# A copy of the synthesized netlist whose preemption root gate stays closed
# through reset must fail even in the order that the design passes.
BAD_RESET_NETLIST := $(RESET_DIR)/bad/$(TOP)_closed_gate.v
check-x-reset-bad: $(SYNTH_NETLIST) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES)
	@mkdir -p $(RESET_DIR)/bad
	python3 tests/cases/close_root_gate.py $(SYNTH_NETLIST) $(BAD_RESET_NETLIST) --gate u_gate_preempt.u_icg
	$(call file_list,$(RESET_DIR)/bad/$(TOP)_closed_gate.f,$(MACRO_MODELS) $(BAD_RESET_NETLIST) $(BLOCK_DEFINES) scripts/reset_x_tb.sv)
	-timeout $(CHECK_WALL) $(call gate_sim,$(RESET_DIR)/bad/$(TOP)_closed_gate.f,reset_x_tb,+order=tap_first,$(RESET_DIR)/bad/$(TOP)_closed_gate.log)
	@if python3 scripts/sim_verdict.py --check check-x-reset --what "closed root gate" \
	    "$(BAD_RESET_NETLIST)(tap_first)=$(RESET_DIR)/bad/$(TOP)_closed_gate.log"; then \
	  echo "check-x-reset-bad: the closed gate passed"; exit 1; fi
	@echo "check-x-reset-bad: refused as expected"

# SLVT share
# The final netlist once it exists, the placed design until then.
SLVT_DESIGN := $(if $(FINAL_READY),$(FINAL_NETLIST),$(PLACED_DEF))
SLVT_LIMIT := 32

check-slvt: $(SLVT_DESIGN)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/check-slvt.txt
	python3 scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT) --summary $(CHECK_DIR)/check-slvt.txt

# A copy of the placed DEF with every RVT cell turned SLVT must fail.
BAD_SLVT_DEF := $(CHECK_DIR)/slvt/bad_slvt_heavy.def
check-slvt-bad: $(PLACED_DEF)
	@mkdir -p $(dir $(BAD_SLVT_DEF))
	sed -f tests/cases/slvt_heavy.sed $(PLACED_DEF) > $(BAD_SLVT_DEF)
	@if python3 scripts/slvt_share.py $(BAD_SLVT_DEF) --limit $(SLVT_LIMIT); then \
	  echo "check-slvt-bad: the SLVT-heavy copy passed"; exit 1; fi
	@echo "check-slvt-bad: refused as expected"

# Idle power
# The idle and workload runs of the top-level testbench on the netlist, with
# the block's activity dumped, then the power of each window at the slow and
# typical corners, one layout session a corner. The slow corner is judged.
# The final database once it exists, the placed one until then.
POWER_STAGE := $(if $(wildcard $(FINAL_DB)),final,placed)
POWER_DIR := $(CHECK_DIR)/power/$(POWER_STAGE)
POWER_DB := $(if $(filter final,$(POWER_STAGE)),$(FINAL_DB),$(PLACED_DB))
POWER_NETLIST := $(if $(filter final,$(POWER_STAGE)),$(FINAL_NETLIST),$(CHECK_DIR)/power/placed/$(TOP)_placed.v)
POWER_ACTIVITY := $(POWER_DIR)/windows.txt
POWER_DUMPS := $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
POWER_CORNERS := SS TT
POWER_JUDGED := SS
POWER_FIGURES := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).txt)
POWER_THREADS := 2
IDLE_LIMIT := 15
FCLK_PERIOD_NS := 1.0

$(CHECK_DIR)/power/placed/$(TOP)_placed.v: $(PLACED_DB) scripts/write_netlist.tcl
	$(call layout_stage,scripts/write_netlist.tcl,$(PLACED_DB),$@)

# Activity runs
# The dumps stay beside the figures, because the power reports read them too.
$(POWER_ACTIVITY) $(POWER_DUMPS) &: $(POWER_NETLIST) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES) $(MACRO_MODELS) $(BENCH_FILES) \
                                     scripts/power_dump_tb.sv scripts/power_windows.py
	@rm -f $(POWER_ACTIVITY) $(POWER_DUMPS)
	$(call file_list,$(POWER_DIR)/power.f,$(MACRO_MODELS) $(POWER_NETLIST) $(BLOCK_DEFINES) $(BENCH_FILES) scripts/power_dump_tb.sv)
	@echo "power: idle and workload runs on $(POWER_NETLIST)"
	@timeout $(CHECK_WALL) $(call activity_sim,$(POWER_DIR)/power.f,power_dump_tb,+test=idle +period_ns=$(FCLK_PERIOD_NS) +dump=$(POWER_DIR)/idle.vcd,$(POWER_DIR)/idle.log) & idle=$$!; \
	  timeout $(CHECK_WALL) $(call activity_sim,$(POWER_DIR)/power.f,power_dump_tb,+test=workload +period_ns=$(FCLK_PERIOD_NS) +dump=$(POWER_DIR)/workload.vcd,$(POWER_DIR)/workload.log); \
	  workload=$$?; wait $$idle; idle=$$?; \
	  echo "power: idle run exit $$idle, workload run exit $$workload"
	python3 scripts/power_windows.py $(POWER_DIR)/idle.log $(POWER_DIR)/workload.log $(POWER_ACTIVITY)

# Power of both windows at one corner
POWER_SDC := constraints/$(TOP)_func.sdc
POWER_SCOPE := power_dump_tb/bench/dut

$(POWER_DIR)/power_%.txt: $(POWER_ACTIVITY) $(POWER_DB) scripts/idle_power.tcl $(POWER_SDC) $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef)
	@rm -f $@
	$(call power_session,$(POWER_DB),$@,$*,$(SIGNOFF_DIR)/parasitics/$*.spef)

IDLE_RATIO = python3 scripts/idle_power_ratio.py $(1) --judge $(POWER_JUDGED) --windows $(POWER_ACTIVITY) \
  --period-ns $(FCLK_PERIOD_NS) --stage $(POWER_STAGE) --netlist $(POWER_NETLIST)

check-idle-power: $(POWER_FIGURES)
	@rm -f $(CHECK_DIR)/check-idle-power.txt
	$(call IDLE_RATIO,$(POWER_FIGURES)) --limit $(IDLE_LIMIT) --summary $(CHECK_DIR)/check-idle-power.txt

# The same figures against a limit of 1% must fail. So must a copy of the
# slow corner's figures whose idle power is raised to 16% of full load, with
# the typical figures kept as they are, and the failure must name SS.
BAD_POWER_DIR := $(POWER_DIR)/bad
check-idle-power-bad: $(POWER_FIGURES)
	@if $(call IDLE_RATIO,$(POWER_FIGURES)) --limit 1; then \
	  echo "check-idle-power-bad: a 1% limit passed"; exit 1; fi
	@mkdir -p $(BAD_POWER_DIR)
	awk 'NR == FNR { if ($$1 == "busy") busy = $$3; next } $$1 == "idle" { $$3 = sprintf("%.4f", 0.16 * busy) } { print }' \
	  $(POWER_DIR)/power_SS.txt $(POWER_DIR)/power_SS.txt > $(BAD_POWER_DIR)/power_SS.txt
	@if $(call IDLE_RATIO,$(BAD_POWER_DIR)/power_SS.txt $(POWER_DIR)/power_TT.txt) --limit $(IDLE_LIMIT) > $(BAD_POWER_DIR)/ratio.log; then \
	  cat $(BAD_POWER_DIR)/ratio.log; echo "check-idle-power-bad: a slow-corner idle share of 16% passed"; exit 1; fi
	@grep "^FAIL" $(BAD_POWER_DIR)/ratio.log
	@grep -q "^FAIL check-idle-power: .* 16.0% (limit 15%), SS corner" $(BAD_POWER_DIR)/ratio.log \
	  || { echo "check-idle-power-bad: refused, but not for the slow corner"; exit 1; }
	@echo "check-idle-power-bad: refused as expected"

# Idle power with a changing descriptor bus
# The idle run again with +ld_desc_noise, which drives a new random word onto
# ld_desc in every cycle in which ld_valid is low, measured against the same
# workload window. It is a measurement beside check-idle-power, not a check.
NOISE_DIR := $(POWER_DIR)-noise
NOISE_ACTIVITY := $(NOISE_DIR)/windows.txt
NOISE_FIGURES := $(foreach corner,$(POWER_CORNERS),$(NOISE_DIR)/power_$(corner).txt)

# The layout session reads the busy window from workload.vcd beside its
# output, so a link stands in for the held runs' dump.
$(NOISE_ACTIVITY) $(NOISE_DIR)/idle.vcd &: $(POWER_NETLIST) $(CELL_MODEL_DIR)/cells.f $(BLOCK_DEFINES) $(MACRO_MODELS) $(BENCH_FILES) \
                                          scripts/power_dump_tb.sv scripts/power_windows.py $(POWER_ACTIVITY)
	@rm -f $(NOISE_ACTIVITY) $(NOISE_DIR)/idle.vcd
	$(call file_list,$(NOISE_DIR)/power.f,$(MACRO_MODELS) $(POWER_NETLIST) $(BLOCK_DEFINES) $(BENCH_FILES) scripts/power_dump_tb.sv)
	@echo "power: idle run with ld_desc noise on $(POWER_NETLIST)"
	@timeout $(CHECK_WALL) $(call activity_sim,$(NOISE_DIR)/power.f,power_dump_tb,+test=idle +ld_desc_noise +period_ns=$(FCLK_PERIOD_NS) +dump=$(NOISE_DIR)/idle.vcd,$(NOISE_DIR)/idle.log); \
	  echo "power: idle run with ld_desc noise exit $$?"
	ln -sfn ../$(notdir $(POWER_DIR))/workload.vcd $(NOISE_DIR)/workload.vcd
	python3 scripts/power_windows.py $(NOISE_DIR)/idle.log $(POWER_DIR)/workload.log $(NOISE_ACTIVITY)

# The session logs to FLOW_DIR/logs/power_CORNER.log like the held ones, so
# FLOW_DIR points into the noise folder here. It needs override, because
# FLOW_DIR is usually given on the command line.
$(NOISE_DIR)/power_%.txt: private override FLOW_DIR := $(NOISE_DIR)
$(NOISE_DIR)/power_%.txt: $(NOISE_ACTIVITY) $(POWER_DB) scripts/idle_power.tcl $(POWER_SDC) $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef)
	@rm -f $@
	$(call power_session,$(POWER_DB),$@,$*,$(SIGNOFF_DIR)/parasitics/$*.spef)

idle-power-noise: $(NOISE_FIGURES) $(POWER_FIGURES)
	@python3 scripts/idle_power_ratio.py $(NOISE_FIGURES) --held $(POWER_FIGURES) --judge $(POWER_JUDGED) \
	  --limit $(IDLE_LIMIT) --windows $(NOISE_ACTIVITY) --period-ns $(FCLK_PERIOD_NS) --stage $(POWER_STAGE) \
	  --netlist $(POWER_NETLIST) --summary $(NOISE_DIR)/idle-power-noise.txt

# BIST select paths
# The worst paths from each BIST controller's select flop to the pins of its
# macros, in every mode at the slow and fast corners, on sign-off's
# parasitics of the final layout. Every macro pin that a select flop reaches
# must end a timed path with positive slack.
SELECT_MODES := func bist shift
SELECT_CORNERS := SS FF
SELECT_DIR := $(CHECK_DIR)/select_paths
SELECT_TABLES := $(foreach mode,$(SELECT_MODES),$(foreach corner,$(SELECT_CORNERS),$(SELECT_DIR)/$(mode)_$(corner).tsv))
SELECT_PATHS_THREADS := 2
select_mode = $(word 1,$(subst _, ,$(1)))
select_corner = $(word 2,$(subst _, ,$(1)))

$(SELECT_DIR)/%.tsv: $(FINAL_DB) flow/bist_select_paths.tcl flow/setup.tcl constraints/$(TOP)_base.sdc \
                     $(foreach mode,$(SELECT_MODES),constraints/$(TOP)_$(mode).sdc) \
                     $(foreach corner,$(SELECT_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)
	$(call select_paths,$(FINAL_DB),constraints/$(TOP)_$(call select_mode,$*).sdc,$(call select_mode,$*),$(call select_corner,$*),$(SIGNOFF_DIR)/parasitics/$(call select_corner,$*).spef,$@)

.PHONY: check-bist-selects check-bist-selects-bad
check-bist-selects: $(SELECT_TABLES) scripts/select_paths.py
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/check-bist-selects.txt
	python3 scripts/select_paths.py $(SELECT_TABLES) --summary $(CHECK_DIR)/check-bist-selects.txt

# The functional constraints with the select flops held by case analysis must
# fail: their paths are then unconstrained.
BAD_SELECT_TABLE := $(SELECT_DIR)/bad/func_SS.tsv
check-bist-selects-bad: $(FINAL_DB) flow/bist_select_paths.tcl tests/cases/bist_selects_held.sdc $(SIGNOFF_DIR)/parasitics/SS.spef
	$(call select_paths,$(FINAL_DB),tests/cases/bist_selects_held.sdc,func,SS,$(SIGNOFF_DIR)/parasitics/SS.spef,$(BAD_SELECT_TABLE))
	@if python3 scripts/select_paths.py $(BAD_SELECT_TABLE) > $(BAD_SELECT_TABLE).verdict; then \
	  cat $(BAD_SELECT_TABLE).verdict; echo "check-bist-selects-bad: the held selects passed"; exit 1; fi
	@grep -m3 "unconstrained" $(BAD_SELECT_TABLE).verdict || { cat $(BAD_SELECT_TABLE).verdict; \
	  echo "check-bist-selects-bad: failed, but not for unconstrained paths"; exit 1; }
	@echo "check-bist-selects-bad: refused as expected"

# Every check, then one summary line each in checks/summary.txt
# wrc20 also holds its port registers to the distance bar (scripts/ports.mk).
OWN_CHECKS := check-scan-shift check-x-reset check-slvt check-idle-power check-views check-bist-selects \
              $(if $(filter wrc20,$(BLOCK)),check-port-distance check-port-distance-final)
checks:
	@rm -f $(CHECK_DIR)/check-*.txt
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_DIR=$(FLOW_DIR) || failed=$$((failed + 1)); \
	done; \
	mkdir -p $(CHECK_DIR); \
	for check in $(OWN_CHECKS); do \
	  cat $(CHECK_DIR)/$$check.txt 2>/dev/null || echo "FAIL $$check: no result"; \
	done > $(CHECK_DIR)/summary.txt; \
	echo "checks: summary in $(CHECK_DIR)/summary.txt"; cat $(CHECK_DIR)/summary.txt; \
	test $$failed -eq 0

# Every check refuses its bad input
checks-bad: check-scan-shift-bad check-x-reset-bad check-slvt-bad check-idle-power-bad check-views-bad check-port-distance-bad \
            check-bist-selects-bad
