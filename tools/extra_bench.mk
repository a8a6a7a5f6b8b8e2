# Simulator command line of the top's extra bench: the locked top bench
# with tb/rob_top_extra_tests.svh spliced in, on the RTL, and on the RTL
# with each fix taken back, where its test must fail

.PHONY: extra-bench extra-bench-case

EXTRA_BENCH_THREADS ?= 4
EXTRA_BENCH_PERIOD_NS := 0.8333
EXTRA_BENCH_WORK := build/checks/extra_bench
EXTRA_BENCH := build/tb/rob_top_extra_tb.sv
EXTRA_BENCH_TESTS := xfer_overtaken new_tag_port
EXTRA_BENCH_MODELS := build/checks/cells.v sim/fakeregfile_64x64.v

$(EXTRA_BENCH): tb/rob_top_tb.sv tb/rob_top_extra_tests.svh scripts/extra_bench.py
	@mkdir -p $(@D)
	python3 scripts/extra_bench.py tb/rob_top_tb.sv tb/rob_top_extra_tests.svh $@ $(EXTRA_BENCH_TESTS)

# $(call extra_bench_sim,TEST,RTL,LOG): leaves the exit status in status,
# and passed=1 when the run ended with BENCH PASS and no error
define extra_bench_sim
mkdir -p $(dir $(3)); \
$(SIM_TOOL) sim --top rob_top_extra_tb --threads $(EXTRA_BENCH_THREADS) --build-threads $(EXTRA_BENCH_THREADS) \
  -nospecify --seed 1 $(EXTRA_BENCH_MODELS) $(2) tb/rob_ref_pkg.sv $(EXTRA_BENCH) \
  +test=$(1) +period_ns=$(EXTRA_BENCH_PERIOD_NS) > $(3) 2>&1; \
status=$$?; \
passed=0; \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ] && ! grep -q '^ERROR\|BENCH FAIL' $(3); then passed=1; fi; \
grep -h '^BENCH \(PASS\|FAIL\)' $(3); grep -h '^ERROR' $(3) | head -3
endef

extra-bench: $(EXTRA_BENCH) build/checks/cells.v
	@status_all=0; \
	$(foreach test,$(EXTRA_BENCH_TESTS),\
	  $(call extra_bench_sim,$(test),$(TOP_RTL),$(EXTRA_BENCH_WORK)/$(test).log); \
	  if [ $$passed = 1 ]; then echo "extra-bench: $(test) passed"; \
	  else echo "extra-bench: $(test) FAILED, exit status $$status ($(EXTRA_BENCH_WORK)/$(test).log)"; status_all=1; fi;) \
	exit $$status_all

# Each case takes one fix back in a copy of the RTL. Its test must end in
# BENCH FAIL with an error line, not in a crash or a time-out.
EXTRA_BENCH_CASES := xfer_overtaken:tests/cases/xfer_cut_dropped.patch new_tag_port:tests/cases/live_view_early.patch

extra-bench-case: $(EXTRA_BENCH) build/checks/cells.v
	@status_all=0; \
	for item in $(EXTRA_BENCH_CASES); do \
	  test=$${item%%:*}; patch_file=$${item#*:}; work=$(EXTRA_BENCH_WORK)/case_$$test; \
	  rm -rf $$work; mkdir -p $$work/rtl; cp $(TOP_RTL) $$work/rtl/; \
	  patch -s -d $$work -p1 -i $(CURDIR)/$$patch_file || { echo "case: $$patch_file does not apply"; status_all=1; continue; }; \
	  echo "case: $$test with $$patch_file"; \
	  rtl=$$(for file in $(notdir $(TOP_RTL)); do printf '%s ' $$work/rtl/$$file; done); \
	  $(call extra_bench_sim,$$test,$$rtl,$$work/sim.log); \
	  if [ $$passed = 0 ] && grep -q '^BENCH FAIL' $$work/sim.log && grep -q '^ERROR' $$work/sim.log; then \
	    echo "case: $$test failed as it must"; \
	  else echo "case: $$test did not fail on $$patch_file, exit status $$status"; status_all=1; fi; \
	done; \
	exit $$status_all
