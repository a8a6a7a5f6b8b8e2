# Simulator command line of the register-file port clock check (release 1.2)

ifndef GATED_BANK_RTL
$(error tools/macro_clocks.mk needs GATED_BANK_RTL and GATED_RTL from flow/gated.mk: include it after flow/*.mk)
endif

.PHONY: macro-clocks macro-clocks-case macro-clocks-top

MACRO_CLOCK_THREADS ?= 4
MACRO_CLOCK_PERIOD_NS := 0.8333
MACRO_CLOCK_WORK := build/checks/gated
MACRO_CLOCK_CHECKER := eco/macro_clock_check.sv
MACRO_CLOCK_CELLS := build/checks/cells.v
MACRO_CLOCK_MODELS := $(MACRO_CLOCK_CELLS) sim/fakeregfile_64x64.v
MACRO_CLOCK_BANK_BENCH := tb/rob_ref_pkg.sv tb/rob_bank_tb.sv
MACRO_CLOCK_TOP_BENCH := tb/rob_ref_pkg.sv tb/rob_top_tb.sv
MACRO_CLOCK_TOP_RTL := $(patsubst rtl/%,$(GATED_RTL)/%,$(TOP_RTL))

# $(call macro_clock_sim,BENCH,DEFINES,FILES,LOG): the bench's workload with
# the checker as a second top; leaves the simulator's exit status in status
define macro_clock_sim
mkdir -p $(dir $(4)); \
$(SIM_TOOL) sim --top $(1) --top macro_clock_check --threads $(MACRO_CLOCK_THREADS) \
  --build-threads $(MACRO_CLOCK_THREADS) -nospecify --seed 1 $(addprefix +define+,$(2)) \
  $(MACRO_CLOCK_MODELS) $(3) $(MACRO_CLOCK_CHECKER) +test=workload +period_ns=$(MACRO_CLOCK_PERIOD_NS) \
  > $(4) 2>&1; \
status=$$?; \
grep -h '^macro_clocks: \|^BENCH \(PASS\|FAIL\)' $(4); \
grep -h '^ERROR' $(4) | head -5
endef

# $(call macro_clock_pass,BENCH,DEFINES,FILES,LOG): exit 0, the bench passed
# and the checker printed PASS
define macro_clock_pass
@$(call macro_clock_sim,$(1),$(2),$(3),$(4)); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(4) && grep -q '^macro_clocks: PASS$$' $(4) \
  && ! grep -q '^macro_clocks: FAIL$$' $(4); then \
  echo "macro-clocks: $(1) passed ($(4))"; \
else \
  echo "macro-clocks: $(1) FAILED, exit status $$status ($(4))"; exit 1; \
fi
endef

macro-clocks: $(GATED_RTL)/patched $(MACRO_CLOCK_CELLS)
	$(call macro_clock_pass,rob_bank_tb,,$(GATED_BANK_RTL) $(MACRO_CLOCK_BANK_BENCH),$(MACRO_CLOCK_WORK)/macro_clocks_rob_bank.log)

macro-clocks-top: $(GATED_RTL)/patched $(MACRO_CLOCK_CELLS)
	$(call macro_clock_pass,rob_top_tb,MACRO_CLOCKS_TOP,$(MACRO_CLOCK_TOP_RTL) $(MACRO_CLOCK_TOP_BENCH),$(MACRO_CLOCK_WORK)/macro_clocks_rob_top.log)

# Release 1.1's bank clocks both ports on every cycle, so the check must
# fail there. The bench itself must still pass, so that the failure is the
# checker's and not a broken run's.
macro-clocks-case: $(MACRO_CLOCK_CELLS)
	@echo "case: macro port clocks of release 1.1's bank, ungated"; \
	$(call macro_clock_sim,rob_bank_tb,,$(BANK_RTL) $(MACRO_CLOCK_BANK_BENCH),$(MACRO_CLOCK_WORK)/macro_clocks_rob_bank_case.log); \
	log=$(MACRO_CLOCK_WORK)/macro_clocks_rob_bank_case.log; \
	if [ $$status -ne 0 ] && grep -q '^BENCH PASS$$' $$log && grep -q '^macro_clocks: FAIL$$' $$log \
	  && ! grep -q '^macro_clocks: PASS$$' $$log; then \
	  echo "case: macro-clocks failed on release 1.1 as it must ($$log)"; \
	else \
	  echo "case: macro-clocks did not fail on release 1.1, exit status $$status ($$log)"; exit 1; \
	fi

# The sign-off mutant run's one survivor in the gated bank holds a write
# gate's enable at 1, which no port shows; this check must catch it
MACRO_CLOCK_MUTANT := tests/cases/write_gate_enable_stuck.patch
MACRO_CLOCK_MUTANT_WORK := $(MACRO_CLOCK_WORK)/mutant

macro-clocks-case: macro-clocks-mutant
.PHONY: macro-clocks-mutant
macro-clocks-mutant: $(GATED_RTL)/patched $(MACRO_CLOCK_CELLS)
	@rm -rf $(MACRO_CLOCK_MUTANT_WORK); mkdir -p $(MACRO_CLOCK_MUTANT_WORK)/rtl; \
	cp $(GATED_BANK_RTL) $(MACRO_CLOCK_MUTANT_WORK)/rtl/; \
	patch -s -d $(MACRO_CLOCK_MUTANT_WORK) -p1 -i $(CURDIR)/$(MACRO_CLOCK_MUTANT); \
	echo "case: write gate enable held at 1 in the patched RTL"; \
	$(call macro_clock_sim,rob_bank_tb,,$(addprefix $(MACRO_CLOCK_MUTANT_WORK)/rtl/,$(notdir $(GATED_BANK_RTL))) $(MACRO_CLOCK_BANK_BENCH),$(MACRO_CLOCK_MUTANT_WORK)/macro_clocks.log); \
	log=$(MACRO_CLOCK_MUTANT_WORK)/macro_clocks.log; \
	if [ $$status -ne 0 ] && grep -q '^BENCH PASS$$' $$log && grep -q '^macro_clocks: FAIL$$' $$log; then \
	  echo "case: macro-clocks caught the held write gate enable ($$log)"; \
	else \
	  echo "case: macro-clocks did not catch the held write gate enable, exit status $$status ($$log)"; exit 1; \
	fi
