# Hand-off sets of both revisions at both levels, in build/handoff/REVISION/LEVEL
#
# The 1.20 GHz sets come from the frozen layouts. At 1.25 GHz the bank's set
# is the frozen bank with its views and constraints at 800 ps, and the top's
# comes from its last ECO round, whose views are made by the router
# (tools/eco.mk). Release 1.4's sets, in build/handoff/release-1.4, carry
# the gated bank of release 1.2 (flow/gated.mk) and are the bins that
# ship. make signoff and make release assemble every set again after their
# runs, so that each carries its verdict.

.PHONY: handoff handoff-bank handoff-top handoff-bank-1250 handoff-top-1250

LAYOUT_GOALS += handoff-bank handoff-top

handoff: handoff-bank handoff-top handoff-bank-1250 handoff-top-1250 handoff-gated


## generated parts of a set

# $(call handoff_sdc,LEVEL,MODE,DEF,SPEF,PERIOD,LEF,LIB_STEM): one mode's
# constraints as the timer reads them on the routed level. An empty PERIOD
# keeps the constraints' own clock. LEF and LIB_STEM (LIB_STEM then CORNER.lib)
# bring the block's views at the top.
define handoff_sdc
env $(if $(5),CORE_PERIOD_PS=$(5),-u CORE_PERIOD_PS) SIGNOFF_MODE=$(2) \
  SDC_LEFS="$(CHECK_CELL_LEFS) $(6)" SDC_DEF=$(3) SDC_SPEF=$(4) SDC_FILE=constraints/$(1).sdc SDC_OUT=$@ \
  SDC_LIBS_SS="$(call check_libs,SS) $(if $(7),$(7)SS.lib)" \
  SDC_LIBS_TT="$(call check_libs,TT) $(if $(7),$(7)TT.lib)" \
  SDC_LIBS_FF="$(call check_libs,FF) $(if $(7),$(7)FF.lib)" \
  openroad -exit -no_init scripts/effective_sdc.tcl > $(basename $@).log 2>&1 \
  || { tail -5 $(basename $@).log; exit 1; }
@grep '^effective_sdc' $(basename $@).log
endef

# $(call handoff_scan,DEF,LEF,BLOCKS): chains of a routed level
define handoff_scan
CHAIN_LEFS="$(CHECK_CELL_LEFS) $(2)" CHAIN_DEF=$(1) CHAIN_BLOCKS="$(3)" CHAIN_OUT=$@ \
  openroad -exit -no_init scripts/scan_chains.tcl > $(basename $@).log 2>&1 \
  || { grep '^scan_chains' $(basename $@).log; tail -3 $(basename $@).log; exit 1; }
@grep '^scan_chains: .* has' $(basename $@).log
endef

REGFILE_LEF = $(ASAP7)/lef/fakeregfile_64x64.lef
handoff_spef = build/$(1)/flow/results/asap7/$(1)/base/6_final.spef

# $(call handoff_parts,FOLDER,LEVEL): what make builds for a set, with the
# slow view standing for all views, which are written together
handoff_parts = $(1)/$(2)_SS.lib $(1)/$(2)_func.sdc $(1)/$(2)_shift.sdc $(1)/$(2)_scan.txt
handoff_files = $(call handoff_parts,$(1),$(2)) $(1)/$(2)_TT.lib $(1)/$(2)_FF.lib $(1)/$(2).lef


## assembly

handoff_label = $(if $(findstring 1300,$(1)),1.30,$(if $(findstring 1200,$(1)),1.20,1.25)) GHz$(if $(findstring release-1.4,$(1)), of release 1.4)$(if $(findstring release-1.3,$(1)), of release 1.3)

# $(call handoff_set,LEVEL,REVISION,FILES,GDS,DEF,NETLIST,SPEF): a fresh set
define handoff_set
rm -rf build/handoff/$(2)/$(1)
mkdir -p build/handoff/$(2)/$(1)
cp $(4) build/handoff/$(2)/$(1)/$(1).gds
cp $(5) build/handoff/$(2)/$(1)/$(1).def
cp $(6) build/handoff/$(2)/$(1)/$(1).v
cp $(7) build/handoff/$(2)/$(1)/$(1).spef
cp constraints/$(1).sdc $(3) build/handoff/$(2)/$(1)/
endef

