# clock tree and utilization of each level's latest layout
# Like the power targets, these read the layout as it stands and never
# rebuild it.
CLOCK_THREADS ?= 4
clock_openroad = $(subst -threads $(THREADS),-threads $(CLOCK_THREADS),$(OPENROAD))
clock_pnr = $(subst -threads $(THREADS),-threads $(CLOCK_THREADS),$(PNR))
clock_need = test -f $(1) || { echo "$(2): fail, $(1) does not exist"; exit 1; }

# limits in ps, the port band in percent of the mean flop arrival
CLOCK_SKEW_MAX ?= 60
CLOCK_SLEW_MAX ?= 80
CLOCK_PORT_SHARE ?= 5
CLOCK_PORT_FLOOR ?= 30

# insertion of clk at SS, judged at a level that sets a limit
CLOCK_INSERTION_MAX_lbm_top ?= 500

# the top's tiles and SRAMs against its mean flop arrival
CLOCK_TILE_OFFSET_MAX ?= 60
CLOCK_SRAM_LEAD_MAX ?= 120
CLOCK_SRAM_LAG_MAX ?= 0

# ports whose nearest registers must sit at the mean arrival
lbm_tile_CLOCK_PORTS := f_in* f_out* coef*
lbm_top_CLOCK_PORTS := s_axis_* m_axis_* apb_*

# the level's latest layout, or the stage named in CLOCK_STAGE
CLOCK_STAGE ?=
clock_stage = $(or $(CLOCK_STAGE),$($(1)_LAST))
clock_layout = build/$(1)/$(if $(CLOCK_STAGE),$($(CLOCK_STAGE)_FILE),final)

# parasitics as the flow times each stage
clock_parasitics = $(if $(filter $(ROUTED_STAGES),$(call clock_stage,$(1))),extracted,$(if $(filter grt,$(call clock_stage,$(1))),global_routing,placement))

.PHONY: clock-tree utilization
clock-tree: $(foreach level,$(LEVELS),clock-tree-$(level))
utilization: $(foreach level,$(LEVELS),utilization-$(level))

clock-tree-%:
	@$(call clock_need,$(call clock_layout,$*).odb,clock tree)
	@$(foreach block,$($*_BLOCKS),$(foreach corner,SS FF,$(call clock_need,build/$(block)/abstract/$(block)_$(corner).lib,clock tree) &&)) true
	mkdir -p build/clock/$* && rm -f build/clock/$*/func.* build/clock/$*/shift.* build/clock/$*/clock_tree.log
	for mode in func shift; do \
	  LEVEL=$* BLOCKS="$($*_BLOCKS)" SDC=constraints/$*.sdc THREADS=$(CLOCK_THREADS) CORNERS="SS FF" \
	    CLOCK_TREE_BUILT=1 SDC_MODE=$$mode INPUT_DB=$(call clock_layout,$*).odb PARASITICS=$(call clock_parasitics,$*) \
	    PORTS="$($*_CLOCK_PORTS)" OUTPUT=build/clock/$*/$$mode.txt \
	    $(clock_pnr) scripts/clock_report.tcl > build/clock/$*/$$mode.log 2>&1 \
	    || { tail -5 build/clock/$*/$$mode.log; echo "clock tree: fail, the $$mode report stopped"; exit 1; }; \
	done
	$(PYTHON) scripts/clock_report.py --level $* --data-dir build/clock/$* --modes func shift --corners SS FF \
	  --blocks $($*_BLOCKS) --macros $($*_MACROS) --patterns $($*_CLOCK_PORTS) \
	  --skew-max $(CLOCK_SKEW_MAX) --slew-max $(CLOCK_SLEW_MAX) \
	  --port-share $(CLOCK_PORT_SHARE) --port-floor $(CLOCK_PORT_FLOOR) \
	  $(if $(CLOCK_INSERTION_MAX_$*),--insertion-max $(CLOCK_INSERTION_MAX_$*) --insertion-clock clk) \
	  --tile-offset-max $(CLOCK_TILE_OFFSET_MAX) --sram-lead-max $(CLOCK_SRAM_LEAD_MAX) --sram-lag-max $(CLOCK_SRAM_LAG_MAX) \
	  | tee build/clock/$*/clock_tree.log

# The specification sizes the tile's outline from its synthesized cells, so
# its target is held on the floorplan, where the flow's later buffers are not
# yet placed. The latest layout is measured alongside it.
lbm_tile_UTILIZATION_TARGET := 66
UTILIZATION_TOLERANCE ?= 1

utilization_run = LEVEL=$(1) BLOCKS="$($(1)_BLOCKS)" INPUT_DEF=$(2) TARGET=$(3) TOLERANCE=$(UTILIZATION_TOLERANCE) \
  $(clock_openroad) scripts/utilization.tcl > $(4) 2>&1; status=$$?; \
  grep -E '^(utilization|figure):' $(4) || tail -5 $(4); exit $$status

utilization-%:
	@$(call clock_need,$(call clock_layout,$*).def,utilization)
	mkdir -p build/clock/$*
	$(call utilization_run,$*,$(call clock_layout,$*).def,,build/clock/$*/utilization.log)
	$(if $($*_UTILIZATION_TARGET),@$(call clock_need,build/$*/2_floorplan.def,utilization))
	$(if $($*_UTILIZATION_TARGET),$(call utilization_run,$*,build/$*/2_floorplan.def,$($*_UTILIZATION_TARGET),build/clock/$*/utilization_floorplan.log))
