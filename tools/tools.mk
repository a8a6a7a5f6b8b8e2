# Tools and their options; the Makefile names only these variables.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# The stock flow runs on the router through its OpenROAD variable.
export OPENROAD_EXE := $(shell command -v $(LAYOUT_TOOL))

SYNTH_VERSION := $(SYNTH_TOOL) --version
LAYOUT_VERSION := $(LAYOUT_TOOL) -version
TOOL_VERSIONS := { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1

# synthesis
SYNTH_THREADS := 4
SYNTH_PERIOD_PS := 800
# Synthesis mixes all three; LVT comes first, as in the layout flow.
SYNTH_VT := LVT RVT SLVT
# DFFHQx4 and DFFLQx4 have no scan twin, latches none at all, scan flops
# are swapped in after the floorplan, and the platform bars the xp and x1p
# sizes for the router.
SYNTH_DONT_USE := *DFFHQx4* *DFFLQx4* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*
# Leakage priced at 0.3 of a cell's area (default 0.04) keeps SLVT near 3%
# at the top and under 1% in the bank, well inside the plan's 15%, with the
# clock still met by the estimate.
SYNTH_LEAK_PRICE := 0.3
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS_TEXT = threads $(SYNTH_THREADS) period $(SYNTH_PERIOD_PS) vt $(SYNTH_VT) dont_use $(SYNTH_DONT_USE) leak_price $(SYNTH_LEAK_PRICE)
SYNTH_SETTINGS = threads $(SYNTH_THREADS) period $(SYNTH_PERIOD_PS) vt '$(SYNTH_VT)' dont_use '$(SYNTH_DONT_USE)' leak_price $(SYNTH_LEAK_PRICE)

# $(call synthesize,LEVEL,FILES,BLACKBOX,RESETS,MACRO_LIBS[,OUT]) into OUT,
# build/LEVEL by default
synth_out = $(or $(1),build/$(2))
define synthesize
$(SYNTH_TOOL) --run-record $(call synth_out,$(6),$(1))/synth.run.json $(SYNTH_SCRIPT) \
  top $(1) out $(call synth_out,$(6),$(1)) sdc constraints/$(1).sdc files '$(strip $(2))' \
  blackbox '$(3)' resets '$(4)' macro_libs '$(5)' $(SYNTH_SETTINGS) \
  > $(call synth_out,$(6),$(1))/synth.log 2>&1 || { tail -20 $(call synth_out,$(6),$(1))/synth.log; exit 1; }
grep -h 'FLOW-040\|FLOW-041\|FLOW-042\|FLOW-046\|PROOF-001' $(call synth_out,$(6),$(1))/synth.log \
  > $(call synth_out,$(6),$(1))/synth_timing.txt
echo '# ideal clocks, wires by fan-out, and wide nets not yet buffered' >> $(call synth_out,$(6),$(1))/synth_timing.txt
cat $(call synth_out,$(6),$(1))/synth_slack.txt >> $(call synth_out,$(6),$(1))/synth_timing.txt
endef
