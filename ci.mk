# continuous integration: each step is a target of its own, run in order by
# scripts/ci.sh, which goes on after a failure and prints the totals
CI_STEPS ?= ci-lock ci-model ci-docs ci-bench-lbm_tile ci-bench-lbm_top \
  $(foreach level,$(LEVELS),ci-flow-$(level) ci-early-$(level) equiv-$(level) scan-shift-$(level))
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-lock ci-model ci-docs $(foreach level,$(LEVELS),ci-bench-$(level) ci-early-$(level))
ci:
	scripts/ci.sh $(CI_STEPS)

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
	signoff run signoff/$(1).toml --only $$(CI_CHECKS) -j $$(THREADS) --out build/signoff/$(1).bench

ci-early-$(1): build/$(1)/final.def
	signoff run signoff/$(1).toml --early $$< -j $$(THREADS) --out build/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

$(foreach level,$(LEVELS),$(eval ci-flow-$(level): check-flow-$(level) check-floorplan-$(level)))
.PHONY: $(foreach level,$(LEVELS),ci-flow-$(level))
