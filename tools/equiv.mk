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

# $(call equiv_prepare,LEVEL,NETLIST,WORK[,RTL,STAGES]): reference, netlist
# copy, stages of synthesis and the job file, in WORK; the level's own RTL
# and stages unless others are given
define equiv_prepare
rm -rf $(3)
mkdir -p $(3)/in
test -s $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_OPTIONS_$(1)) \
  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(3)/in/ref.findings \
  -o $(3)/in/ref.v $(or $(4),$(EQUIV_RTL_$(1))) > $(3)/ref.log 2>&1 || { tail -5 $(3)/ref.log; exit 1; }
python3 tools/equiv_netlist.py $(2) $(3)/in/net.v $(EQUIV_SCAN_OUTPUTS)
cp -r $(or $(5),build/$(1)/stages) $(3)/in/stages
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


## release 1.2

.PHONY: equiv-gated equiv-gated-case equiv-patch equiv-patch-case

# The gated bank's ECO netlist against the patched RTL, with the stages of
# the patched RTL's synthesis as hints. The job is the bank's own, so the
# same keys let the same things off: mode replace (registers free, and the
# golden may power up as it likes), scan_en held at 0, and coarse_cells.
# The paths are flow/gated.mk's, which is read after this file.
EQUIV_NETLIST_gated ?= build/rob_bank/gated/rob_bank.v
EQUIV_STAGES_gated := build/rob_bank_gated/stages

equiv-gated: $(EQUIV_NETLIST_gated) build/rob_bank_gated/synth.v build/eco/rtl/patched
	$(call equiv_prepare,rob_bank,$(EQUIV_NETLIST_gated),$(EQUIV_WORK)/rob_bank_gated,$(GATED_BANK_RTL),$(EQUIV_STAGES_gated))
	$(call equiv_run,$(EQUIV_WORK)/rob_bank_gated)
	@test "$$(cat $(EQUIV_WORK)/rob_bank_gated/exit_code)" = 0

# The even read port's gate with its enable moved to its scan-enable pin,
# so that the port is never clocked in function mode, must be found (exit 1).
equiv-gated-case: $(EQUIV_NETLIST_gated) build/rob_bank_gated/synth.v build/eco/rtl/patched
	$(call equiv_prepare,rob_bank,$(EQUIV_NETLIST_gated),$(EQUIV_WORK)/rob_bank_gated_case,$(GATED_BANK_RTL),$(EQUIV_STAGES_gated))
	python3 tests/cases/netlist_cut.py $(EQUIV_WORK)/rob_bank_gated_case/in/net.v \
	  $(EQUIV_WORK)/rob_bank_gated_case/in/net.v '\u_record.u_sram_even.u_read_gate.u_icg' ENA =SE
	$(call equiv_run,$(EQUIV_WORK)/rob_bank_gated_case)
	@if [ "$$(cat $(EQUIV_WORK)/rob_bank_gated_case/exit_code)" != 1 ]; then \
	  echo "equiv-gated-case: the changed netlist was not found different"; exit 1; fi

# The ECO netlist comes with the gated layout
build/rob_bank/gated/rob_bank.v: build/rob_bank/gated/final.gds

# The patched RTL against release 1.1's, register by register. The change
# by design is written into release 1.1's reference first: each register
# file port's clock through a clock gate of the wrapper's cell, enabled by
# that port's own enable pin or by scan_en. Every port, register and macro
# pin, the clock pins included, is then compared, and scan_en stays free,
# since neither RTL holds the chains.
EQUIV_PATCH_WORK = $(EQUIV_WORK)/rob_bank_patch
EQUIV_PATCH_MACRO := fakeregfile_64x64
EQUIV_PATCH_GATE := ICGx1_ASAP7_75t_R
EQUIV_PATCH_PORTS := rclk:ren_in:u_read_gate wclk:wen_in:u_write_gate

# eqcheck takes Yosys's word cells in the golden alone (a candidate with
# them is refused, exit 3), so both references are lowered to Yosys's gate
# cells in the same way.
# $(call equiv_lower,IN,OUT,LOG)
equiv_lower_script = $(foreach lib,$(EQUIV_LIBS),read_liberty -lib $(lib);) read_verilog -icells $(1); \
  hierarchy -check -top rob_bank; techmap; write_verilog -noexpr -noattr $(2)
define equiv_lower
yosys -q -l $(3) -p '$(strip $(call equiv_lower_script,$(1),$(2)))' > /dev/null 2>&1 || { tail -5 $(3); exit 1; }
endef

