# project checks outside sign-off
CHECK_THREADS ?= 4
CELL_MODELS := build/checks/asap7_cells.v
SRAM_MODEL := tb/models/fakeram_256x128.v

include tools/equiv.mk

lbm_tile_CLOCKS := clk
lbm_top_CLOCKS := clk pclk
lbm_top_SIM_MODELS := $(SRAM_MODEL)
lbm_top_SCAN_MODELS := $(SRAM_MODEL) tests/scan/lbm_tile_scan_stub.sv

CHECK_TARGETS := $(foreach level,$(LEVELS),scan-shift-$(level) four-state-$(level) equiv-$(level))
.PRECIOUS: build/checks/%/layout.v build/checks/%/stages/synth.v build/checks/%_cells.v

# cell models at every Vt, outside the repository
build/checks/%_cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

# netlist of the latest layout, without fill and tap cells
build/checks/%/layout.v: build/%/final.def scripts/write_netlist.tcl
	mkdir -p $(@D)
	LEVEL=$* INPUT_DEF=$< OUTPUT=$@ \
	  MACRO_LEFS="$(foreach macro,$($*_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(foreach block,$($*_BLOCKS),build/$(block)/abstract/$(block).lef)" \
	  $(OPENROAD) scripts/write_netlist.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }

# scan shift at 5 ns with scan_en high, hardened blocks as one-flop stand-ins
scan-shift-%: build/checks/%/layout.v $(CELL_MODELS)
	rm -rf build/checks/$*/scan && mkdir -p build/checks/$*/scan
	$(PYTHON) scripts/scan_shift.py prepare --level $* --netlist $< --chains build/$*/scan_chains.txt \
	  --output $(CURDIR)/build/checks/$*/scan
	$(call simulate_netlist,$*_scan_tb,$(CELL_MODELS) $($*_SCAN_MODELS),$< tests/scan/$*_scan_tb.sv,\
	  $(call sim_include,build/checks/$*/scan) $(call sim_arguments,build/checks/$*/scan/run.f),build/checks/$*/scan/sim.log)
	$(PYTHON) scripts/scan_shift.py check --level $* --output $(CURDIR)/build/checks/$*/scan --log build/checks/$*/scan/sim.log

# control outputs after reset, on the RTL and on the latest layout with the
# layouts of its hardened blocks
four-state-%: four-state-rtl-% four-state-layout-%
	@echo "$*: four-state check passed on the RTL and the layout"

four-state-rtl-%: $(CELL_MODELS)
	mkdir -p build/checks/$*/four_state
	$(call simulate,$*_four_state_tb,$(CELL_MODELS) $($*_SIM_MODELS),$($*_RTL) tests/four_state/$*_four_state_tb.sv,,build/checks/$*/four_state/rtl.log)
	grep -q '^four-state: pass$$' build/checks/$*/four_state/rtl.log
	grep '^four-state: [0-9]' build/checks/$*/four_state/rtl.log

four-state-layout-%: build/checks/%/layout.v $$(foreach block,$$($$*_BLOCKS),build/checks/$$(block)/layout.v) $(CELL_MODELS)
	mkdir -p build/checks/$*/four_state
	$(call simulate_netlist,$*_four_state_tb,$(CELL_MODELS) $($*_SIM_MODELS),$(filter %.v,$(filter-out $(CELL_MODELS),$^)) \
	  tests/four_state/$*_four_state_tb.sv,,build/checks/$*/four_state/layout.log)
	grep -q '^four-state: pass$$' build/checks/$*/four_state/layout.log
	grep '^four-state: [0-9]' build/checks/$*/four_state/layout.log

# equivalence of the latest layout to the RTL, scan_en held low and the scan
# outputs left out of both
equiv-%: build/checks/%/layout.v build/checks/%/stages/synth.v
	$(call equiv,$*,$<)

# The pair with its buffer select inverted and its two SRAM instances
# exchanged, proved equal to the committed pair at pair 9's parameters.
# PAIR_BANKS=kept inverts the select alone, a copy that must fail.
PAIR_BANKS ?= exchanged
PAIR_EXCHANGE_PARAMETERS := WRAP=0 OFFSET_Y=-1 OFFSET_Z=0
lbm_bank_pair_MACROS := fakeram_256x128

build/checks/pair_exchange/%/rtl/lbm_bank_pair.sv: rtl/lbm_bank_pair.sv scripts/pair_exchange.py
	$(PYTHON) scripts/pair_exchange.py $(if $(filter kept,$*),--keep-banks) $< $@

.PHONY: pair-exchange
pair-exchange: build/checks/pair_exchange/$(PAIR_BANKS)/rtl/lbm_bank_pair.sv
	$(if $(filter-out exchanged kept,$(PAIR_BANKS)),$(error PAIR_BANKS is exchanged or kept))
	$(call pair_exchange,$<,build/checks/pair_exchange/$(PAIR_BANKS)/equiv)
