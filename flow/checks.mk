# The project's own checks: targets the sign-off command does not measure
#
# Each runs on one stage of the layout, placed by default. CHECK_STAGE=final
# takes the routed DEFs and their extracted parasitics; any path below can
# be given on make's command line instead.

include tools/checks.mk

.PHONY: check-targets scan-shift xprop flat-timing clock-report checks checks-cases

CHECK_STAGE ?= placed
CHECK_WORK := build/checks/$(CHECK_STAGE)
CHECK_OPENROAD := openroad -exit -no_init
CHECKS_CI := check-targets scan-shift xprop flat-timing clock-report checks-cases
checks: $(CHECKS_CI)


## inputs of a stage

ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_rob_bank := $(CHECK_CELL_LEFS) $(ASAP7)/lef/fakeregfile_64x64.lef
CHECK_LEFS_rob_top := $(CHECK_CELL_LEFS) build/rob_bank/rob_bank.lef

# $(call check_libs,CORNER): SS or FF, every threshold, and the register file
check_libs = $(foreach vt,LVT RVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib

# CHECK_STAGE=ecoN takes the top's ECO round N and the frozen bank, routed
# and with their extracted parasitics, at the 1.25 GHz revision's clock
ifneq ($(filter eco%,$(CHECK_STAGE)),)
CHECK_DEF_rob_bank ?= build/rob_bank/final.def
CHECK_DEF_rob_top ?= build/rob_top/$(CHECK_STAGE)/final.def
CHECK_SPEF_rob_bank ?= build/rob_bank/flow/results/asap7/rob_bank/base/6_final.spef
CHECK_SPEF_rob_top ?= build/rob_top/$(CHECK_STAGE)/rob_top.spef
CHECK_LEFS_rob_top = $(CHECK_CELL_LEFS) $(BANK_1250)/rob_bank.lef
CHECK_PARASITICS ?= extracted
CHECK_CLOCKS ?= propagated
export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
endif

# CHECK_STAGE=gated and gated1250 take release 1.4: the gated bank in the
# top of each bin, at that bin's clock (flow/gated.mk). The
# paths are written out, since rules below read them before flow/gated.mk
# and flow/eco.mk are included. The 1.25 GHz top is ECO round 2.
ifneq ($(filter gated gated1250,$(CHECK_STAGE)),)
CHECK_DEF_rob_bank ?= build/rob_bank/gated/final.def
CHECK_SPEF_rob_bank ?= build/rob_bank/gated/rob_bank.spef
CHECK_PARASITICS ?= extracted
CHECK_CLOCKS ?= propagated
endif
ifeq ($(CHECK_STAGE),gated)
CHECK_DEF_rob_top ?= build/rob_top/final.def
CHECK_SPEF_rob_top ?= build/rob_top/flow/results/asap7/rob_top/base/6_final.spef
CHECK_LEFS_rob_top = $(CHECK_CELL_LEFS) build/rob_bank/gated/rob_bank.lef
endif
ifeq ($(CHECK_STAGE),gated1250)
CHECK_DEF_rob_top ?= build/rob_top/eco2/final.def
CHECK_SPEF_rob_top ?= build/rob_top/eco2/rob_top.spef
CHECK_LEFS_rob_top = $(CHECK_CELL_LEFS) build/rob_bank/gated/rev1250/rob_bank.lef
export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
endif

# CHECK_STAGE=r1300 takes release 1.3: the 1.30 GHz bank and top, routed
# and with their extracted parasitics, at 769.2 ps (flow/r1300.mk)
ifeq ($(CHECK_STAGE),r1300)
CHECK_DEF_rob_bank ?= build/rob_bank/r1300/final.def
CHECK_SPEF_rob_bank ?= build/rob_bank/r1300/rob_bank.spef
CHECK_DEF_rob_top ?= build/rob_top/r1300/final.def
CHECK_SPEF_rob_top ?= build/rob_top/r1300/rob_top.spef
CHECK_LEFS_rob_top = $(CHECK_CELL_LEFS) build/rob_bank/r1300/rob_bank.lef
CHECK_PARASITICS ?= extracted
CHECK_CLOCKS ?= propagated
export CORE_PERIOD_PS = 769.2
endif

CHECK_DEF_rob_bank ?= build/rob_bank/$(CHECK_STAGE).def
CHECK_DEF_rob_top ?= build/rob_top/$(CHECK_STAGE).def
CHECK_NETLIST_rob_bank ?= $(CHECK_WORK)/rob_bank.v
CHECK_NETLIST_rob_top ?= $(CHECK_WORK)/rob_top.v

# Routed levels bring extracted parasitics. Before routing they are
# estimated from placement.
ifeq ($(CHECK_STAGE),final)
CHECK_SPEF_rob_bank ?= build/rob_bank/flow/results/asap7/rob_bank/base/6_final.spef
CHECK_SPEF_rob_top ?= build/rob_top/flow/results/asap7/rob_top/base/6_final.spef
CHECK_PARASITICS ?= extracted
CHECK_CLOCKS ?= propagated
else
CHECK_SPEF_rob_bank ?= $(CHECK_WORK)/rob_bank.spef
CHECK_SPEF_rob_top ?= $(CHECK_WORK)/rob_top.spef
CHECK_PARASITICS ?= estimated
CHECK_CLOCKS ?= ideal
endif

# netlist of a level from its DEF
$(CHECK_WORK)/%.v: FORCE
	@mkdir -p $(@D)
	NETLIST_LEFS="$(CHECK_LEFS_$*)" NETLIST_DEF=$(CHECK_DEF_$*) NETLIST_OUT=$@ \
	  $(CHECK_OPENROAD) scripts/scan_shift_netlist.tcl > $(CHECK_WORK)/$*_netlist.log 2>&1

# parasitics of a level estimated from its placement
$(CHECK_WORK)/rob_bank.spef $(CHECK_WORK)/rob_top.spef: $(CHECK_WORK)/%.spef: FORCE
	@mkdir -p $(@D)
	ESTIMATE_LEFS="$(CHECK_LEFS_$*)" ESTIMATE_DEF=$(CHECK_DEF_$*) ESTIMATE_SPEF=$@ \
	  ESTIMATE_LIBS="$(call check_libs,SS) $(if $(filter rob_top,$*),build/rob_bank/rob_bank_SS.lib)" \
	  ESTIMATE_RC=$(ASAP7)/setRC.tcl $(CHECK_TIMER) scripts/flat_timing_estimate.tcl > $(CHECK_WORK)/$*_estimate.log 2>&1

# simulation models of the kit's cells in all thresholds
CHECK_CELLS := build/checks/cells.v
$(CHECK_CELLS): scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py $(ASAP7)/verilog/stdcell $@


## floorplan, threshold and layer targets

# $(call check_targets_run,LEVEL,STAGE,DEF,SETTINGS)
check_targets_run = TARGETS_LEVEL=$(1) TARGETS_STAGE=$(2) TARGETS_DEF=$(3) TARGETS_SETTINGS=$(4) \
  TARGETS_LEFS="$(CHECK_LEFS_$(1))" $(CHECK_OPENROAD) scripts/check_targets.tcl 2>&1 | grep '^check_targets'; \
  test $${PIPESTATUS[0]} -eq 0 || status=1

check-targets:
	@status=0; \
	$(call check_targets_run,rob_bank,floorplan,build/rob_bank/floorplan.def,flow/rob_bank/config.mk); \
	$(call check_targets_run,rob_top,floorplan,build/rob_top/floorplan.def,flow/rob_top/config.mk); \
	$(call check_targets_run,rob_bank,$(CHECK_STAGE),$(CHECK_DEF_rob_bank),flow/rob_bank/config.mk); \
	$(call check_targets_run,rob_top,$(CHECK_STAGE),$(CHECK_DEF_rob_top),flow/rob_top/config.mk); \
	exit $$status


## scan shift

# The top runs flat with the bank's own netlist, so the bank chains are
# shifted through the top's pins as well as at the bank's. Every scan flop
# of the netlists must be on a chain.
scan_flops = $$(grep -c '^ *SDFH' $(1))
SCAN_FILES_rob_bank = $(CHECK_CELLS) sim/fakeregfile_64x64.v $(CHECK_NETLIST_rob_bank) tb/scan/scan_shift_tb.sv
SCAN_FILES_rob_top = $(CHECK_CELLS) sim/fakeregfile_64x64.v $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top) tb/scan/scan_shift_tb.sv

