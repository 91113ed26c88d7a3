# directed tests for the mutants that the benches leave alive

# MUTANT_RTL names another RTL folder, such as a copy that holds one mutant,
# and its logs then go to a folder of their own
MUTANT_RTL ?= rtl
MUTANT_NAME = $(notdir $(patsubst %/rtl,%,$(abspath $(MUTANT_RTL))))
MUTANT_LOGS ?= build/checks/mutants$(if $(filter rtl,$(MUTANT_RTL)),,/$(MUTANT_NAME))
MUTANT_TESTS ?= $(patsubst tests/mutants/%_tb.sv,%,$(wildcard tests/mutants/*_tb.sv))

TEST_TARGETS += mutant-tests mutant-equivalence

.PHONY: mutant-tests mutant-equivalence
mutant-tests: $(addprefix mutant-test-,$(MUTANT_TESTS))
	@echo "mutant tests passed on $(MUTANT_RTL): $(MUTANT_TESTS)"

mutant-test-%: $(CELL_MODELS)
	mkdir -p $(MUTANT_LOGS)
	$(call simulate,$*_tb,$(CELL_MODELS) $(SRAM_MODEL),$(wildcard $(MUTANT_RTL)/*.sv) tests/mutants/$*_tb.sv,,$(MUTANT_LOGS)/$*.log)
	grep '^mutant-tests: $* pass$$' $(MUTANT_LOGS)/$*.log

# The Booth digit mutant changes how a digit of bits 111 codes zero. Its
# products are compared with the real encoder's over every value of jz.
mutant-equivalence: $(CELL_MODELS)
	mkdir -p build/checks/mutants
	$(call simulate,booth_equivalence_tb,$(CELL_MODELS),rtl/lbm_tile_booth.sv rtl/lbm_tile_product.sv \
	  tests/mutants/equivalence/lbm_tile_booth_mutant.sv tests/mutants/equivalence/booth_equivalence_tb.sv,,build/checks/mutants/booth_equivalence.log)
	grep '^mutant-tests: booth_equivalence pass$$' build/checks/mutants/booth_equivalence.log
