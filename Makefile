SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# make with no target builds every layout, whatever the includes define first
.DEFAULT_GOAL := all

THREADS ?= 8
PYTHON ?= python3
ABSTRACT_SOURCE ?= recover
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

LEVELS := lbm_tile lbm_top
STAGES := synth floorplan place cts grt route eco recover
ROUTED_STAGES := route eco recover
synth_FILE := 1_synth
floorplan_FILE := 2_floorplan
place_FILE := 3_place
cts_FILE := 4_cts
grt_FILE := 5_grt
route_FILE := 6_route
eco_FILE := 7_eco
recover_FILE := 8_recover

# leakage recovery margins in ps: a pin above its margin may lose slack down
# to it, one below loses none
RECOVER_SETUP_MARGIN := 10.0
RECOVER_HOLD_MARGIN := 5.0
# The top keeps 18 ps, so that its sign-off figure shows the margin that the
# layout has where recovery runs (its own cells are mostly RVT already).
lbm_top_RECOVER_SETUP_MARGIN := 18.0
recover_setup_margin = $(or $($(1)_RECOVER_SETUP_MARGIN),$(RECOVER_SETUP_MARGIN))

# design inputs of each level
lbm_tile_RTL := rtl/lbm_clock_gate.sv $(filter-out rtl/lbm_tile.sv,$(wildcard rtl/lbm_tile_*.sv)) rtl/lbm_tile.sv
lbm_tile_ROUTED := route
lbm_tile_LAST := recover
lbm_top_RTL := $(wildcard rtl/*.sv)
lbm_top_BLACKBOXES := lbm_tile
lbm_top_MACROS := fakeram_256x128
lbm_top_BLOCKS := lbm_tile
lbm_top_ROUTED := eco
lbm_top_LAST := recover

-include $(wildcard flow/*.mk)

# scripts that each stage runs
common_SCRIPTS := flow/common/platform.tcl flow/common/load.tcl $(PNR_SETTINGS)
floorplan_SCRIPTS := $(common_SCRIPTS) flow/common/floorplan.tcl flow/common/scan_swap.tcl
place_SCRIPTS := $(common_SCRIPTS) flow/common/place.tcl flow/common/scan_stitch.tcl
cts_SCRIPTS := $(common_SCRIPTS) flow/common/cts.tcl
grt_SCRIPTS := $(common_SCRIPTS) flow/common/grt.tcl
route_SCRIPTS := $(common_SCRIPTS) flow/common/route.tcl
eco_SCRIPTS := $(common_SCRIPTS) flow/common/eco.tcl
recover_SCRIPTS := $(common_SCRIPTS) flow/common/extract.tcl flow/common/recover.tcl
abstract_SCRIPTS := $(common_SCRIPTS) flow/common/abstract.tcl
gds_SCRIPTS := $(common_SCRIPTS) flow/common/gds.tcl $(GDS_WRITER)

stamps := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),build/$(level)/$($(stage)_FILE).stamp) build/$(level)/abstract.stamp build/$(level)/gds.stamp)
databases := $(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(STAGES)),build/$(level)/$($(stage)_FILE).odb))
.SECONDARY: $(stamps) $(databases) $(foreach level,$(LEVELS),build/$(level)/1_synth.v)

level_files = $(wildcard flow/$(1)/*.tcl) constraints/$(1).sdc
block_stamps = $(foreach block,$($(1)_BLOCKS),build/$(block)/abstract.stamp)
block_views = $(foreach block,$($(1)_BLOCKS),build/$(block)/abstract/$(block).lef)
last_stamp = build/$(1)/$($($(1)_LAST)_FILE).stamp

.PHONY: all FORCE abstract gds ci-flow
all: $(foreach level,$(LEVELS),build/$(level)/final.def) abstract
abstract: build/lbm_tile/abstract/lbm_tile.lef
gds: $(foreach level,$(LEVELS),build/$(level)/final.gds)

# stamps
build/%/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(SYNTH) $(THREADS)" $(SYNTH_SCRIPT) flow/common/platform.tcl constraints/$*.sdc $($*_RTL)

build/%/2_floorplan.stamp: build/%/1_synth.stamp $$(call block_stamps,$$*) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $(filter %.stamp,$^) $(floorplan_SCRIPTS) $(call level_files,$*)

build/%/3_place.stamp: build/%/2_floorplan.stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $< $(place_SCRIPTS) $(call level_files,$*)

build/%/4_cts.stamp: build/%/3_place.stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $< $(cts_SCRIPTS) $(call level_files,$*)

build/%/5_grt.stamp: build/%/4_cts.stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $< $(grt_SCRIPTS) $(call level_files,$*)

build/%/6_route.stamp: build/%/5_grt.stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $< $(route_SCRIPTS) $(ROUTE_REPAIR) $(call level_files,$*)

build/%/7_eco.stamp: build/%/6_route.stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR)" $< $(eco_SCRIPTS) $(ECO_REPAIR) $(ECO_AIM_REPAIR) $(call level_files,$*)

build/%/8_recover.stamp: build/%/$$($$($$*_ROUTED)_FILE).stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR) $(OPENROAD) $(call recover_setup_margin,$*) $(RECOVER_HOLD_MARGIN)" \
	  $< $(recover_SCRIPTS) $(call level_files,$*)

build/%/abstract.stamp: build/%/$$($$(ABSTRACT_SOURCE)_FILE).stamp FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR) $(ABSTRACT_SOURCE)" $< $(abstract_SCRIPTS) $(call level_files,$*)

build/%/gds.stamp: $$(call last_stamp,$$*) $$(foreach block,$$($$*_BLOCKS),build/$$(block)/gds.stamp) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(PNR) $($*_LAST)" $(filter %.stamp,$^) $(gds_SCRIPTS) $(call level_files,$*)

# stages
layout_env = LEVEL=$(1) BLOCKS="$($(1)_BLOCKS)" SDC=constraints/$(1).sdc THREADS=$(THREADS)

build/%/1_synth.v: build/%/1_synth.stamp
	LEVEL=$* RTL_FILES="$($*_RTL)" BLACKBOXES="$($*_BLACKBOXES)" MACROS="$($*_MACROS)" \
	  SDC=constraints/$*.sdc THREADS=$(THREADS) OUT=$@ REPORT=build/$*/1_synth.rpt \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee build/$*/1_synth.log

build/%/2_floorplan.odb: build/%/2_floorplan.stamp | build/%/1_synth.v $$(call block_views,$$*)
	$(call layout_env,$*) CORNERS=SS NETLIST=build/$*/1_synth.v OUTPUT=build/$*/2_floorplan \
	  $(PNR) flow/common/floorplan.tcl 2>&1 | tee build/$*/2_floorplan.log

build/%/3_place.odb: build/%/3_place.stamp | build/%/2_floorplan.odb
	$(call layout_env,$*) CORNERS=SS INPUT_DB=build/$*/2_floorplan.odb OUTPUT=build/$*/3_place \
	  $(PNR) flow/common/place.tcl 2>&1 | tee build/$*/3_place.log

build/%/4_cts.odb: build/%/4_cts.stamp | build/%/3_place.odb
	$(call layout_env,$*) CORNERS="SS FF" INPUT_DB=build/$*/3_place.odb OUTPUT=build/$*/4_cts \
	  $(PNR) flow/common/cts.tcl 2>&1 | tee build/$*/4_cts.log

build/%/5_grt.odb: build/%/5_grt.stamp | build/%/4_cts.odb
	$(call layout_env,$*) CORNERS="SS FF" CLOCK_TREE_BUILT=1 INPUT_DB=build/$*/4_cts.odb OUTPUT=build/$*/5_grt \
	  $(PNR) flow/common/grt.tcl 2>&1 | tee build/$*/5_grt.log

build/%/6_route.odb: build/%/6_route.stamp | build/%/5_grt.odb
	$(call layout_env,$*) CORNERS="SS FF" CLOCK_TREE_BUILT=1 INPUT_DB=build/$*/5_grt.odb OUTPUT=build/$*/6_route \
	  ROUTE_REPAIR=$(ROUTE_REPAIR) \
	  $(PNR) flow/common/route.tcl 2>&1 | tee build/$*/6_route.log

# The ECO stage repairs in two sessions, the second on the first's database,
# and only the second makes the level's own changes.
build/%/7_eco.odb: build/%/7_eco.stamp | build/%/6_route.odb
	$(call layout_env,$*) CORNERS="SS FF" CLOCK_TREE_BUILT=1 INPUT_DB=build/$*/6_route.odb OUTPUT=build/$*/7_eco_first \
	  ECO_REPAIR=$(ECO_REPAIR) ECO_LAST=0 \
	  $(PNR) flow/common/eco.tcl 2>&1 | tee build/$*/7_eco_first.log
	$(call layout_env,$*) CORNERS="SS FF" CLOCK_TREE_BUILT=1 INPUT_DB=build/$*/7_eco_first.odb OUTPUT=build/$*/7_eco \
	  ECO_REPAIR=$(ECO_AIM_REPAIR) ECO_LAST=1 \
	  $(PNR) flow/common/eco.tcl 2>&1 | tee build/$*/7_eco.log

# Leakage recovery on the routed database: OpenROAD extracts the wires as
# sign-off does, then cells are swapped to a higher threshold voltage where
# timing allows. Swapped masters have the same size, so the wires and their
# SPEF stand.
build/%/8_recover.odb: build/%/8_recover.stamp | build/%/$$($$($$*_ROUTED)_FILE).odb
	$(call layout_env,$*) CORNERS=SS CLOCK_TREE_BUILT=1 INPUT_DEF=build/$*/$($($*_ROUTED)_FILE).def \
	  OUTPUT=build/$*/8_recover_wires $(OPENROAD) flow/common/extract.tcl 2>&1 | tee build/$*/8_recover_wires.log
	$(call layout_env,$*) CORNERS="SS FF" CLOCK_TREE_BUILT=1 PARASITICS=extracted SPEF=build/$*/8_recover_wires.spef \
	  SETUP_MARGIN=$(call recover_setup_margin,$*) HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
	  INPUT_DB=build/$*/$($($*_ROUTED)_FILE).odb OUTPUT=build/$*/8_recover \
	  $(PNR) flow/common/recover.tcl 2>&1 | tee build/$*/8_recover.log
	cp build/$*/8_recover_wires.spef build/$*/8_recover.spef

# how a saved stage is timed again: its clock tree and its wires
timing_env = CLOCK_TREE_BUILT=$(if $(filter floorplan place,$(1)),0,1) \
  PARASITICS=$(if $(filter floorplan place cts,$(1)),placement,$(if $(filter $(ROUTED_STAGES),$(1)),extracted,global_routing))

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow clock to output.
abstract_env = $(call layout_env,$(1)) SDC_MODE=abstract INPUT_DB=build/$(1)/$($(ABSTRACT_SOURCE)_FILE).odb \
  $(call timing_env,$(ABSTRACT_SOURCE))

build/%/abstract/lbm_tile.lef: build/%/abstract.stamp | build/%/$$($$(ABSTRACT_SOURCE)_FILE).odb
	mkdir -p build/$*/abstract
	for corner in SS TT FF; do \
	  $(call abstract_env,$*) CORNERS=$$corner VIEW=lib OUTPUT=build/$*/abstract/$*_$$corner OUTPUT_NAME=$*_$$corner \
	    $(PNR) flow/common/abstract.tcl 2>&1 | tee build/$*/abstract_$$corner.log || exit 1; \
	done
	$(call abstract_env,$*) CORNERS=SS VIEW=lef OUTPUT=build/$*/abstract/$* \
	  $(PNR) flow/common/abstract.tcl 2>&1 | tee build/$*/abstract_lef.log

# the latest stage of each level
build/%/final.def: build/%/$$($$($$*_LAST)_FILE).stamp | build/%/$$($$($$*_LAST)_FILE).odb
	cp build/$*/$($($*_LAST)_FILE).odb build/$*/final.odb
	cp build/$*/$($($*_LAST)_FILE).def $@

# GDS of the latest stage, with the cells', macros' and blocks' own layouts
build/%/final.gds: build/%/gds.stamp | build/%/final.def $$(foreach block,$$($$*_BLOCKS),build/$$(block)/final.gds)
	$(call layout_env,$*) CORNERS=SS INPUT_DB=build/$*/final.odb OUTPUT=$@ GDS_WRITER=$(GDS_WRITER) \
	  $(PNR) flow/common/gds.tcl 2>&1 | tee build/$*/final_gds.log

# one level up to one stage: make place-lbm_tile
$(foreach level,$(LEVELS),$(foreach stage,synth,$(eval $(stage)-$(level): build/$(level)/1_synth.v)))
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(stage)-$(level): build/$(level)/$($(stage)_FILE).odb)))
$(foreach level,$(LEVELS),$(eval gds-$(level): build/$(level)/final.gds))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) gds,$(stage)-$(level)))

