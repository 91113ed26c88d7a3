# directed top runs outside sign-off, on the RTL with the SRAM and cell models

TEST_TARGETS += reset-late-lbm_top reset-queued-lbm_top eight-tiles-lbm_top

# core resets in the last cycles of a timestep
reset-late-lbm_top: $(CELL_MODELS)
	mkdir -p build/checks/lbm_top/reset
	$(call simulate,lbm_top_reset_tb,$(CELL_MODELS) $(lbm_top_SIM_MODELS),$(lbm_top_RTL) tests/reset/lbm_top_reset_tb.sv,,build/checks/lbm_top/reset/sim.log)
	grep -q '^reset-late: pass$$' build/checks/lbm_top/reset/sim.log
	grep -e '^reset-late: [0-9]* tiles' -e '^reset-late: pass$$' build/checks/lbm_top/reset/sim.log

# APB resets as the core takes a queued command, against results of the
# reference model; options are plusargs of the bench, such as
# +first_cycle=0 +last_cycle=2 for a short sweep
reset_queued_dir := build/checks/lbm_top/reset_queued
RESET_QUEUED_OPTIONS ?=

reset-queued-lbm_top: $(CELL_MODELS)
	mkdir -p $(reset_queued_dir)
	$(PYTHON) tests/reset/lbm_top_reset_queued_vectors.py --output $(reset_queued_dir)
	$(call simulate,lbm_top_reset_queued_tb,$(CELL_MODELS) $(lbm_top_SIM_MODELS),$(lbm_top_RTL) tests/reset/lbm_top_reset_queued_tb.sv,+vectors=$(reset_queued_dir) $(RESET_QUEUED_OPTIONS),$(reset_queued_dir)/sim.log)
	grep -q '^reset-queued: pass$$' $(reset_queued_dir)/sim.log
	grep -e '^reset-queued: [0-9]* tiles' -e '^reset-queued: [0-9]* cases' -e '^reset-queued: pass$$' $(reset_queued_dir)/sim.log

# The top bench stays as it is, and a wrapper sets N_TILES through defparam.
# Each run must report eight tiles, so that an override that did not take
# cannot pass with four.
EIGHT_TILES_TESTS ?= workload overlap registers commands reset_core reset_apb handshake tile_vectors
eight_tiles_dir := build/checks/lbm_top/eight_tiles

define eight_tiles_run
$(call simulate,lbm_top_eight_tiles_tb,$(CELL_MODELS) $(lbm_top_SIM_MODELS),$(lbm_top_RTL) tb/lbm_top_tb.sv tests/eight_tiles/lbm_top_eight_tiles_tb.sv,+test=$(1),$(eight_tiles_dir)/$(1).log)
grep -q '^FIGURE tiles 8$$' $(eight_tiles_dir)/$(1).log
grep -q '^BENCH PASS$$' $(eight_tiles_dir)/$(1).log
@echo "eight tiles, $(1): BENCH PASS" $$(grep '^FIGURE timestep_cycles' $(eight_tiles_dir)/$(1).log)

endef

eight-tiles-lbm_top: $(CELL_MODELS)
	mkdir -p $(eight_tiles_dir)
	$(foreach test,$(EIGHT_TILES_TESTS),$(call eight_tiles_run,$(test)))
	$(call simulate,lbm_top_reset_eight_tiles_tb,$(CELL_MODELS) $(lbm_top_SIM_MODELS),$(lbm_top_RTL) tests/reset/lbm_top_reset_tb.sv tests/eight_tiles/lbm_top_reset_eight_tiles_tb.sv,,$(eight_tiles_dir)/reset_late.log)
	grep -q '^reset-late: 8 tiles' $(eight_tiles_dir)/reset_late.log
	grep -q '^reset-late: pass$$' $(eight_tiles_dir)/reset_late.log
	grep -e '^reset-late: [0-9]* tiles' -e '^reset-late: pass$$' $(eight_tiles_dir)/reset_late.log

.PHONY: reset-late-lbm_top reset-queued-lbm_top eight-tiles-lbm_top