# $(call equiv_patch_prepare,WORK,PATCHED_RTL)
define equiv_patch_prepare
rm -rf $(1)
mkdir -p $(1)/in $(1)/ref
$(SYNTH_TOOL) ref --top rob_bank $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(1)/ref/release.findings \
  -o $(1)/ref/release.v $(BANK_RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
$(SYNTH_TOOL) ref --top rob_bank $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(1)/ref/patched.findings \
  -o $(1)/ref/patched.v $(2) >> $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
python3 scripts/netlist_clock_gates.py $(1)/ref/release.v $(1)/ref/release_gated.v \
  $(EQUIV_PATCH_MACRO) $(EQUIV_PATCH_GATE) scan_en $(EQUIV_PATCH_PORTS)
$(call equiv_lower,$(1)/ref/release_gated.v,$(1)/in/release.v,$(1)/lower_release.log)
$(call equiv_lower,$(1)/ref/patched.v,$(1)/in/patched.v,$(1)/lower_patched.log)
sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv_patch.yaml > $(1)/job.yaml
endef

equiv-patch: build/eco/rtl/patched
	$(call equiv_patch_prepare,$(EQUIV_PATCH_WORK),$(GATED_BANK_RTL))
	$(call equiv_run,$(EQUIV_PATCH_WORK))
	@test "$$(cat $(EQUIV_PATCH_WORK)/exit_code)" = 0

# $(call equiv_patch_case,PATCH): the same proof on a copy of the patched
# RTL with one more change, which must be found (exit 1)
equiv_case_work = $(EQUIV_PATCH_WORK)_$(basename $(1))
define equiv_patch_case
rm -rf $(call equiv_case_work,$(1))
mkdir -p $(call equiv_case_work,$(1))/copy/rtl
cp $(GATED_BANK_RTL) $(call equiv_case_work,$(1))/copy/rtl/
patch -s -d $(call equiv_case_work,$(1))/copy -p1 -i $(CURDIR)/tests/cases/$(1)
$(call equiv_patch_prepare,$(call equiv_case_work,$(1))/check,$(addprefix $(call equiv_case_work,$(1))/copy/rtl/,$(notdir $(GATED_BANK_RTL))))
$(call equiv_run,$(call equiv_case_work,$(1))/check)
@if [ "$$(cat $(call equiv_case_work,$(1))/check/exit_code)" != 1 ]; then \
  echo "equiv-patch-case: $(1) was not found different"; exit 1; fi
endef

# One clock gate's enable inverted, and one register's input inverted
equiv-patch-case: build/eco/rtl/patched
	$(call equiv_patch_case,read_gate_enable_inverted.patch)
	$(call equiv_patch_case,write_valid_register_inverted.patch)


## release 1.3

.PHONY: equiv-1300 equiv-bank-1300 equiv-top-1300 equiv-top-1300-case

# The 1.30 GHz bank's ECO netlist against release 1.2's patched RTL, with the
# patched RTL's synthesis stages as hints, as for the gated bank. The new
# top's routed netlist against the patched RTL of the top, with the bank as
# a box compared through the 1.30 GHz bank's SS view, and the stages of its
# own synthesis at 769.2 ps. The paths are flow/r1300.mk's.
EQUIV_NETLIST_bank_1300 ?= build/rob_bank/r1300/rob_bank.v
EQUIV_NETLIST_top_1300 ?= build/rob_top/r1300/rob_top.v

equiv-1300: equiv-bank-1300 equiv-top-1300

equiv-bank-1300: $(EQUIV_NETLIST_bank_1300) build/rob_bank_gated/synth.v build/eco/rtl/patched
	$(call equiv_prepare,rob_bank,$(EQUIV_NETLIST_bank_1300),$(EQUIV_WORK)/rob_bank_1300,$(GATED_BANK_RTL),$(EQUIV_STAGES_gated))
	$(call equiv_run,$(EQUIV_WORK)/rob_bank_1300)
	@test "$$(cat $(EQUIV_WORK)/rob_bank_1300/exit_code)" = 0

equiv-top-1300: $(EQUIV_NETLIST_top_1300) build/rob_top_1300/synth.v build/rob_bank/r1300/rob_bank_SS.lib
	$(call equiv_prepare,rob_top,$(EQUIV_NETLIST_top_1300),$(EQUIV_WORK)/rob_top_1300,$(R1300_TOP_RTL),build/rob_top_1300/stages)
	cp build/rob_bank/r1300/rob_bank_SS.lib $(EQUIV_WORK)/rob_top_1300/in/rob_bank.lib
	$(call equiv_run,$(EQUIV_WORK)/rob_top_1300)
	@test "$$(cat $(EQUIV_WORK)/rob_top_1300/exit_code)" = 0

# The new top's check on a copy of its netlist with one AND gate made an OR
# must find the difference (exit 1)
equiv-top-1300-case: $(EQUIV_NETLIST_top_1300) build/rob_top_1300/synth.v build/rob_bank/r1300/rob_bank_SS.lib
	$(call equiv_prepare,rob_top,$(EQUIV_NETLIST_top_1300),$(EQUIV_WORK)/rob_top_1300_case,$(R1300_TOP_RTL),build/rob_top_1300/stages)
	cp build/rob_bank/r1300/rob_bank_SS.lib $(EQUIV_WORK)/rob_top_1300_case/in/rob_bank.lib
	python3 tests/cases/netlist_swap_cell.py $(EQUIV_WORK)/rob_top_1300_case/in/net.v \
	  $(EQUIV_WORK)/rob_top_1300_case/in/net.v AND2x2 OR2x2
	$(call equiv_run,$(EQUIV_WORK)/rob_top_1300_case)
	@if [ "$$(cat $(EQUIV_WORK)/rob_top_1300_case/exit_code)" != 1 ]; then \
	  echo "equiv-top-1300-case: the changed netlist was not found different"; exit 1; fi

# The netlists come with their layouts
build/rob_bank/r1300/rob_bank.v: build/rob_bank/r1300/final.gds
build/rob_top/r1300/rob_top.v: build/rob_top/r1300/final.gds
