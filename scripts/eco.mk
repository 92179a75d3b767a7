# Checks of the metal-only change (release 2.1)
METAL_CHECK_DIR := $(FLOW_DIR)/checks/metal_only
.PHONY: check-metal-only check-metal-only-bad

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