# Checks of the placed design, at SS in the functional mode. OpenROAD times
# the DEF as sign-off does, because the router's own timer reads some
# conditional arcs of the full adders differently once case analysis is set.
check_stage = $(or $(CHECK_STAGE),$($(1)_LAST))
# The recovery stage swaps masters of the same size and changes no wire, so
# the router's report of the stage before it stands for it.
route_check_stage = $(if $(filter recover,$(call check_stage,$(1))),$($(1)_ROUTED),$(call check_stage,$(1)))
check-flow-%: build/%/$$($$(call check_stage,$$*)_FILE).odb
	$(call layout_env,$*) $(call timing_env,$(call check_stage,$*)) SDC_MODE=func CORNERS="SS FF" \
	  INPUT_DEF=build/$*/$($(call check_stage,$*)_FILE).def SPEF=build/$*/$($(call check_stage,$*)_FILE).spef \
	  ROUTE_DRC=build/$*/$($(call route_check_stage,$*)_FILE)_drc.rpt \
	  $(OPENROAD) flow/common/check.tcl 2>&1 | tee build/$*/check_flow.log
	$(PYTHON) scripts/check_flow.py build/$*/check_flow.log --level $* $(if $(filter $(ROUTED_STAGES),$(call check_stage,$*)),--routed)