scan-shift: $(CHECK_CELLS) $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top)
	@status=0; \
	bank_flops=$(call scan_flops,$(CHECK_NETLIST_rob_bank)); \
	top_flops=$$(( $(call scan_flops,$(CHECK_NETLIST_rob_top)) + 8 * bank_flops )); \
	( $(call check_sim,scan_shift_tb,CHAINS=3 FLOPS=$$bank_flops,,$(SCAN_FILES_rob_bank),$(CHECK_WORK)/scan_rob_bank.log) ) || status=1; \
	( $(call check_sim,scan_shift_tb,CHAINS=31 FLOPS=$$top_flops,SCAN_RING_CLOCK,$(SCAN_FILES_rob_top),$(CHECK_WORK)/scan_rob_top.log) ) || status=1; \
	exit $$status


## four-state reset

xprop: $(CHECK_CELLS) $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top)
	@status=0; \
	( $(call check_sim,xprop_tb,,,$(CHECK_CELLS) sim/fakeregfile_64x64.v $(CHECK_NETLIST_rob_bank) tb/xprop/xprop_tb.sv,$(CHECK_WORK)/xprop_rob_bank.log) ) || status=1; \
	( $(call check_sim,xprop_tb,,XPROP_TOP,$(CHECK_CELLS) sim/fakeregfile_64x64.v $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top) tb/xprop/xprop_tb.sv,$(CHECK_WORK)/xprop_rob_top.log) ) || status=1; \
	exit $$status


