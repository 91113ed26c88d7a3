# continuous integration: each step is a target of its own, and scripts/ci.sh
# runs the two lanes below side by side, goes on after a failure and prints
# the totals
# The layout lane runs the tile's flow before the top's, because the top's
# floorplan reads the tile's abstract. A step written STEP:NEEDED waits for
# NEEDED in either lane and runs only if it passed.
CI_LAYOUT_LANE ?= ci-flow-lbm_tile ci-flow-lbm_top:synth-lbm_top ci-early-lbm_top:ci-flow-lbm_top
CI_CHECK_LANE ?= synth-lbm_top ci-lock ci-model ci-docs ci-bench-lbm_tile ci-bench-lbm_top mutant-tests reset-late-lbm_top \
  reset-queued-lbm_top eight-tiles-lbm_top mutant-equivalence pair-exchange \
  ci-early-lbm_tile:ci-flow-lbm_tile equiv-lbm_tile:ci-flow-lbm_tile scan-shift-lbm_tile:ci-flow-lbm_tile \
  equiv-lbm_top:ci-flow-lbm_top scan-shift-lbm_top:ci-flow-lbm_top
CI_CHECKS ?= lock,design,bench,mutants,coverage

# Two makes must never build one file at once, and every make that reads a
# layout reruns its level's stamps. The check lane's make therefore takes each
# final.def as the layout lane's flow step left it, and its steps that read a
# layout wait for that flow step. Its sign-off runs take seven jobs, so that
# beside a flow's eight threads the two lanes fill the 15 cores.
ifeq ($(CI_LANE),check)
$(foreach level,$(LEVELS),build/$(level)/final.def): ;
endif
CI_JOBS ?= $(if $(filter check,$(CI_LANE)),7,$(THREADS))

.PHONY: ci ci-lock ci-model ci-docs $(foreach level,$(LEVELS),ci-bench-$(level) ci-early-$(level))
ci:
	scripts/ci.sh --lane "$(CI_LAYOUT_LANE)" --lane "CI_LANE=check $(CI_CHECK_LANE)"

ci-lock:
	signoff lock

ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_vectors.py --check

ci-docs:
	mkdir -p build/doc
	for document in doc/*.rst README.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$document build/doc/$$(basename $$document .rst).html || exit 1; \
	done

# pattern rules do not serve phony targets, so each level gets its own
define ci_level
ci-bench-$(1):
	signoff run signoff/$(1).toml --only $$(CI_CHECKS) -j $$(CI_JOBS) --out build/signoff/$(1).bench

ci-early-$(1): build/$(1)/final.def
	signoff run signoff/$(1).toml --early $$< -j $$(CI_JOBS) --out build/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

# the flow step also writes final.def, which the check lane reads
$(foreach level,$(LEVELS),$(eval ci-flow-$(level): check-flow-$(level) check-floorplan-$(level) build/$(level)/final.def))
.PHONY: $(foreach level,$(LEVELS),ci-flow-$(level))
