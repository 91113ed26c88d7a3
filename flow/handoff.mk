# views for chip integration, collected into build/handoff with a manifest
HANDOFF_THREADS := 4
HANDOFF_DIR := build/handoff
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_MODES := func shift
handoff_pnr = $(subst -threads $(THREADS),-threads $(HANDOFF_THREADS),$(PNR))
handoff_env = LEVEL=$(1) BLOCKS="$($(1)_BLOCKS)" SDC=constraints/$(1).sdc THREADS=$(HANDOFF_THREADS)
handoff_need = test -s $(1) || { echo "handoff: fail, $(1) is missing or empty"; exit 1; }

lbm_tile_HANDOFF := $(addprefix $(HANDOFF_DIR)/,lbm_tile.lef lbm_tile.gds lbm_tile_SS.lib lbm_tile_TT.lib lbm_tile_FF.lib)
lbm_top_HANDOFF := $(addprefix $(HANDOFF_DIR)/,lbm_top.gds lbm_top_synth.v lbm_top_final.v lbm_top.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lbm_top_$(mode).sdc)

.PHONY: handoff handoff-check $(foreach level,$(LEVELS),handoff-$(level) handoff-routed-$(level))
handoff: $(foreach level,$(LEVELS),handoff-routed-$(level)) $(HANDOFF_DIR)/MANIFEST.txt
$(foreach level,$(LEVELS),$(eval handoff-$(level): handoff-routed-$(level) $$($(level)_HANDOFF)))

# Every view is taken from a routed layout. The check stands first among the
# prerequisites, so that a level that ends earlier stops the target before
# anything is built.
handoff_routed = case "$($(1)_LAST)" in route|eco|recover) ;; \
  *) echo "handoff: fail, $(1) ends at stage $($(1)_LAST), and the hand-off views need it routed"; exit 1;; esac
$(foreach level,$(LEVELS),$(eval handoff-routed-$(level): ; @$$(call handoff_routed,$(level))))

# tile macro
# The GDS and the abstract are built by separate targets, so they are checked
# to come from the same routed database before either is handed off.
same_layout = stamp=build/$(1)/$($($(1)_LAST)_FILE).stamp; \
  gds=$$(awk -v path=$$stamp '$$1 == path {print $$2}' build/$(1)/gds.stamp); \
  abstract=$$(awk -v path=$$stamp '$$1 == path {print $$2}' build/$(1)/abstract.stamp); \
  test -n "$$gds" && test "$$gds" = "$$abstract" \
  || { echo "handoff: fail, the GDS and the abstract of $(1) come from different layouts"; exit 1; }

$(lbm_tile_HANDOFF) &: build/lbm_tile/abstract/lbm_tile.lef build/lbm_tile/final.gds
	@$(call handoff_routed,lbm_tile)
	@$(foreach corner,SS TT FF,$(call handoff_need,build/lbm_tile/abstract/lbm_tile_$(corner).lib) &&) true
	@$(call same_layout,lbm_tile)
	mkdir -p $(HANDOFF_DIR)
	cp build/lbm_tile/abstract/lbm_tile.lef $(HANDOFF_DIR)/lbm_tile.lef
	cp build/lbm_tile/final.gds $(HANDOFF_DIR)/lbm_tile.gds
	for corner in SS TT FF; do cp build/lbm_tile/abstract/lbm_tile_$$corner.lib $(HANDOFF_DIR)/ || exit 1; done

# top: layout and netlists
$(HANDOFF_DIR)/lbm_top.gds: build/lbm_top/final.gds
	@$(call handoff_routed,lbm_top)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lbm_top_synth.v: build/lbm_top/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# the layout netlist without tap, filler and decap cells
$(HANDOFF_DIR)/lbm_top_final.v: build/checks/lbm_top/layout.v
	@$(call handoff_routed,lbm_top)
	mkdir -p $(@D)
	cp $< $@

# top: parasitics and constraints
$(HANDOFF_DIR)/lbm_top.spef: build/lbm_top/final.def scripts/write_spef.tcl
	@$(call handoff_routed,lbm_top)
	@$(call handoff_need,build/lbm_top/final.odb)
	mkdir -p $(HANDOFF_DIR)/logs
	INPUT_DB=build/lbm_top/final.odb OUTPUT=$@ \
	  $(handoff_pnr) scripts/write_spef.tcl > $(HANDOFF_DIR)/logs/lbm_top_spef.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/lbm_top_spef.log; exit 1; }

$(HANDOFF_DIR)/lbm_top_%.sdc: $(HANDOFF_DIR)/lbm_top.spef build/lbm_top/final.def constraints/lbm_top.sdc scripts/write_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_env,lbm_top) CORNERS="SS FF" CLOCK_TREE_BUILT=1 SDC_MODE=$* \
	  INPUT_DB=build/lbm_top/final.odb SPEF=$< OUTPUT=$@ \
	  $(handoff_pnr) scripts/write_sdc.tcl > $(HANDOFF_DIR)/logs/lbm_top_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/lbm_top_$*_sdc.log; exit 1; }

$(HANDOFF_DIR)/MANIFEST.txt: $(lbm_tile_HANDOFF) $(lbm_top_HANDOFF) scripts/manifest.py
	$(PYTHON) scripts/manifest.py --output $@ $(filter-out %.py,$^)

# The sign-off command judges a block's LEF and Liberty by its rebuilt check:
# the handed-off views must equal those written afresh from the routed
# database.
handoff_rebuilt = $(HANDOFF_CHECK_DIR)/rebuilt
handoff-check: $(lbm_tile_HANDOFF)
	rm -rf $(handoff_rebuilt) && mkdir -p $(handoff_rebuilt)
	for corner in SS TT FF; do \
	  $(call abstract_env,lbm_tile) THREADS=$(HANDOFF_THREADS) CORNERS=$$corner VIEW=lib \
	    OUTPUT=$(handoff_rebuilt)/lbm_tile_$$corner OUTPUT_NAME=lbm_tile_$$corner \
	    $(handoff_pnr) flow/common/abstract.tcl > $(handoff_rebuilt)/lbm_tile_$$corner.log 2>&1 \
	    || { tail -5 $(handoff_rebuilt)/lbm_tile_$$corner.log; exit 1; }; \
	done
	$(call abstract_env,lbm_tile) THREADS=$(HANDOFF_THREADS) CORNERS=SS VIEW=lef OUTPUT=$(handoff_rebuilt)/lbm_tile \
	  $(handoff_pnr) flow/common/abstract.tcl > $(handoff_rebuilt)/lbm_tile_lef.log 2>&1 \
	  || { tail -5 $(handoff_rebuilt)/lbm_tile_lef.log; exit 1; }
	printf '%s\n' 'kind = "block"' 'kit = "asap7"' '' \
	  '[[rebuilt]]' 'committed = "$(HANDOFF_DIR)/lbm_tile.lef"' 'built = "$(handoff_rebuilt)/lbm_tile.lef"' '' \
	  '[[rebuilt]]' 'committed = "$(HANDOFF_DIR)/lbm_tile_*.lib"' 'built = "$(handoff_rebuilt)/lbm_tile_*.lib"' \
	  > $(HANDOFF_CHECK_DIR)/lbm_tile_views.toml
	signoff run $(HANDOFF_CHECK_DIR)/lbm_tile_views.toml --only rebuilt -v -j $(HANDOFF_THREADS) \
	  --out $(HANDOFF_CHECK_DIR)/lbm_tile_views | tee $(HANDOFF_CHECK_DIR)/lbm_tile_views.log
