# Earlier releases, rebuilt from their release commits
#
# make release-1.0   release 1.0 (fclk 937.5 MHz, function 1.0)
# make release-1.1   release 1.1 (release 1.0 layout plus ECO 1, function 1.1)
# make release-2.0   release 2.0 (fclk 1,000 MHz, function 1.1, new layout)
# make release-2.1   release 2.1 (release 2.0 layout plus ECO 2, function 2.1)
#
# Each target checks its release commit out as a git worktree in a folder of
# its own, build/release-N/src (with its own build folder inside), writes the
# runs/signoff.csv of the release's record commit into that tree, runs the
# release commit's own `make signoff` there, and compares the final DEFs with
# the released ones. The verdicts and the DEF comparison go to
# build/release-N/result.txt, and the target fails unless `make signoff`
# passed and every DEF is the released one.
#
# The record check compares the run's figures with the rows of
# runs/signoff.csv for its configurations, and the rows of releases 1.1 and
# 2.0 were committed after their release commits: those of 1.1 (wrc and
# wrc-eco1) in 36cba7b, those of 2.0 (wrc) in 96f9762. The release commit's
# own file lacks them (1.1) or holds release 1.0's figures under wrc (2.0),
# so the rebuild replaces that one file with the record commit's copy. The
# tree then differs from its commit in that file only, and the rebuild's test
# maps and package manifest call the commit dirty. Release 1.0's rows came in
# 17e58dc, before its release commit, so there the copy changes nothing.
#
# The sign-off command's lock check needs the project's lock, which the
# release's tree does not have, so that check is not applicable in these runs.
# The lock of a release was judged by its own release run (runs/release-1.0.rst,
# runs/release-1.1.rst, runs/release-2.0.rst).
#
# make release-1.0-layout builds only the release 1.0 final DEF, which the
# current configuration's [frozen] check starts from (ports, pins, pin order
# and outline of release 1.0). make release-2.0-layout builds only the
# release 2.0 final database and DEF, the start of a metal-only change of
# release 2.0.

RELEASE_1.0_COMMIT := 8549fa04fdd9813c2736e8e623dda36a2f572006
RELEASE_1.1_COMMIT := 272d2b984d648afc715e3b64ad991ac4c37d2ee6
RELEASE_2.0_COMMIT := 62963a8196f4f092246d0c72d0e7a10bfd8d0480
RELEASE_2.1_COMMIT := cc9584216950bf371c75e0ef8387dfda69f8ec29

# Record commits, whose runs/signoff.csv holds the rows of each release run
RELEASE_1.0_RECORD := 17e58dc96a641f3193020ee45c96d6b617b2790f
RELEASE_1.1_RECORD := 36cba7b7ade5cb43b49d75e3edb00afcebebe5ce
RELEASE_2.0_RECORD := 96f9762916cbc3be1802a89b95cfb35ffdfebb44
RELEASE_2.1_RECORD := 42a38bc8c8e09c1d92b7748c8e8836b868e1490e

# Final DEFs of the release runs (runs/release-1.0.rst, runs/release-1.1.rst,
# doc/test_maps-2.0.rst). Release 2.0's sign-off also builds release 1.0's
# final DEF for its frozen check.
RELEASE_1.0_DEFS := flow/wrc_final.def=daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1
RELEASE_1.1_DEFS := flow/wrc_final.def=daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1 \
                    eco/flow/wrc_final.def=a44ae4a17e08e4cfe0f8cae557ae1a89fe149e3d85e212ceacd002ce8266b3c4
RELEASE_2.0_DEFS := flow/wrc_final.def=93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368 \
                    release-1.0/src/build/flow/wrc_final.def=daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1
RELEASE_2.1_DEFS := eco/flow/wrc_final.def=aa95ddb8ccf947d9d326399ef29dc8cdb2e7ded46d10b4cf1fbd5f6179db285c \
                    release-2.0/src/build/flow/wrc_final.def=93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368

RELEASE_1.0_LAYOUT := $(BUILD)/release-1.0/src/build/flow/wrc_final.def
RELEASE_2.0_DB := $(BUILD)/release-2.0/src/build/flow/6_2_final.odb
RELEASE_2.0_LAYOUT := $(BUILD)/release-2.0/src/build/flow/wrc_final.def

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-1.0-layout release-2.0-layout equiv-release-2.1

# The release's tree is a detached git worktree at its commit, so that the
# scripts that name the commit (the test maps, the package manifest) find it.
# It is made anew when it is missing or at another commit; a build folder
# inside it is kept, since its stages rerun on changed content.
$(BUILD)/release-%/src.stamp: FORCE
	@mkdir -p $(dir $@)
	@commit=$(RELEASE_$*_COMMIT); tree=$(BUILD)/release-$*/src; \
	  if [ "$$(git -C $$tree rev-parse HEAD 2>/dev/null)" != "$$commit" ] || [ ! -f $$tree/Makefile ] \
	     || [ "$$(git -C $$tree rev-parse --show-toplevel 2>/dev/null)" != "$$(cd $$tree 2>/dev/null && pwd -P)" ]; then \
	    rm -rf $(BUILD)/release-$*/kept-build; \
	    if [ -d $$tree/build ]; then mv $$tree/build $(BUILD)/release-$*/kept-build; fi; \
	    git worktree remove --force $$tree 2>/dev/null; rm -rf $$tree; git worktree prune; \
	    git worktree add --detach $$tree $$commit > /dev/null || exit 1; \
	    if [ -d $(BUILD)/release-$*/kept-build ]; then mv $(BUILD)/release-$*/kept-build $$tree/build; fi; \
	    echo "release $*: worktree at $$commit"; \
	  fi; \
	  echo $$commit > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The release's make gets no flags from this one but the thread count. Its
