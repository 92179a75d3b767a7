# ECO 1: release 1.1 as a change of the routed release 1.0 layout (doc/eco-1.rst)
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCH := eco/release-1.1.patch
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES)) $(ECO_SOURCES)/rtl/wrc_event_check.sv
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/wrc.v
ECO_FRAGMENT := $(ECO_DIR)/splice.tcl
ECO_SPLICE_SUMMARY := $(ECO_DIR)/splice.txt
ECO_LAYOUT_DB := $(ECO_FLOW_DIR)/6_3_eco1.odb
ECO_FINAL_DB := $(ECO_FLOW_DIR)/6_2_final.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/wrc_final.def
ECO_FINAL_NETLIST := $(ECO_FLOW_DIR)/wrc_final.v
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/wrc_final.gds
ECO_SCAN_CHAINS_MAP := $(ECO_FLOW_DIR)/scan_chains.tsv
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: eco-sources eco-synth eco-splice eco eco-final eco-gds eco-signoff eco-checks eco-picture

# Patched sources: rtl/, tb/, model/ and design.json copied and patched. The
# copy's design.json names its files from the repository's root.
$(ECO_DIR)/sources.stamp: $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/* model/*)) design.json FORCE
	$(call stamp,,)

$(ECO_SOURCES)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  fix = lambda f: p + f if f.split("/")[0] in ("rtl", "tb", "model") else f; \
	  d["files"] = [fix(f) for f in d["files"]]; d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  d["model"] = fix(d["model"]); json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SOURCES)

eco-sources: $(ECO_SOURCES)/design.json

# Synthesis of the patched RTL, with the release's script and settings
ifeq ($(filter $(FLOW_DIR),$(ECO_DIR) $(ECO_FLOW_DIR)),)
$(ECO_DIR)/synth.stamp: tools/synth.tcl $(SDC_FILES) FORCE | $(ECO_SOURCES)/design.json
	$(call stamp,$(ECO_RTL_FILES),echo threads $(THREADS) cus $(NUM_CU);)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.stamp
	$(call synthesize,$(ECO_RTL_FILES),$(FLOW_SDC),$(ECO_DIR)/synth)
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# New cells and edits, from the new netlist against the 1.0 final netlist
$(ECO_FRAGMENT) $(ECO_SPLICE_SUMMARY) &: $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) eco/splice.py
	python3 eco/splice.py --netlist $(ECO_SYNTH_NETLIST) --base $(FINAL_NETLIST) --lef $(ECO_LEFS) \
	  --out $(ECO_FRAGMENT) --summary $(ECO_SPLICE_SUMMARY)

eco-splice: $(ECO_FRAGMENT)

# The layout rules are left out of a make that runs the release rules on the
# ECO's folder (eco-checks, eco-views), which names the same files.
ifeq ($(filter $(FLOW_DIR),$(ECO_DIR) $(ECO_FLOW_DIR)),)
# The change of the routed 1.0 database
$(ECO_FLOW_DIR)/eco1.stamp: $(FINAL_DB) $(ECO_FRAGMENT) $(SCAN_CHAINS_MAP) eco/layout.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Placement); $(call settings,Scan); $(call settings,Clock tree);)

$(ECO_LAYOUT_DB): private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_LAYOUT_DB): export ECO_FRAGMENT := $(ECO_FRAGMENT)
$(ECO_LAYOUT_DB): export ECO_SCAN_CHAINS := $(SCAN_CHAINS_MAP)
$(ECO_LAYOUT_DB): export ECO_SCAN_CHAINS_OUT := $(ECO_SCAN_CHAINS_MAP)
$(ECO_LAYOUT_DB): $(ECO_FLOW_DIR)/eco1.stamp
	$(call layout_stage,eco/layout.tcl,$(FINAL_DB),$@)

eco: $(ECO_LAYOUT_DB)

# Final reports, DEF and netlist, with the release's script
$(ECO_FLOW_DIR)/final.stamp: $(ECO_LAYOUT_DB) flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,,$(call settings,Run); $(call settings,Routing); $(call settings,Clock tree);)

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_FLOW_DIR)/final.stamp
	$(call layout_stage,flow/final.tcl,$(ECO_LAYOUT_DB),$(ECO_FINAL_DB))

eco-final: $(ECO_FINAL_DEF)

$(ECO_FINAL_GDS): private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(call merge_gds,$(ECO_FINAL_DEF),$@)

eco-gds: $(ECO_FINAL_GDS)
endif

# Sign-off of the ECO layout, then the project's own checks on it
ECO_SIGNOFF_CONFIG := signoff/wrc-eco1.toml
ECO_SIGNOFF_DIR := $(ECO_FLOW_DIR)/signoff
ECO_SIGNOFF_LOG := $(ECO_FLOW_DIR)/logs/signoff.log
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCES)/design.json"))["bench"]["files"]))')

eco-signoff: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)/design.json eco-views
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "eco-signoff: running, log in $(ECO_SIGNOFF_LOG)"
	@signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(ECO_FLOW_DIR) -D base=$(FLOW_DIR) -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out $(ECO_SIGNOFF_DIR) > $(ECO_SIGNOFF_LOG) 2>&1; \
	  status=$$?; grep -E "^(FAIL|OPEN|ERROR)|^SIGNOFF" $(ECO_SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory eco-checks || status=1; \
	  $(MAKE) --no-print-directory eco-equiv > $(ECO_FLOW_DIR)/logs/eco-equiv.log 2>&1 || status=1; \
	  grep -h "^equiv:" $(ECO_FLOW_DIR)/logs/eco-equiv.log || echo "equiv: no verdict"; \
	  exit $$status

# The checks of scripts/checks.mk with the ECO's files in place of the flow's.
# The ECO's results are marked old (-o), so that the release flow's rules
# for those names never run on them.
ECO_CHECKS := check-scan-shift check-x-reset check-slvt check-idle-power check-views
ECO_CHECK_VARS = FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
  FINAL_DB=$(ECO_FINAL_DB) FINAL_DEF=$(ECO_FINAL_DEF) SCAN_CHAINS_NETLIST= \
  SCAN_CHAINS_MAP=$(ECO_SCAN_CHAINS_MAP) BENCH_FILES="$(ECO_BENCH_FILES)" SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)
ECO_CHECK_OLD = $(foreach file,$(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_SCAN_CHAINS_MAP),-o $(file))

# Marked old, the ECO's files no longer make their results out of date, so
# the results are removed whenever the final database's content changes.
define eco_fresh
	@mkdir -p $(ECO_FLOW_DIR)
	@sha256sum $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) | cmp -s - $(ECO_FLOW_DIR)/results.stamp \
	  || { rm -rf $(ECO_FLOW_DIR)/views $(ECO_FLOW_DIR)/checks $(ECO_FLOW_DIR)/reports/handoff $(ECO_FLOW_DIR)/handoff; \
	       sha256sum $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) > $(ECO_FLOW_DIR)/results.stamp; \
	       echo "eco: results of an earlier ECO layout removed"; }
endef

eco-checks: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)/design.json
	$(eco_fresh)
	@rm -f $(ECO_FLOW_DIR)/checks/check-*.txt
	@mkdir -p $(ECO_FLOW_DIR)/checks
	@failed=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) $(ECO_CHECK_OLD) > $(ECO_FLOW_DIR)/logs/$$check.log 2>&1 \
	    || { failed=$$((failed + 1)); tail -5 $(ECO_FLOW_DIR)/logs/$$check.log; }; \
	done; \
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --settings flow/settings.tcl > $(ECO_FLOW_DIR)/logs/check-floorplan.log 2>&1 \
	  || failed=$$((failed + 1)); \
	for check in $(ECO_CHECKS); do \
	  cat $(ECO_FLOW_DIR)/checks/$$check.txt 2>/dev/null || echo "FAIL $$check: no result"; \
	done > $(ECO_FLOW_DIR)/checks/summary.txt; \
	if grep -q "^FAIL" $(ECO_FLOW_DIR)/logs/check-floorplan.log || ! grep -q "^PASS" $(ECO_FLOW_DIR)/logs/check-floorplan.log; then \
	  grep -h "^FAIL" $(ECO_FLOW_DIR)/logs/check-floorplan.log | sed 's/^FAIL /FAIL check-floorplan: /' >> $(ECO_FLOW_DIR)/checks/summary.txt; \
	  grep -q "^FAIL" $(ECO_FLOW_DIR)/checks/summary.txt || echo "FAIL check-floorplan: no result" >> $(ECO_FLOW_DIR)/checks/summary.txt; \
	else \
	  echo "PASS check-floorplan: $$(grep -c '^PASS' $(ECO_FLOW_DIR)/logs/check-floorplan.log) items on $(ECO_FINAL_DEF)" >> $(ECO_FLOW_DIR)/checks/summary.txt; \
	fi; \
	echo "eco-checks: summary in $(ECO_FLOW_DIR)/checks/summary.txt"; cat $(ECO_FLOW_DIR)/checks/summary.txt; \
	test $$failed -eq 0

# Picture of the ECO layout, added cells highlighted
ECO_PICTURE := $(ECO_FLOW_DIR)/wrc_eco1.png

$(ECO_PICTURE): private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(FINAL_DEF) eco/picture.tcl eco/added_cells.py
	python3 eco/added_cells.py $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_FLOW_DIR)/added_cells.txt
	@rm -f $@
	$(call picture_with,eco/picture.tcl,$(ECO_FINAL_DEF),$@,FLOW_HIGHLIGHT=$(abspath $(ECO_FLOW_DIR)/added_cells.txt))

eco-picture: $(ECO_PICTURE)
	@grep "^picture:" $(ECO_FLOW_DIR)/logs/picture.log
	@test -s $(ECO_PICTURE) || { echo "eco-picture: no picture written"; exit 1; }

# Release 1.1 views, maps, reports and hand-off package: the release rules of
# scripts/handoff.mk and scripts/reports.mk with the ECO's files in place of
# the flow's
ECO_RELEASE_VARS = $(ECO_CHECK_VARS) FINAL_GDS=$(ECO_FINAL_GDS) RELEASE_NAME=1.1
ECO_RELEASE_OLD = $(ECO_CHECK_OLD) -o $(ECO_FINAL_GDS)

.PHONY: eco-views eco-views-commit eco-handoff
eco-views: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)/design.json
	$(eco_fresh)
	$(MAKE) --no-print-directory views-release test-maps $(ECO_RELEASE_VARS) $(ECO_RELEASE_OLD)

eco-views-commit: eco-views
	$(MAKE) --no-print-directory views-commit $(ECO_RELEASE_VARS) $(ECO_RELEASE_OLD)

eco-handoff: eco-views
	$(eco_fresh)
	@test -f $(ECO_SIGNOFF_DIR)/report.json || $(MAKE) eco-signoff
	$(MAKE) --no-print-directory handoff-package $(ECO_RELEASE_VARS) $(ECO_RELEASE_OLD)

# Equivalence of the ECO's final netlist, scan chains included, with the
# patched RTL, by the release's equivalence rule
.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory equiv FLOW_DIR=$(ECO_DIR) SCAN_CHAINS_NETLIST=$(ECO_FINAL_NETLIST) \
	  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_FINAL_NETLIST) -o $(ECO_SYNTH_NETLIST)

# The same rule must refuse the ECO's netlist against the release 1.0 RTL.
.PHONY: eco-equiv-bad
eco-equiv-bad: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	@rm -rf $(ECO_DIR)/bad/synth && mkdir -p $(ECO_DIR)/bad/synth && cp -r $(ECO_DIR)/synth/stages $(ECO_DIR)/bad/synth/
	@if $(MAKE) --no-print-directory equiv FLOW_DIR=$(ECO_DIR)/bad SCAN_CHAINS_NETLIST=$(ECO_FINAL_NETLIST) \
	    SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) -o $(ECO_FINAL_NETLIST) -o $(ECO_SYNTH_NETLIST) > $(ECO_DIR)/equiv-bad.log 2>&1; then \
	  tail -3 $(ECO_DIR)/equiv-bad.log; echo "eco-equiv-bad: the 1.1 netlist passed against the 1.0 RTL"; exit 1; fi
	@grep -h "^equiv:" $(ECO_DIR)/equiv-bad.log
	@echo "eco-equiv-bad: refused as expected"

# The default target builds the release 1.1 layout too
all: $(ECO_FINAL_GDS)