# $(call handoff_close,LEVEL,REVISION,RUN,LAYOUT,SOURCES): notes and
# checksums. The sign-off run need not exist. SOURCES are the layout files
# to compare with the ones that the run judged.
define handoff_close
python3 scripts/handoff_notes.py build/handoff/$(2)/$(1) $(1) "$(call handoff_label,$(2))" \
  build/signoff/$(3)/report.json "$(4)" $(5)
cd build/handoff/$(2)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
@echo "$(1), $(call handoff_label,$(2)): build/handoff/$(2)/$(1), sign-off: $$(sed -n 3p build/handoff/$(2)/$(1)/signoff.txt)"
endef


## 1.20 GHz

BANK_1200_PARTS := $(call handoff_parts,build/rob_bank,rob_bank)
TOP_1200_PARTS := $(call handoff_parts,build/rob_top,rob_top)

handoff-bank: $(BANK_1200_PARTS)
	$(call handoff_set,rob_bank,1200,$(call handoff_files,build/rob_bank,rob_bank),build/rob_bank/final.gds,build/rob_bank/final.def,\
	  build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v,$(call handoff_spef,rob_bank))
	$(call handoff_close,rob_bank,1200,rob_bank,the frozen layout,build/rob_bank/final.gds build/rob_bank/final.def)

handoff-top: $(TOP_1200_PARTS)
	$(call handoff_set,rob_top,1200,$(call handoff_files,build/rob_top,rob_top),build/rob_top/final.gds,build/rob_top/final.def,\
	  build/rob_top/flow/results/asap7/rob_top/base/6_final.v,$(call handoff_spef,rob_top))
	$(call handoff_close,rob_top,1200,rob_top,the frozen layout,build/rob_top/final.gds build/rob_top/final.def)

build/rob_bank/rob_bank_func.sdc build/rob_bank/rob_bank_shift.sdc: build/rob_bank/rob_bank_%.sdc: \
    build/rob_bank/final.gds constraints/rob_bank.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_bank,$*,build/rob_bank/final.def,$(call handoff_spef,rob_bank),,$(REGFILE_LEF),)

build/rob_top/rob_top_func.sdc build/rob_top/rob_top_shift.sdc: build/rob_top/rob_top_%.sdc: \
    build/rob_top/final.gds build/rob_bank/rob_bank_SS.lib constraints/rob_top.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_top,$*,build/rob_top/final.def,$(call handoff_spef,rob_top),,\
	  build/rob_bank/rob_bank.lef,build/rob_bank/rob_bank_)

build/rob_bank/rob_bank_scan.txt: build/rob_bank/final.gds scripts/scan_chains.tcl
	$(call handoff_scan,build/rob_bank/final.def,$(REGFILE_LEF),)

build/rob_top/rob_top_scan.txt: build/rob_top/final.gds build/rob_bank/rob_bank_scan.txt scripts/scan_chains.tcl
	$(call handoff_scan,build/rob_top/final.def,build/rob_bank/rob_bank.lef,rob_bank=build/rob_bank/rob_bank_scan.txt)


## 1.25 GHz

# The top's last round (flow/eco.mk), unless HANDOFF_ROUND names one. make
# builds the rounds up to it as stages (flow/eco.mk).
HANDOFF_ROUND ?= $(ECO_LAST_ROUND)

TOP_ROUND := build/rob_top/eco$(HANDOFF_ROUND)
BANK_1250_PARTS := $(call handoff_parts,$(BANK_1250),rob_bank)
TOP_1250_PARTS := $(call handoff_parts,$(TOP_ROUND),rob_top)

# $(call handoff_eco,LEVEL,SET): every round's record up to the handed-off
# one, and the scripts of the rounds
define handoff_eco
mkdir -p $(2)/eco
for round in $$(seq 1 $(HANDOFF_ROUND)); do \
  cp build/$(1)/eco$$round/count.txt $(2)/eco/round$${round}_count.txt && \
  cp build/$(1)/flow/reports/asap7/$(1)/eco$$round/eco_round.txt $(2)/eco/round$${round}_report.txt || exit 1; \
done
cp --parents flow/eco/round.tcl flow/common/hold_ends.tcl flow/eco.mk tools/eco.mk tools/eco_repair.tcl scripts/eco_count.tcl $(2)/eco/
endef

handoff-bank-1250: $(BANK_1250_PARTS)
	$(call handoff_set,rob_bank,1250,$(call handoff_files,$(BANK_1250),rob_bank),build/rob_bank/final.gds,build/rob_bank/final.def,\
	  build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v,$(call handoff_spef,rob_bank))
	$(call handoff_close,rob_bank,1250,rob_bank_1250,the frozen layout with its views at 800 ps,build/rob_bank/final.gds build/rob_bank/final.def)

