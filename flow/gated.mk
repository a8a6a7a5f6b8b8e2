# Release 1.2: clock gates on the register files' ports, as a functional ECO
# on the released bank
#
# Release 1.1's RTL, scripts and databases stay as they are. The RTL change
# is eco/macro_clock_gates.patch, applied to a copy in build/eco/rtl, which
# the designs rob_bank_gated and rob_top_gated name. The ECO stage adds the
# gates to the released routed bank (flow/eco/gate.tcl), and one gated bank
# serves both clocks. The tops keep their released layouts and take the
# gated bank's abstract, views and GDS.

.PHONY: gated eco-rtl synth-gated gate-bank views-gated gds-gated check-gated

GATED_RTL := build/eco/rtl
GATED_PATCH := eco/macro_clock_gates.patch
GATED_BANK := build/rob_bank/gated
GATED_BANK_1250 := $(GATED_BANK)/rev1250
GATED_TOP := build/rob_top/gated
GATED_TOP_1250 := build/rob_top/gated1250

gated: $(GATED_BANK)/rob_bank_SS.lib $(GATED_BANK_1250)/rob_bank_SS.lib \
  $(GATED_TOP)/rob_top_SS.lib $(GATED_TOP_1250)/rob_top_SS.lib build/rob_bank_gated/synth.v


## patched RTL