check-floorplan-%: build/%/$$($$(call check_stage,$$*)_FILE).odb
	$(PYTHON) scripts/check_floorplan.py --level $* --floorplan build/$*/2_floorplan.def \
	  --placed build/$*/$($(call check_stage,$*)_FILE).def --chains build/$*/scan_chains.txt

ci-flow: $(foreach level,$(LEVELS),check-flow-$(level) check-floorplan-$(level))

early-%: build/%/final.def
	signoff run signoff/$*.toml --early $<

# Sign-off of every level from its GDS, tile first, then the project's own
# checks. Every step runs even after one has failed, and the target fails at
# the end if any did. ECOs add their names to ECOS, each with a gds-<name>
# target and signoff/<name>.toml.
ECOS ?=
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
POWER_CHECKS ?= $(if $(wildcard flow/power.mk),$(foreach level,$(LEVELS),vt-report-$(level)) flat-timing)
SIGNOFF_STEPS = $(foreach design,$(LEVELS) $(ECOS),gds-$(design) signoff-$(design)) $(CHECK_TARGETS) \
  $(TEST_TARGETS) pair-exchange clock-tree utilization $(POWER_CHECKS)
SIGNOFF_FLAGS ?=

signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$*

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# a picture of the latest layout
picture-%: build/%/final.def
	LEVEL=$* INPUT_DEF=$< OUTPUT=$(CURDIR)/build/$*/$*.png RESOLUTION=$(if $(filter lbm_tile,$*),0.1,0.5) \
	  MACRO_LEFS="$(foreach macro,$($*_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(call block_views,$*)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl

clean-%:
	rm -rf build/$*

include ci.mk
include tests/directed.mk tests/mutants.mk
