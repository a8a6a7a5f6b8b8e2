# Equivalence checks: each level's final routed netlist against its RTL

.PHONY: equiv equiv-bank equiv-top equiv-case

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# checks run in the resolved folder with their inputs one folder below.
EQUIV_WORK = $(shell readlink -f build)/equiv

EQUIV_NETLIST_rob_bank ?= build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v
EQUIV_NETLIST_rob_top ?= build/rob_top/flow/results/asap7/rob_top/base/6_final.v
EQUIV_RTL_rob_bank ?= $(BANK_RTL)
EQUIV_RTL_rob_top ?= $(TOP_RTL)
EQUIV_BANK_VIEW ?= build/rob_bank/rob_bank_SS.lib

# slow-corner libraries of every threshold, as in synthesis, and the register file
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))
comma := ,

# The top's reference keeps the bank as a box; the netlist's bank pins are
# compared against it through the bank's own timing view.
EQUIV_REF_OPTIONS_rob_top := --blackbox rob_bank

# The scan chains are stitched in the layout. The RTL ties scan_out low, so
# it comes off both sides and scan_en is held at 0.
EQUIV_SCAN_OUTPUTS := scan_out

# $(call equiv_prepare,LEVEL,NETLIST,WORK): reference, netlist copy, stages
# of synthesis and the job file, in WORK
define equiv_prepare
rm -rf $(3)
mkdir -p $(3)/in
test -s $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_OPTIONS_$(1)) \
  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(3)/in/ref.findings \
  -o $(3)/in/ref.v $(EQUIV_RTL_$(1)) > $(3)/ref.log 2>&1 || { tail -5 $(3)/ref.log; exit 1; }
python3 tools/equiv_netlist.py $(2) $(3)/in/net.v $(EQUIV_SCAN_OUTPUTS)
cp -r build/$(1)/stages $(3)/in/stages
sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv_$(1).yaml > $(3)/job.yaml
endef

# $(call equiv_run,WORK): only exit 0 passes; 1 is a difference, 2 no answer
# within the budget, and anything else a refused input or a crash
define equiv_run
cd $(1) && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
grep -h 'Verdict:' $(1)/eqcheck.out | sed 's/^.*Verdict: //' > $(1)/verdict.txt || true
cat $(1)/verdict.txt
endef

equiv: equiv-bank equiv-top

equiv-bank: $(EQUIV_NETLIST_rob_bank) build/rob_bank/synth.v
	$(call equiv_prepare,rob_bank,$(EQUIV_NETLIST_rob_bank),$(EQUIV_WORK)/rob_bank)
	$(call equiv_run,$(EQUIV_WORK)/rob_bank)
	@test "$$(cat $(EQUIV_WORK)/rob_bank/exit_code)" = 0

equiv-top: $(EQUIV_NETLIST_rob_top) build/rob_top/synth.v $(EQUIV_BANK_VIEW)
	$(call equiv_prepare,rob_top,$(EQUIV_NETLIST_rob_top),$(EQUIV_WORK)/rob_top)
	cp $(EQUIV_BANK_VIEW) $(EQUIV_WORK)/rob_top/in/rob_bank.lib
	$(call equiv_run,$(EQUIV_WORK)/rob_top)
	@test "$$(cat $(EQUIV_WORK)/rob_top/exit_code)" = 0

# The bank's check on a copy of its netlist with one AND gate made an OR
# must find the difference (exit 1).
equiv-case: $(EQUIV_NETLIST_rob_bank) build/rob_bank/synth.v
	$(call equiv_prepare,rob_bank,$(EQUIV_NETLIST_rob_bank),$(EQUIV_WORK)/rob_bank_case)
	python3 tests/cases/netlist_swap_cell.py $(EQUIV_WORK)/rob_bank_case/in/net.v \
	  $(EQUIV_WORK)/rob_bank_case/in/net.v AND2x2 OR2x2
	$(call equiv_run,$(EQUIV_WORK)/rob_bank_case)
	@if [ "$$(cat $(EQUIV_WORK)/rob_bank_case/exit_code)" != 1 ]; then \
	  echo "equiv-case: the changed netlist was not found different"; exit 1; fi

# The final netlists come with the final layouts
build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v: build/rob_bank/final.gds
build/rob_top/flow/results/asap7/rob_top/base/6_final.v: build/rob_top/final.gds