# The copy is made again whenever the RTL or the patch changes
GATED_RTL_FILES := $(patsubst rtl/%,$(GATED_RTL)/%,$(sort $(wildcard rtl/*.v)))
eco-rtl: $(GATED_RTL)/patched

$(GATED_RTL)/stamp: FORCE
	$(call layout_stamp,$(sort $(wildcard rtl/*.v)) $(GATED_PATCH))

$(GATED_RTL)/patched: $(GATED_RTL)/stamp
	rm -rf $(GATED_RTL)/rtl
	mkdir -p $(GATED_RTL)/rtl
	cp rtl/*.v $(GATED_RTL)/rtl/
	patch -s -d $(GATED_RTL) -p1 -i $(CURDIR)/$(GATED_PATCH)
	cp $(GATED_RTL)/rtl/*.v $(GATED_RTL)/
	rm -rf $(GATED_RTL)/rtl
	touch $@

$(GATED_RTL_FILES): $(GATED_RTL)/patched


## synthesis of the patched bank

# The netlist that sign-off compares the gated layout with; the layout itself
# keeps release 1.1's cells and adds only the gates
GATED_BANK_RTL := $(patsubst rtl/%,$(GATED_RTL)/%,$(BANK_RTL))
synth-gated: build/rob_bank_gated/synth.v

build/rob_bank_gated/synth.stamp: FORCE $(GATED_RTL)/patched
	$(call stamp,$(GATED_BANK_RTL) constraints/rob_bank.sdc $(SYNTH_SCRIPT) tools/tools.mk $(REGFILE_LIB) $(SDC_HELPER),$(SYNTH_SETTINGS_TEXT))

build/rob_bank_gated/synth.v: build/rob_bank_gated/synth.stamp
	$(call synthesize,rob_bank,$(GATED_BANK_RTL),,rst_n,$(REGFILE_LIB),build/rob_bank_gated)


## the ECO stage on the routed bank

# The stage starts from the bank's routed database, 5_route.odb, of which
# the final stage's 6_1_fill.odb is a byte-for-byte copy (no metal fill), so
# CI, which routes but does not finish the bank, starts from the same file.
GATE_VARIANT := gated
GATE_RESULTS = $(call layout_work,rob_bank)/results/asap7/rob_bank/$(GATE_VARIANT)
GATE_REPORTS = $(call layout_work,rob_bank)/reports/asap7/rob_bank/$(GATE_VARIANT)

# The macro's clock pins, each with its enable pin, and the wrapper's gate
# instance and clock net that synthesis names in the patched RTL
GATE_PORTS := rclk ren_in u_read_gate read_clk wclk wen_in u_write_gate write_clk

# Each gate drives one 25 fF clock pin. The wrapper's ICGx1 slews past the
# library's limit into it at SS, so the layout takes the kit's ICGx8DC, in
# the clock tree's threshold: 18 ps into that load at FF against 30 ps for
# ICGx4, which put the macro clocks more than 15 ps later (runs/release-1.2.rst).
GATE_CELL := ICGx8DC_ASAP7_75t_L

GATE_START := $(CURDIR)/build/rob_bank/flow/results/asap7/rob_bank/base
GATE_SETTINGS := GATE_START_DB=$(GATE_START)/5_route.odb GATE_START_SPEF=$(GATE_START)/5_route.spef \
  GATE_MACROS=fakeregfile_64x64 GATE_PORTS="$(GATE_PORTS)" GATE_CELL=$(GATE_CELL) \
  GATE_CLOCK_PIN=CLK GATE_ENABLE_PIN=ENA GATE_TEST_PIN=SE GATE_OUTPUT_PIN=GCLK \
  GATE_CLOCK_SOURCE=buffer GATE_SCAN_ENABLE=scan_en GATE_REROUTE_HALO=1

# $(call gated_flow,LEVEL,VARIANT,TARGETS,SETTINGS): the stock flow on a
# release 1.2 variant of a level
define gated_flow
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) FLOW_VARIANT=$(2) NUM_CORES=$(LAYOUT_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) $(4) $(3)
endef

gate-bank: $(GATED_BANK)/final.gds

# The stage's stamp holds its settings and the hash of its start and
# scripts, so that an edit elsewhere in this file does not run it again
$(GATED_BANK)/stamp: FORCE $(GATE_START)/5_route.odb
	@mkdir -p $(@D)
	@{ $(LAYOUT_VERSION); echo '$(GATE_SETTINGS)'; \
	  sha256sum $(GATE_START)/5_route.odb $(GATE_START)/5_route.spef flow/eco/gate.tcl $(BANK_SETTINGS); } > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(GATED_BANK)/final.gds: $(GATED_BANK)/stamp
	rm -rf $(GATE_RESULTS)
	$(call gated_flow,rob_bank,$(GATE_VARIANT),run RUN_SCRIPT=$(CURDIR)/flow/eco/gate.tcl \
	  RUN_LOG_NAME_STEM=eco_gate,$(GATE_SETTINGS))
	$(call gated_flow,rob_bank,$(GATE_VARIANT),do-finish do-gds,)
	mkdir -p $(GATED_BANK)
	cp $(GATE_RESULTS)/6_final.def $(GATED_BANK)/final.def
	cp $(GATE_RESULTS)/6_final.v $(GATED_BANK)/rob_bank.v
	cp $(GATE_RESULTS)/6_final.spef $(GATED_BANK)/rob_bank.spef
	cp $(GATE_REPORTS)/eco_gate.txt $(GATED_BANK)/eco_gate.txt
	cp $(GATE_RESULTS)/6_final.gds $@


## views of the gated bank at both clocks

# One corner a session, from the constraints without driving cells, as the
# layout writes the released bank's; the 1.25 GHz set with the revision's
# clock in the constraints
# $(call gated_view,CORNER,FLOW_CORNER,OUT,SETTINGS)
define gated_view
$(call gated_flow,rob_bank,$(GATE_VARIANT),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_$(notdir $(3))_$(1) CORNER=$(2) VIEW_CORNER=$(1) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(GATE_RESULTS)/6_final.odb VIEW_SPEF=$(GATE_RESULTS)/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(3)/rob_bank_$(1).lib $(4),)
endef

views-gated: $(GATED_BANK)/rob_bank_SS.lib $(GATED_BANK_1250)/rob_bank_SS.lib

$(GATED_BANK)/views.stamp: FORCE $(GATED_BANK)/final.gds
	$(call layout_stamp,$(GATE_RESULTS)/6_final.odb $(GATE_RESULTS)/6_final.spef $(VIEW_SCRIPTS) \
	  constraints/rob_bank.sdc)

$(GATED_BANK)/rob_bank_SS.lib: $(GATED_BANK)/views.stamp
	$(call gated_view,FF,BC,$(GATED_BANK),)
	$(call gated_view,TT,TC,$(GATED_BANK),)
	$(call gated_view,SS,WC,$(GATED_BANK),VIEW_LEF=$(CURDIR)/$(GATED_BANK)/rob_bank.lef)

# The revision's clock goes to these sessions alone, not to the stages
# before them
$(GATED_BANK_1250)/rob_bank_SS.lib: $(GATED_BANK)/views.stamp
	mkdir -p $(GATED_BANK_1250)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call gated_view,FF,BC,$(GATED_BANK_1250),)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call gated_view,TT,TC,$(GATED_BANK_1250),)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call gated_view,SS,WC,$(GATED_BANK_1250),VIEW_LEF=$(CURDIR)/$(GATED_BANK_1250)/rob_bank.lef)

# The 1.25 GHz top's stream reads the bank's GDS from this folder, copied
# again whenever the ECO stage writes it
$(GATED_BANK_1250)/final.gds: $(GATED_BANK)/final.gds
	mkdir -p $(@D)
	cp $< $@


## tops with the gated bank

# Each bin's released top layout is streamed again with the gated bank's
# abstract and GDS: its own DEF, netlist and wires are release 1.1's.
# $(call gated_top_gds,VARIANT,START,BANK_VIEWS,OUT,ENVIRONMENT)
# The top's own views are written again with the gated bank's views, one
# corner a session, since scan ports pass straight to the banks' pins.
define gated_top_gds
rm -rf $(call layout_work,rob_top)/results/asap7/rob_top/$(1)
mkdir -p $(call layout_work,rob_top)/results/asap7/rob_top/$(1) $(call layout_work,rob_top)/logs/asap7/rob_top/$(1) $(4)
cp $(2)/6_final.def $(2)/6_final.odb $(2)/6_final.spef $(call layout_work,rob_top)/results/asap7/rob_top/$(1)/
$(5) $(call gated_flow,rob_top,$(1),do-gds,BANK_VIEWS=$(CURDIR)/$(3))
$(5) $(call gated_top_view,$(1),FF,BC,$(3),$(4),)
$(5) $(call gated_top_view,$(1),TT,TC,$(3),$(4),)
$(5) $(call gated_top_view,$(1),SS,WC,$(3),$(4),VIEW_LEF=$(CURDIR)/$(4)/rob_top.lef)
cp $(call layout_work,rob_top)/results/asap7/rob_top/$(1)/6_final.gds $(4)/final.gds
endef

# $(call gated_top_view,VARIANT,CORNER,FLOW_CORNER,BANK_VIEWS,OUT,SETTINGS)
define gated_top_view
$(call gated_flow,rob_top,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  CORNER=$(3) VIEW_CORNER=$(2) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(call layout_work,rob_top)/results/asap7/rob_top/$(1)/6_final.odb \
  VIEW_SPEF=$(call layout_work,rob_top)/results/asap7/rob_top/$(1)/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(5)/rob_top_$(2).lib $(6),BANK_VIEWS=$(CURDIR)/$(4) ADDITIONAL_LIBS=$(CURDIR)/$(4)/rob_bank_$(2).lib)
endef

gds-gated: $(GATED_TOP)/final.gds $(GATED_TOP_1250)/final.gds

$(GATED_TOP)/final.gds: $(GATED_BANK)/rob_bank_SS.lib build/rob_top/final.gds
	$(call gated_top_gds,gated,$(TOP_RESULTS),$(GATED_BANK),$(GATED_TOP),)

# The views are written in the same recipe as the GDS
$(GATED_TOP)/rob_top_SS.lib: $(GATED_TOP)/final.gds ;
$(GATED_TOP_1250)/rob_top_SS.lib: $(GATED_TOP_1250)/final.gds ;

GATED_TOP_1250_START = $(call layout_work,rob_top)/results/asap7/rob_top/eco$(ECO_LAST_ROUND)
$(GATED_TOP_1250)/final.gds: $(GATED_BANK_1250)/rob_bank_SS.lib $(GATED_BANK_1250)/final.gds build/rob_top/eco$(ECO_LAST_ROUND)/final.gds
	$(call gated_top_gds,gated1250,$(GATED_TOP_1250_START),$(GATED_BANK_1250),$(GATED_TOP_1250),CORE_PERIOD_PS=$(ECO_PERIOD_PS))


## clocks and views against release 1.1

# Register clock arrivals of the gated bank stay within 1 ps of release
# 1.1's at SS and FF, and each macro clock pin within 15 ps at FF, where the
# macros' write port has the least hold. The bank's port timing views of
# both bins stay within 1 ps, arc by arc; the clock pin's own arcs (tree
# paths and pulse width) follow the macros' later clock and are listed.
GATE_CHECK_WORK := build/checks/gated
GATE_REGISTER_LIMIT_PS := 1
GATE_MACRO_LIMIT_PS := 15

# $(call gate_arrivals,VARIANT,CORNER): arrivals of a routed bank variant
define gate_arrivals
ARRIVAL_LIBS="$(call check_libs,$(2))" ARRIVAL_DB=$(call layout_work,rob_bank)/results/asap7/rob_bank/$(1)/6_final.odb \
  ARRIVAL_SPEF=$(call layout_work,rob_bank)/results/asap7/rob_bank/$(1)/6_final.spef \
  ARRIVAL_SDC=constraints/rob_bank.sdc SIGNOFF_MODE=func ARRIVAL_CORNER=$(2) \
  ARRIVAL_OUT=$(GATE_CHECK_WORK)/arrivals_$(1)_$(2).tsv \
  $(CHECK_TIMER) scripts/clock_arrivals.tcl > $(GATE_CHECK_WORK)/arrivals_$(1)_$(2).log 2>&1 \
  || { tail -3 $(GATE_CHECK_WORK)/arrivals_$(1)_$(2).log; status=1; }
endef

# $(call gate_views,RELEASE,GATED,LABEL)
gate_views = python3 scripts/compare_views.py $(1) $(2) --limit-ps $(GATE_REGISTER_LIMIT_PS) --label "$(3)" \
  --clock-pins clk || status=1

.PHONY: gate-clocks gate-clocks-case
gate-clocks: $(GATED_BANK)/rob_bank_SS.lib $(GATED_BANK_1250)/rob_bank_SS.lib build/rob_bank/rob_bank_SS.lib \
    $(BANK_1250)/rob_bank_SS.lib
	@mkdir -p $(GATE_CHECK_WORK); status=0; \
	$(foreach corner,SS FF,\
	  $(call gate_arrivals,base,$(corner)); \
	  $(call gate_arrivals,$(GATE_VARIANT),$(corner)); \
	  python3 scripts/compare_clocks.py $(GATE_CHECK_WORK)/arrivals_base_$(corner).tsv \
	    $(GATE_CHECK_WORK)/arrivals_$(GATE_VARIANT)_$(corner).tsv --label "bank $(corner)" \
	    --register-limit-ps $(GATE_REGISTER_LIMIT_PS) \
	    $(if $(filter FF,$(corner)),--macro-limit-ps $(GATE_MACRO_LIMIT_PS)) || status=1;) \
	$(foreach corner,SS TT FF,\
	  $(call gate_views,build/rob_bank/rob_bank_$(corner).lib,$(GATED_BANK)/rob_bank_$(corner).lib,1.20 GHz $(corner)); \
	  $(call gate_views,$(BANK_1250)/rob_bank_$(corner).lib,$(GATED_BANK_1250)/rob_bank_$(corner).lib,1.25 GHz $(corner));) \
	exit $$status

# Each comparison must fail on a copy with one register's clock 2 ps later,
# and on a view with one port arc 2 ps slower
gate-clocks-case: gate-clocks
	@mkdir -p build/checks/cases; status=0; \
	echo "case: one register clock of the gated bank 2 ps later"; \
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "register" && !moved { $$3 += 2; moved = 1 } { print }' \
	  $(GATE_CHECK_WORK)/arrivals_$(GATE_VARIANT)_FF.tsv > build/checks/cases/arrivals_moved_FF.tsv; \
	python3 scripts/compare_clocks.py $(GATE_CHECK_WORK)/arrivals_base_FF.tsv build/checks/cases/arrivals_moved_FF.tsv \
	  --label "case FF" --register-limit-ps $(GATE_REGISTER_LIMIT_PS) > build/checks/cases/arrivals_moved.log \
	  && { echo "case: compare_clocks PASSED a bad input"; status=1; }; \
	echo "case: rst_n's first timing table of the gated bank's SS view 2 ps larger"; \
	python3 tests/cases/view_shift.py $(GATED_BANK)/rob_bank_SS.lib build/checks/cases/rob_bank_shifted_SS.lib rst_n 2; \
	python3 scripts/compare_views.py build/rob_bank/rob_bank_SS.lib build/checks/cases/rob_bank_shifted_SS.lib \
	  --limit-ps $(GATE_REGISTER_LIMIT_PS) --label "case SS" --clock-pins clk > build/checks/cases/view_shifted.log \
	  && { echo "case: compare_views PASSED a bad input"; status=1; }; \
	exit $$status


## continuous integration

# The patched copy, the new configurations' lock, design and bench, the
# ECO stage after the routed bank, and the port clock check with its case
.PHONY: check-gated
CI_GOALS += eco-rtl synth-gated check-gated gate-bank macro-clocks macro-clocks-case

# Each partial run has a folder of its own, so that it leaves the full
# run's reports in place
check-gated: $(GATED_RTL)/patched
	@mkdir -p build/runs; status=0; \
	for name in rob_bank_gated rob_bank_gated_1250 rob_top_gated rob_top_gated_1250; do \
	  signoff run signoff/$$name.toml --only lock,design,bench --out build/checks/signoff/$$name \
	    > build/runs/check_$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(tail -1 build/runs/check_$$name.log)"; \
	done; \
	exit $$status
