# threads and tools
# These targets read each level's latest layout as it stands and never
# rebuild it, so that their own thread count cannot change the flow's stamps.
POWER_THREADS := 4
STA = sta
power_openroad = openroad -no_init -no_splash -exit -threads $(POWER_THREADS)
power_pnr = $(subst -threads $(THREADS),-threads $(POWER_THREADS),$(PNR))
power_env = LEVEL=$(1) BLOCKS="$($(1)_BLOCKS)" SDC=constraints/$(1).sdc THREADS=$(POWER_THREADS)

# the specification's Vt mix, in percent of the counted cells
VT_SLVT_MAX ?= 28
VT_RVT_MIN ?= 35

hardened := $(sort $(foreach level,$(LEVELS),$($(level)_BLOCKS)))
need_file = test -f $(1) || { echo "$(2): fail, $(1) does not exist"; exit 1; }

# $(1) level, $(2) DEF, $(3) log
vt_report = $(call power_env,$(1)) CORNERS=TT INPUT_DEF=$(2) SLVT_MAX=$(VT_SLVT_MAX) RVT_MIN=$(VT_RVT_MIN) \
  $(power_openroad) scripts/vt_report.tcl 2>&1 | tee $(3)

# netlist and parasitics of one layout: $(1) level, $(2) DEF, $(3) folder
flat_parasitics = mkdir -p $(3) && $(call power_env,$(1)) CORNERS=SS INPUT_DEF=$(2) OUTPUT=$(3)/$(1) \
  $(power_openroad) scripts/flat_parasitics.tcl > $(3)/$(1)_parasitics.log 2>&1 \
  || { tail -5 $(3)/$(1)_parasitics.log; exit 1; }

# sign-off modes and corners of one level, its blocks as macros
level_timing = $(call flat_parasitics,$(1),$(2),$(3)) && \
  $(PYTHON) scripts/flat_timing.py --level $(1) --flat-dir $(3) --out $(3) --sta "$(STA)" --jobs $(POWER_THREADS) \
    $(if $($(1)_BLOCKS),--blocks $($(1)_BLOCKS) --views macro)

# timing views of a hardened level at SS and FF: $(1) level, $(2) database, $(3) prefix
level_views = for corner in SS FF; do \
  $(call power_env,$(1)) $(call timing_env,recover) SDC_MODE=abstract INPUT_DB=$(2) CORNERS=$$corner VIEW=lib \
    OUTPUT=$(3)_$$corner OUTPUT_NAME=$(1)_$$corner $(power_pnr) flow/common/abstract.tcl > $(3)_$$corner.log 2>&1 \
    || { tail -5 $(3)_$$corner.log; exit 1; }; \
  done

.PHONY: flat-timing
VT_INPUT ?=
vt-report-%:
	@$(call need_file,$(or $(VT_INPUT),build/$*/final.def),vt)
	mkdir -p build/vt/$*
	$(call vt_report,$*,$(or $(VT_INPUT),build/$*/final.def),build/vt/$*/vt_report.log)

# Reports of the recovery stage (make recovery-report-<level>): the Vt mix and TT leakage, sign-off timing
# in both modes at SS and FF, and for a hardened level its timing views, each
# before and after.
recover_before = build/$(1)/$($($(1)_ROUTED)_FILE)
recovery-report-%:
	@$(call need_file,$(call recover_before,$*).def,recover)
	@$(call need_file,build/$*/8_recover.def,recover)
	@$(call need_file,build/$*/8_recover_wires.spef,recover)
	mkdir -p build/vt/$*
	$(call vt_report,$*,$(call recover_before,$*).def,build/vt/$*/vt_before.log) \
	  || echo "vt: the mix before recovery misses a limit"
	$(call vt_report,$*,build/$*/8_recover.def,build/vt/$*/vt_after.log)
	$(call level_timing,$*,$(call recover_before,$*).def,build/vt/$*/timing_before)
	$(call level_timing,$*,build/$*/8_recover.def,build/vt/$*/timing_after)
	$(if $(filter $*,$(hardened)), \
	  mkdir -p build/vt/$*/views && \
	  $(call level_views,$*,$(call recover_before,$*).odb,build/vt/$*/views/before) && \
	  $(call level_views,$*,build/$*/8_recover.odb,build/vt/$*/views/after) && \
	  for corner in SS FF; do \
	    $(PYTHON) scripts/compare_views.py build/vt/$*/views/before_$$corner.lib build/vt/$*/views/after_$$corner.lib || exit 1; \
	  done)

# Flat timing of a level with every block's own netlist and parasitics under
# its instance, against the same level with the blocks as macros. The level
# must have its clock tree, because the views hold the blocks' clock latency.
flat-timing: flat-timing-lbm_top
flat-timing-%:
	@$(call need_file,build/$*/final.def,flat timing)
	@case "$($*_LAST)" in floorplan|place) \
	  echo "flat timing: fail, $* ends at stage $($*_LAST), before its clock tree"; exit 1;; esac
	@$(foreach block,$($*_BLOCKS),$(call need_file,build/$(block)/final.def,flat timing) && \
	  $(call need_file,build/$(block)/abstract/$(block)_SS.lib,flat timing) &&) true
	$(foreach block,$($*_BLOCKS),$(call flat_parasitics,$(block),build/$(block)/final.def,build/vt/flat/$*) &&) true
	$(call flat_parasitics,$*,build/$*/final.def,build/vt/flat/$*)
	$(PYTHON) scripts/flat_timing.py --level $* $(if $($*_BLOCKS),--blocks $($*_BLOCKS)) \
	  --flat-dir build/vt/flat/$* --out build/vt/flat/$* --sta "$(STA)" --jobs $(POWER_THREADS)
