# gumweed-rob: synthesis of both levels, hooks for the layout, and the checks

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := rob_bank rob_top

# RTL of a level, as its design JSON lists it
design_rtl = $(filter rtl/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))
BANK_RTL := $(or $(call design_rtl,rob_bank),$(sort $(wildcard rtl/*.v)))
TOP_RTL := $(or $(call design_rtl,rob_top),$(sort $(wildcard rtl/*.v)))
REGFILE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: all synth synth-bank synth-top synth-depth layout early early-bank early-top \
        check check-bank check-top signoff release ci versions FORCE formal

all: synth layout


## stamps

# A stamp holds the tool version, the settings and the hash of every input.
# It is rewritten only when that text changes, so a stage reruns on new
# content and never on a newer date alone.
define stamp
@mkdir -p $(@D)
@{ $(SYNTH_VERSION); echo '$(2)'; sha256sum $(1); } > $@.new$$$$; \
  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
endef

FORCE:


## synthesis

synth: synth-bank synth-top
synth-bank: build/rob_bank/synth.v
synth-top: build/rob_top/synth.v

BANK_SYNTH_INPUTS := $(BANK_RTL) constraints/rob_bank.sdc $(SYNTH_SCRIPT) tools/tools.mk $(REGFILE_LIB) $(SDC_HELPER)
build/rob_bank/synth.stamp: FORCE
	$(call stamp,$(BANK_SYNTH_INPUTS),$(SYNTH_SETTINGS_TEXT))

build/rob_bank/synth.v: build/rob_bank/synth.stamp
	$(call synthesize,rob_bank,$(BANK_RTL),,rst_n,$(REGFILE_LIB))

# The top is synthesized with the bank as a black box, timed by a model of
# the bank's own synthesized netlist until the bank is laid out.
BANK_MODEL := build/rob_bank/synth_model.lib
build/rob_bank/synth_model.stamp: FORCE build/rob_bank/synth.v
	$(call stamp,build/rob_bank/synth.v constraints/rob_bank.sdc scripts/bank_model.tcl,$(SYNTH_VT))

$(BANK_MODEL): build/rob_bank/synth_model.stamp build/rob_bank/synth.v
	BANK_NETLIST=build/rob_bank/synth.v BANK_MODEL=$@ BANK_VT="$(SYNTH_VT)" \
	  sta -no_init -exit scripts/bank_model.tcl > build/rob_bank/synth_model.log 2>&1

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/rob_top.sdc $(SYNTH_SCRIPT) tools/tools.mk $(SDC_HELPER) $(BANK_MODEL)
build/rob_top/synth.stamp: FORCE $(BANK_MODEL)
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_SETTINGS_TEXT))

build/rob_top/synth.v: build/rob_top/synth.stamp
	$(call synthesize,rob_top,$(TOP_RTL),rob_bank,rst_n ring_rst_n,$(BANK_MODEL))


# Slack by logic depth, with wide nets buffered and no wires (not part of all)
synth-depth: build/rob_bank/synth.v build/rob_top/synth.v $(BANK_MODEL)
	LEVEL=rob_bank DEPTH_REPORT=build/rob_bank/synth_depth.txt \
	  openroad -exit -no_init scripts/synth_depth.tcl > build/rob_bank/synth_depth.log 2>&1
	LEVEL=rob_top DEPTH_REPORT=build/rob_top/synth_depth.txt \
	  openroad -exit -no_init scripts/synth_depth.tcl > build/rob_top/synth_depth.log 2>&1
	@grep -H '^wns\|^tns' build/rob_*/synth_depth.txt


## layout

# The floorplan, placement, clock tree and routing scripts bring their own
# make fragments in flow/. Each adds its goals to LAYOUT_GOALS, and those
# that CI runs to CI_GOALS.
LAYOUT_GOALS :=
CI_GOALS :=
-include $(sort $(wildcard flow/*.mk))

layout: $(LAYOUT_GOALS)


## timing ECO

# Rounds on the routed levels for the 1.25 GHz revision (flow/eco.mk)
include tools/eco.mk

# The register-file port clock check of release 1.2 (flow/gated.mk)
include tools/macro_clocks.mk

# The top's extra bench and its cases, beside the locked benches
include tools/extra_bench.mk
CI_GOALS += extra-bench extra-bench-case


## checks

# Constraints against the limits, on the placed database where the layout
# gives one and on the synthesized netlist before that.
EARLY_bank ?= build/rob_bank/synth.v
EARLY_top ?= build/rob_top/synth.v

early: early-bank early-top
early-bank: $(EARLY_bank)
	signoff run signoff/rob_bank.toml --early $(EARLY_bank)
early-top: $(EARLY_top)
	signoff run signoff/rob_top.toml --early $(EARLY_top)

check: check-bank check-top
check-bank:
	signoff run signoff/rob_bank.toml --only lock,design,bench,mutants,coverage
check-top:
	signoff run signoff/rob_top.toml --only lock,design,bench,mutants,coverage

## sign-off

# Each release signs off its bins. Release 1.4 is the mended top, laid out
# again at 1.20 GHz and taken to 1.25 GHz by the ECO rounds, with release
# 1.2's gated bank (flow/gated.mk). Releases 1.1, 1.2 and 1.3 are signed off
# at their own commits, f7286c3, 9c679f9 and f81141f, whose tops this RTL
# no longer builds; the banks of 1.1 and 1.2 come out byte for byte here
# (make release-sums). RELEASES selects which are run; all by default. A
# release names any number of banks and tops.
RELEASES ?= 1.4
SIGNOFF_BANKS_1.4 := rob_bank_gated rob_bank_gated_1250
SIGNOFF_TOPS_1.4 := rob_top_gated rob_top_gated_1250

# The project's own checks on the routed layouts of each release, one stage
# a bin, each with its bad inputs (checks-cases): the gated bank in each top
# of release 1.4, with the clock and view comparison against the frozen
# bank, the register-file port clock check on both benches, the proofs of
# the patched RTL and of the top's netlist, and the extra bench with its
# cases. Each stage's output is in build/runs/checks_STAGE.log.
SIGNOFF_CHECKS := check-targets scan-shift xprop flat-timing clock-report checks-cases
SIGNOFF_CHECK_STAGES_1.4 := gated gated1250
SIGNOFF_CHECKS_gated := gate-clocks macro-clocks macro-clocks-top equiv-gated equiv-patch equiv-top \
  extra-bench extra-bench-case

# A release's banks run side by side, then its tops one after the other,
# since a top's run takes about 24 GB. The tops run only once every bank of
# their release has passed, since a top's levels check reads its bank's
# report. A run's output is in build/runs/NAME.log. A verdict of OPEN (all
# that failed is listed in signoff/pending) passes here, and FAIL does not;
# with the release bars nothing may be open. Each run has a fixed number of
# cores. The hand-off sets are then assembled again, so that each carries
# its run's verdict.
SIGNOFF_CORES_bank := 7
SIGNOFF_CORES_top := 14

# $(call signoff_one,KIND,NAME,OPTIONS)
signoff_one = signoff run signoff/$(2).toml -j $(SIGNOFF_CORES_$(1)) $(3) > build/runs/$(2).log 2>&1

# $(call signoff_release,RELEASE,OPTIONS)
define signoff_release
$(foreach stage,$(SIGNOFF_CHECK_STAGES_$(1)),\
  echo "release $(1): project checks, CHECK_STAGE=$(stage)"; \
  $(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_$(stage)) CHECK_STAGE=$(stage) \
    > build/runs/checks_$(stage).log 2>&1 \
    || { echo "project checks FAILED at CHECK_STAGE=$(stage) (build/runs/checks_$(stage).log)"; status=1; };) \
echo "release $(1): signoff run $(SIGNOFF_BANKS_$(1)) $(2)"; \
pids=""; \
$(foreach bank,$(SIGNOFF_BANKS_$(1)),( $(call signoff_one,bank,$(bank),$(2)) ) & pids="$$pids $$!";) \
banks=passed; \
for pid in $$pids; do wait $$pid || banks=failed; done; \
if [ $$banks = passed ]; then \
  for top in $(SIGNOFF_TOPS_$(1)); do \
    echo "release $(1): signoff run $$top $(2)"; \
    signoff run signoff/$$top.toml -j $(SIGNOFF_CORES_top) $(2) > build/runs/$$top.log 2>&1 || status=1; \
  done; \
else \
  echo "release $(1): a bank's run failed, so $(SIGNOFF_TOPS_$(1)) were not run"; status=1; \
fi;
endef

# $(call signoff_all,OPTIONS)
define signoff_all
@mkdir -p build/runs; status=0; \
$(foreach release,$(RELEASES),$(call signoff_release,$(release),$(1))) \
$(MAKE) --no-print-directory handoff > build/runs/handoff.log 2>&1 \
  || { echo "hand-off sets FAILED (build/runs/handoff.log)"; status=1; }; \
for name in $(foreach release,$(RELEASES),$(SIGNOFF_BANKS_$(release)) $(SIGNOFF_TOPS_$(release))); do \
  echo "$$name: $$(tail -1 build/runs/$$name.log 2>/dev/null || echo not run)"; done; \
exit $$status
endef

# What every release's runs read: the layouts of all releases
SIGNOFF_BUILD := all eco gated release-sums

signoff: $(SIGNOFF_BUILD)
	$(call signoff_all,)

# The same runs with the release bars
release: $(SIGNOFF_BUILD)
	$(call signoff_all,--release)

# CI lays out the bank, then the top
ci: check synth final-top early $(CI_GOALS)

versions:
	@$(TOOL_VERSIONS)


## proofs (not part of all or ci): the two halves of the top's candidate-reset
## mutant (runs/mutants.rst)

formal:
	@mkdir -p build/formal
	sby -f tb/formal/candidate_reset.sby -d build/formal/candidate_reset
	tb/formal/run_merge_proof.sh build/formal/merge_candidate_data 8