## flat timing and clocks

# Flat timing lists every setup endpoint under this margin (ps) in
# OUTPUT_late.txt, the ECO rounds' setup margin
FLAT_LATE_MARGIN ?= 10

# $(call flat_run,SCRIPT,CORNER,MODE,CLOCKS,OUTPUT): OUTPUT.log and OUTPUT.rpt
flat_run = FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS="$(call check_libs,$(2))" FLAT_CLOCKS=$(4) \
  FLAT_TOP_NETLIST=$(CHECK_NETLIST_rob_top) FLAT_BANK_NETLIST=$(CHECK_NETLIST_rob_bank) \
  FLAT_TOP_SPEF=$(CHECK_SPEF_rob_top) FLAT_BANK_SPEF=$(CHECK_SPEF_rob_bank) FLAT_SDC=constraints/rob_top.sdc \
  FLAT_PARASITICS=$(CHECK_PARASITICS) FLAT_REPORT=$(5).rpt CLOCK_BANK_SKEW_PS=30 \
  FLAT_LATE_LIST=$(5)_late.txt FLAT_LATE_MARGIN=$(FLAT_LATE_MARGIN) \
  $(CHECK_TIMER) $(1) > $(5).log 2>&1; \
  test $$? -eq 0 || status=1; grep -h '^[a-z_]*: ' $(5).log; grep -h '^Error' $(5).log

FLAT_INPUTS = $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top) $(CHECK_SPEF_rob_bank) $(CHECK_SPEF_rob_top)

flat-timing: $(FLAT_INPUTS)
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call flat_run,scripts/flat_timing.tcl,$(corner),$(mode),$(CHECK_CLOCKS),$(CHECK_WORK)/flat_$(mode)_$(corner));)) \
	exit $$status

# Skew between the top's registers and the banks' is held to the 30 ps of
# the bank port budgets.
clock-report: $(FLAT_INPUTS)
	@status=0; \
	$(foreach corner,SS FF,$(call flat_run,scripts/clock_report.tcl,$(corner),func,propagated,$(CHECK_WORK)/clock_$(corner));) \
	exit $$status


## bad inputs: each check must fail on its case

# CI runs the cases on the placed levels, CHECK_STAGE's default, whose
# databases it builds; sign-off runs them at each release's stages.
CASES := build/checks/cases
CI_GOALS += checks-cases

checks-cases: $(CHECK_CELLS) $(CHECK_NETLIST_rob_bank) $(CHECK_NETLIST_rob_top) $(FLAT_INPUTS)
	@mkdir -p $(CASES); status=0; \
	echo "case: top floorplan with u_bank_1 moved 2 um east, and M8 as the top routing layer"; \
	python3 tests/cases/def_move_instance.py build/rob_top/floorplan.def $(CASES)/rob_top.def u_bank_1 2.0; \
	( status=0; $(call check_targets_run,rob_top,floorplan,$(CASES)/rob_top.def,tests/cases/check_targets_layers.mk); exit $$status ) \
	  && { echo "case: check-targets PASSED a bad input"; status=1; }; \
	echo "case: bank netlist with the scan input of one mid-chain flop cut"; \
	bank_flops=$(call scan_flops,$(CHECK_NETLIST_rob_bank)); \
	python3 tests/cases/netlist_cut.py $(CHECK_NETLIST_rob_bank) $(CASES)/scan_cut.v \
	  '\u_entry.entry[28].load_q[7]$$_DFF_P_' SI; \
	( $(call check_sim,scan_shift_tb,CHAINS=3 FLOPS=$$bank_flops,,$(CHECK_CELLS) sim/fakeregfile_64x64.v $(CASES)/scan_cut.v tb/scan/scan_shift_tb.sv,$(CASES)/scan_cut.log) ) \
	  && { echo "case: scan-shift PASSED a bad input"; status=1; }; \
	echo "case: bank netlist whose cand_valid[0] register holds its own output instead of resetting"; \
	python3 tests/cases/netlist_cut.py $(CHECK_NETLIST_rob_bank) $(CASES)/xprop_unreset.v \
	  '\u_candidate.side[0].cand_valid_q$$_SDFF_PP0_' D =QN; \
	( $(call check_sim,xprop_tb,,,$(CHECK_CELLS) sim/fakeregfile_64x64.v $(CASES)/xprop_unreset.v tb/xprop/xprop_tb.sv,$(CASES)/xprop_unreset.log) ) \
	  && { echo "case: xprop PASSED a bad input"; status=1; }; \
	echo "case: flat timing with the core clock at 600 ps"; \
	( status=0; CORE_PERIOD_PS=600 $(call flat_run,scripts/flat_timing.tcl,SS,func,$(CHECK_CLOCKS),$(CASES)/flat_600ps); exit $$status ) \
	  && { echo "case: flat-timing PASSED a bad input"; status=1; }; \
	exit $$status