handoff-top-1250: $(TOP_1250_PARTS)
	$(call handoff_set,rob_top,1250,$(call handoff_files,$(TOP_ROUND),rob_top),$(TOP_ROUND)/final.gds,$(TOP_ROUND)/final.def,\
	  $(TOP_ROUND)/rob_top.v,$(TOP_ROUND)/rob_top.spef)
	$(call handoff_eco,rob_top,build/handoff/1250/rob_top)
	$(call handoff_close,rob_top,1250,rob_top_1250,ECO round $(HANDOFF_ROUND) ($(TOP_ROUND)),$(TOP_ROUND)/final.gds $(TOP_ROUND)/final.def)

$(BANK_1250)/rob_bank_func.sdc $(BANK_1250)/rob_bank_shift.sdc: $(BANK_1250)/rob_bank_%.sdc: \
    $(BANK_1250)/rob_bank_SS.lib constraints/rob_bank.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_bank,$*,build/rob_bank/final.def,$(call handoff_spef,rob_bank),$(ECO_PERIOD_PS),$(REGFILE_LEF),)

$(TOP_ROUND)/rob_top_func.sdc $(TOP_ROUND)/rob_top_shift.sdc: $(TOP_ROUND)/rob_top_%.sdc: \
    $(TOP_ROUND)/final.gds $(BANK_1250)/rob_bank_SS.lib constraints/rob_top.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_top,$*,$(TOP_ROUND)/final.def,$(TOP_ROUND)/rob_top.spef,$(ECO_PERIOD_PS),\
	  $(BANK_1250)/rob_bank.lef,$(BANK_1250)/rob_bank_)

# The frozen bank's chains
$(BANK_1250)/rob_bank_scan.txt: build/rob_bank/rob_bank_scan.txt
	cp $< $@

$(TOP_ROUND)/rob_top_scan.txt: $(TOP_ROUND)/final.gds $(BANK_1250)/rob_bank_scan.txt scripts/scan_chains.tcl
	$(call handoff_scan,$(TOP_ROUND)/final.def,$(BANK_1250)/rob_bank.lef,rob_bank=$(BANK_1250)/rob_bank_scan.txt)


## release 1.4: the gated bank of release 1.2 and the repaired top

.PHONY: handoff-gated handoff-bank-gated handoff-top-gated handoff-bank-gated-1250 handoff-top-gated-1250

handoff-gated: handoff-bank-gated handoff-top-gated handoff-bank-gated-1250 handoff-top-gated-1250

GATED_HANDOFF := release-1.4
GATED_BANK_SPEF = $(GATED_BANK)/rob_bank.spef

# $(call handoff_gate,SET): the ECO stage's record and scripts
define handoff_gate
mkdir -p $(1)/eco
cp $(GATED_BANK)/eco_gate.txt $(1)/eco/gate_report.txt
cp --parents eco/macro_clock_gates.patch flow/eco/gate.tcl flow/gated.mk $(1)/eco/
endef

handoff-bank-gated: $(call handoff_parts,$(GATED_BANK),rob_bank)
	$(call handoff_set,rob_bank,$(GATED_HANDOFF)/1200,$(call handoff_files,$(GATED_BANK),rob_bank),$(GATED_BANK)/final.gds,\
	  $(GATED_BANK)/final.def,$(GATED_BANK)/rob_bank.v,$(GATED_BANK_SPEF))
	$(call handoff_gate,build/handoff/$(GATED_HANDOFF)/1200/rob_bank)
	$(call handoff_close,rob_bank,$(GATED_HANDOFF)/1200,rob_bank_gated,the gated bank ($(GATED_BANK)),$(GATED_BANK)/final.gds $(GATED_BANK)/final.def)

handoff-bank-gated-1250: $(call handoff_parts,$(GATED_BANK_1250),rob_bank)
	$(call handoff_set,rob_bank,$(GATED_HANDOFF)/1250,$(call handoff_files,$(GATED_BANK_1250),rob_bank),$(GATED_BANK)/final.gds,\
	  $(GATED_BANK)/final.def,$(GATED_BANK)/rob_bank.v,$(GATED_BANK_SPEF))
	$(call handoff_gate,build/handoff/$(GATED_HANDOFF)/1250/rob_bank)
	$(call handoff_close,rob_bank,$(GATED_HANDOFF)/1250,rob_bank_gated_1250,the gated bank with its views at 800 ps,$(GATED_BANK)/final.gds $(GATED_BANK)/final.def)

