# simulator and equivalence runs of the checks in flow/checks.mk

# $(call simulate,top,libraries,sources,options,log): four states, every
# register X at power-up
simulate = $(SIM) sim --threads $(CHECK_THREADS) --top $(1) $(addprefix -v ,$(2)) $(3) $(4) > $(5) 2>&1 \
  || { grep -v -e '^scan pin' -e '^ *Time:' $(5) | tail -30; echo "simulation failed, see $(5)"; exit 1; }

# gate netlists run with the cells' delays and timing checks off
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify $(4),$(5))
sim_include = +incdir+$(1)
sim_arguments = -f $(1)

# Stage hints for the equivalence search come from a second run of the flow's
# synthesis script, which gives the same netlist from the same inputs.
build/checks/%/stages/synth.v: $$($$*_RTL) constraints/%.sdc $$(SYNTH_SCRIPT) tools/equiv/stages.tcl flow/common/platform.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=$* RTL_FILES="$($*_RTL)" BLACKBOXES="$($*_BLACKBOXES)" MACROS="$($*_MACROS)" \
	  SDC=constraints/$*.sdc THREADS=$(CHECK_THREADS) OUT=$@ REPORT=$(@D)/synth.rpt STAGES=$(CURDIR)/$(@D)/stages \
	  $(SYNTH) tools/equiv/stages.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_WALL ?= 900
equiv_dir = $(realpath build)/checks/$(1)/equiv
equiv_libraries = $(shell echo 'source flow/common/platform.tcl; puts [list {*}[corner_libs SS] {*}[lmap name {$($(1)_MACROS)} {macro_lib $$name}]]' | tclsh)
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))

# $(call equiv,level,netlist)
define equiv
rm -rf $(call equiv_dir,$(1)) && mkdir -p $(call equiv_dir,$(1))/inputs
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call equiv_libraries,$(1))) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
  --remove-port scan_out --findings $(call equiv_dir,$(1))/inputs/findings.txt \
  -o $(call equiv_dir,$(1))/inputs/reference.v $($(1)_RTL) > $(call equiv_dir,$(1))/reference.log 2>&1 \
  || { tail -20 $(call equiv_dir,$(1))/reference.log; exit 1; }
$(PYTHON) scripts/remove_port.py $(2) $(call equiv_dir,$(1))/inputs/netlist.v --top $(1) --port scan_out
cp -r build/checks/$(1)/stages/stages $(call equiv_dir,$(1))/inputs/stages
sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$(call quoted_list,$(call equiv_libraries,$(1)))|" \
  -e "s|@CLOCKS@|$(call quoted_list,$($(1)_CLOCKS))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$($(1)_CLOCKS)),off,on)|" \
  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv/job.yaml > $(call equiv_dir,$(1))/job.yaml
cd $(call equiv_dir,$(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -v 'search is at work' run.log | tail -4 | cut -c1-400; \
  echo "$(1): equivalence exit $$status, where only 0 passes"; exit $$status; }
endef

# $(call pair_exchange,copy,folder): a generated copy of the bank pair,
# synthesized, against the reference of the committed pair. Both sides read
# the SRAM as its Liberty model, so the two macros are compared at their pins
# and paired by instance name. The job takes no stage hints, because with
# them the run took 14 s against under a second without, and their ladder
# ended with its budget spent. The checker runs in the folder's real path,
# and the outer timeout stops one that overruns its own budget.
PAIR_EXCHANGE_WALL ?= 120
pair_exchange_sources = rtl/lbm_sram.sv
pair_exchange_options = --top lbm_bank_pair $(addprefix -G ,$(PAIR_EXCHANGE_PARAMETERS)) \
  $(addprefix --lib ,$(call equiv_libraries,lbm_bank_pair))

define pair_exchange
rm -rf $(2) && mkdir -p $(2)/inputs
$(SYNTH) $(pair_exchange_options) --same-polarity --period 680 --threads $(CHECK_THREADS) \
  -o $(2)/inputs/netlist.v $(pair_exchange_sources) $(1) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
$(SYNTH) ref $(pair_exchange_options) --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v \
  $(pair_exchange_sources) rtl/lbm_bank_pair.sv > $(2)/reference.log 2>&1 \
  || { tail -20 $(2)/reference.log; exit 1; }
sed -e "s|@LIBRARIES@|$(call quoted_list,$(call equiv_libraries,lbm_bank_pair))|" \
  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(PAIR_EXCHANGE_WALL)|" tools/equiv/pair_exchange.yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && { timeout $$(( $(PAIR_EXCHANGE_WALL) + 60 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -v 'search is at work' run.log | tail -4 | cut -c1-400; \
  echo "lbm_bank_pair: equivalence exit $$status, where only 0 passes"; exit $$status; }
endef
