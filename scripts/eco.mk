# Checks of the metal-only change (release 2.1)
METAL_CHECK_DIR := $(FLOW_DIR)/checks/metal_only
.PHONY: check-metal-only check-metal-only-bad check-release-2.0-base check-scan-pause-bad

# The change starts from release 2.0 rebuilt from its commit, which must be
# the released layout byte for byte
RELEASE_2.0_DEF_SHA256 := $(patsubst flow/wrc_final.def=%,%,$(filter flow/wrc_final.def=%,$(RELEASE_2.0_DEFS)))
check-release-2.0-base: $(RELEASE_2.0_LAYOUT)
	@got=$$(sha256sum $(RELEASE_2.0_LAYOUT) | cut -d' ' -f1); \
	  if [ -z "$(RELEASE_2.0_DEF_SHA256)" ] || [ "$$got" != "$(RELEASE_2.0_DEF_SHA256)" ]; then \
	    echo "release 2.0 base: final DEF sha256 $$got, released $(RELEASE_2.0_DEF_SHA256)"; exit 1; fi; \
	  echo "release 2.0 base: final DEF sha256 $$got as released"

# Cells, their places, pins, supplies and outline as in release 2.0; the
# rerouted nets and the masks that changed are listed
check-metal-only: $(FINAL_DEF) $(RELEASE_2.0_LAYOUT)
	@mkdir -p $(METAL_CHECK_DIR)
	@python3 scripts/def_changes.py $(RELEASE_2.0_LAYOUT) $(FINAL_DEF) --metal-only \
	  --nets $(METAL_CHECK_DIR)/nets.txt > $(METAL_CHECK_DIR)/result.txt; status=$$?; \
	  cat $(METAL_CHECK_DIR)/result.txt; exit $$status

# The same check must refuse a copy of the changed layout with one spare cell
# moved by a site and another one resized, and name both.
BAD_METAL_DEF := $(METAL_CHECK_DIR)/bad/wrc_final.def
check-metal-only-bad: $(FINAL_DEF) $(RELEASE_2.0_LAYOUT)
	@mkdir -p $(dir $(BAD_METAL_DEF))
	sed -E -e '/^ *- spare_lane0_0_flop_1 /s/PLACED \( 24462 49950 \)/PLACED ( 24516 49950 )/' \
	    -e 's/^( *- spare_lane1_0_INVx1_3 )INVx1_ASAP7_75t_R /\1INVx2_ASAP7_75t_R /' $(FINAL_DEF) > $(BAD_METAL_DEF)
	@if python3 scripts/def_changes.py $(RELEASE_2.0_LAYOUT) $(BAD_METAL_DEF) --metal-only > $(BAD_METAL_DEF).log; then \
	  cat $(BAD_METAL_DEF).log; echo "check-metal-only-bad: the bad layout passed"; exit 1; fi
	@grep "^FAIL" $(BAD_METAL_DEF).log
	@grep -q "^FAIL cells moved or resized: .*spare_lane0_0_flop_1" $(BAD_METAL_DEF).log \
	  && grep -q "^FAIL cells moved or resized: .*spare_lane1_0_INVx1_3" $(BAD_METAL_DEF).log \
	  || { echo "check-metal-only-bad: refused for the wrong reasons"; exit 1; }
	@echo "check-metal-only-bad: refused as expected"

# The scan shift check must refuse a copy of the changed netlist whose pause
# flop lost its scan_en term, since that flop then holds an unknown value
# into capture.
BAD_PAUSE_DIR := $(CHECK_DIR)/scan_shift/bad_pause
check-scan-pause-bad: $(FINAL_NETLIST) $(SCAN_CHAINS_MAP) $(CELL_MODEL_DIR)/cells.f
	@mkdir -p $(BAD_PAUSE_DIR)
	python3 scripts/scan_lengths.py $(SCAN_CHAINS_MAP) $(BAD_PAUSE_DIR)/lengths.hex
	sed -E '/ spare_regs_0_AND2x2_1 /,/;/s/\.B\(eco_scan_en_n\)/.B(net4418)/' $(FINAL_NETLIST) > $(BAD_PAUSE_DIR)/wrc_final.v
	@! cmp -s $(FINAL_NETLIST) $(BAD_PAUSE_DIR)/wrc_final.v || { echo "check-scan-pause-bad: the edit found nothing to change"; exit 1; }
	$(call file_list,$(BAD_PAUSE_DIR)/wrc_final.f,$(MACRO_MODELS) $(BAD_PAUSE_DIR)/wrc_final.v scripts/scan_watch_pause.sv scripts/scan_shift_tb.sv)
	-timeout $(CHECK_WALL) $(call gate_sim,$(BAD_PAUSE_DIR)/wrc_final.f,scan_shift_tb,+lengths=$(BAD_PAUSE_DIR)/lengths.hex,$(BAD_PAUSE_DIR)/wrc_final.log)
	@grep "^RESULT" $(BAD_PAUSE_DIR)/wrc_final.log || true
	@grep -q "^RESULT FAIL the launch pause flop holds" $(BAD_PAUSE_DIR)/wrc_final.log \
	  || { echo "check-scan-pause-bad: not refused for the pause flop"; exit 1; }
	@echo "check-scan-pause-bad: refused as expected"

# Picture of the change: the spares it uses and its new nets
ECO_PICTURE := $(FLOW_DIR)/wrc_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(FINAL_DEF) flow/eco_picture.tcl $(ECO_PATCH)
	$(call picture_with,flow/eco_picture.tcl,$(FINAL_DEF),$@)