handoff-top-gated: $(call handoff_parts,$(GATED_TOP),rob_top)
	$(call handoff_set,rob_top,$(GATED_HANDOFF)/1200,$(call handoff_files,$(GATED_TOP),rob_top),$(GATED_TOP)/final.gds,\
	  build/rob_top/final.def,build/rob_top/flow/results/asap7/rob_top/base/6_final.v,$(call handoff_spef,rob_top))
	$(call handoff_close,rob_top,$(GATED_HANDOFF)/1200,rob_top_gated,the top layout with the gated bank,$(GATED_TOP)/final.gds build/rob_top/final.def)

handoff-top-gated-1250: $(call handoff_parts,$(GATED_TOP_1250),rob_top)
	$(call handoff_set,rob_top,$(GATED_HANDOFF)/1250,$(call handoff_files,$(GATED_TOP_1250),rob_top),$(GATED_TOP_1250)/final.gds,\
	  $(TOP_ROUND)/final.def,$(TOP_ROUND)/rob_top.v,$(TOP_ROUND)/rob_top.spef)
	$(call handoff_eco,rob_top,build/handoff/$(GATED_HANDOFF)/1250/rob_top)
	$(call handoff_close,rob_top,$(GATED_HANDOFF)/1250,rob_top_gated_1250,ECO round $(HANDOFF_ROUND) with the gated bank,$(GATED_TOP_1250)/final.gds $(TOP_ROUND)/final.def)

$(GATED_BANK)/rob_bank_func.sdc $(GATED_BANK)/rob_bank_shift.sdc: $(GATED_BANK)/rob_bank_%.sdc: \
    $(GATED_BANK)/rob_bank_SS.lib constraints/rob_bank.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_bank,$*,$(GATED_BANK)/final.def,$(GATED_BANK_SPEF),,$(REGFILE_LEF),)

$(GATED_BANK_1250)/rob_bank_func.sdc $(GATED_BANK_1250)/rob_bank_shift.sdc: $(GATED_BANK_1250)/rob_bank_%.sdc: \
    $(GATED_BANK_1250)/rob_bank_SS.lib constraints/rob_bank.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_bank,$*,$(GATED_BANK)/final.def,$(GATED_BANK_SPEF),$(ECO_PERIOD_PS),$(REGFILE_LEF),)

$(GATED_TOP)/rob_top_func.sdc $(GATED_TOP)/rob_top_shift.sdc: $(GATED_TOP)/rob_top_%.sdc: \
    $(GATED_TOP)/final.gds constraints/rob_top.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_top,$*,build/rob_top/final.def,$(call handoff_spef,rob_top),,\
	  $(GATED_BANK)/rob_bank.lef,$(GATED_BANK)/rob_bank_)

$(GATED_TOP_1250)/rob_top_func.sdc $(GATED_TOP_1250)/rob_top_shift.sdc: $(GATED_TOP_1250)/rob_top_%.sdc: \
    $(GATED_TOP_1250)/final.gds constraints/rob_top.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_top,$*,$(TOP_ROUND)/final.def,$(TOP_ROUND)/rob_top.spef,$(ECO_PERIOD_PS),\
	  $(GATED_BANK_1250)/rob_bank.lef,$(GATED_BANK_1250)/rob_bank_)

$(GATED_BANK)/rob_bank_scan.txt: $(GATED_BANK)/final.gds scripts/scan_chains.tcl
	$(call handoff_scan,$(GATED_BANK)/final.def,$(REGFILE_LEF),)

$(GATED_BANK_1250)/rob_bank_scan.txt: $(GATED_BANK)/rob_bank_scan.txt
	cp $< $@

$(GATED_TOP)/rob_top_scan.txt: $(GATED_TOP)/final.gds $(GATED_BANK)/rob_bank_scan.txt scripts/scan_chains.tcl
	$(call handoff_scan,build/rob_top/final.def,$(GATED_BANK)/rob_bank.lef,rob_bank=$(GATED_BANK)/rob_bank_scan.txt)

$(GATED_TOP_1250)/rob_top_scan.txt: $(GATED_TOP_1250)/final.gds $(GATED_BANK_1250)/rob_bank_scan.txt scripts/scan_chains.tcl
	$(call handoff_scan,$(TOP_ROUND)/final.def,$(GATED_BANK_1250)/rob_bank.lef,rob_bank=$(GATED_BANK_1250)/rob_bank_scan.txt)