# layout stages keep the thread count of its own flow/settings.tcl.
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES make -C $(BUILD)/release-$(1)/src THREADS=$(THREADS)

release-1.0-layout: $(BUILD)/release-1.0/src.stamp
	$(call release_make,1.0) build/flow/wrc_final.def

$(RELEASE_1.0_LAYOUT): release-1.0-layout

release-2.0-layout: $(BUILD)/release-2.0/src.stamp
	$(call release_make,2.0) build/flow/6_2_final.odb build/flow/wrc_final.def

$(RELEASE_2.0_DB) $(RELEASE_2.0_LAYOUT): release-2.0-layout

# Sign-off of an earlier release in its own tree; the DEF comparison follows.
define release_signoff
release-$(1): $$(BUILD)/release-$(1)/src.stamp
	git show $$(RELEASE_$(1)_RECORD):runs/signoff.csv > $$(BUILD)/release-$(1)/src/runs/signoff.csv
	@echo "release $(1): make signoff in $$(BUILD)/release-$(1)/src, log in $$(BUILD)/release-$(1)/make.log"
	@start=$$$$(date +%s); \
	  $$(call release_make,$(1)) signoff > $$(BUILD)/release-$(1)/make.log 2>&1; status=$$$$?; \
	  { echo "release $(1): commit $$(RELEASE_$(1)_COMMIT), runs/signoff.csv of $$(RELEASE_$(1)_RECORD)"; \
	    echo "make signoff: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	    grep -E "^SIGNOFF|^(FAIL|OPEN|ERROR) |^PASS |^equiv" $$(BUILD)/release-$(1)/make.log; \
	    for pair in $$(RELEASE_$(1)_DEFS); do \
	      file=$$$${pair%%=*}; want=$$$${pair#*=}; \
	      got=$$$$(sha256sum $$(BUILD)/release-$(1)/src/build/$$$$file 2>/dev/null | cut -d' ' -f1); \
	      if [ "$$$$got" = "$$$$want" ]; then echo "SAME $$$$file sha256 $$$$got"; \
	      else echo "DIFFERS $$$$file sha256 $$$${got:-missing}, released $$$$want"; fi; \
	    done; } | tee $$(BUILD)/release-$(1)/result.txt
	@grep -q "^make signoff: exit 0 " $$(BUILD)/release-$(1)/result.txt && ! grep -q "^DIFFERS" $$(BUILD)/release-$(1)/result.txt
endef
$(foreach r,1.0 1.1 2.0 2.1,$(eval $(call release_signoff,$(r))))

# The 16-CU synthesis of this tree against release 2.1's RTL: the shared RTL
# may change for wrc20 only in ways that leave the 16-CU block as released.
RELEASE_2.1_RTL := $(BUILD)/release-2.1-rtl
equiv-release-2.1:
	rm -rf $(RELEASE_2.1_RTL)
	mkdir -p $(RELEASE_2.1_RTL)
	git archive $(RELEASE_2.1_COMMIT) rtl | tar -x -C $(RELEASE_2.1_RTL)
	$(MAKE) --no-print-directory BLOCK=wrc equiv EQUIV_NETLIST=$(BUILD)/flow/synth/wrc.v EQUIV_DIR=$(BUILD)/equiv-release-2.1 \
	  RTL_FILES="$(RELEASE_2.1_RTL)/rtl/wrc_pkg.sv $$(ls $(RELEASE_2.1_RTL)/rtl/*.sv | grep -v /wrc_pkg.sv | tr '\n' ' ')"

# The pin list of the pin stage, generated from the release 1.0 layout. The
# target writes it anew and compares it with the committed copy.
PIN_PLACES := flow/pins_release_1.0.tcl
PIN_PLACES_SOURCE := release 1.0 (commit 8549fa0, final DEF sha256 daece4a8...)

.PHONY: pin-places
pin-places: $(RELEASE_1.0_LAYOUT) scripts/pin_places.py
	python3 scripts/pin_places.py $(RELEASE_1.0_LAYOUT) $(BUILD)/pins_release_1.0.tcl --source "$(PIN_PLACES_SOURCE)"
	@if cmp -s $(BUILD)/pins_release_1.0.tcl $(PIN_PLACES); then echo "pin-places: $(PIN_PLACES) is up to date"; \
	  else echo "pin-places: $(PIN_PLACES) differs from $(BUILD)/pins_release_1.0.tcl"; exit 1; fi
