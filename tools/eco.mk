# The router's command line for the timing ECO rounds; the settings are in
# flow/eco.mk and the round itself in flow/eco/round.tcl

ECO_THREADS := 4
export ECO_REPAIR_TCL := $(CURDIR)/tools/eco_repair.tcl

# What a round's stamp hashes from here (flow/eco.mk)
ECO_TOOL_FILES := tools/eco.mk tools/eco_repair.tcl

ECO_START_VARIANT := $(if $(filter 1,$(ECO_ROUND)),base,eco$(shell expr $(ECO_ROUND) - 1))
eco_results = $(call layout_work,$(1))/results/asap7/$(1)/eco$(ECO_ROUND)
eco_start = $(call layout_work,$(1))/results/asap7/$(1)/$(ECO_START_VARIANT)
eco_out = build/$(1)/eco$(ECO_ROUND)

# $(call eco_flow,LEVEL,TARGETS,SETTINGS): the stock flow on the round's
# variant, with the revision's clock in the constraints
define eco_flow
CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) FLOW_VARIANT=eco$(ECO_ROUND) NUM_CORES=$(ECO_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) $(3) $(2)
endef

# $(call eco_round,LEVEL,SETTINGS): the round on its start's routed database,
# the final report, DEF, netlist and GDS, then the count against the start
define eco_round
$(call eco_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/eco/round.tcl RUN_LOG_NAME_STEM=eco_round \
  ECO_START_DB=$(call eco_start,$(1))/6_1_fill.odb ECO_START_SPEF=$(call eco_start,$(1))/6_final.spef \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_VT_SUFFIXES="$(ECO_VT_SUFFIXES)" ECO_VT_PASSES=$(ECO_VT_PASSES) ECO_SLVT_LIMIT=$(ECO_SLVT_LIMIT) \
  ECO_REROUTE_HALO=$(ECO_REROUTE_HALO) \
  ECO_ENDPOINTS=$(if $(ECO_ENDPOINTS_$(1)_$(ECO_ROUND)),$(CURDIR)/$(ECO_ENDPOINTS_$(1)_$(ECO_ROUND))),$(2))
$(call eco_flow,$(1),do-finish do-gds,$(2))
mkdir -p $(call eco_out,$(1))
cp $(call eco_results,$(1))/6_final.def $(call eco_out,$(1))/final.def
cp $(call eco_results,$(1))/6_final.gds $(call eco_out,$(1))/final.gds
cp $(call eco_results,$(1))/6_final.v $(call eco_out,$(1))/$(1).v
cp $(call eco_results,$(1))/6_final.spef $(call eco_out,$(1))/$(1).spef
tclsh scripts/eco_count.tcl $(call eco_start,$(1))/6_final.def $(call eco_out,$(1))/final.def \
  $(ECO_CHANGE_LIMIT) "$(ECO_UNCOUNTED)" $(call eco_out,$(1))/count.txt "$(1) round $(ECO_ROUND)"
endef

# $(call eco_view,LEVEL,CORNER,FLOW_CORNER,SETTINGS): abstract and timing
# view of a level's round, one corner a session, as the layout makes them
define eco_view
$(call eco_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  CORNER=$(3) VIEW_CORNER=$(2) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(call eco_results,$(1))/6_final.odb VIEW_SPEF=$(call eco_results,$(1))/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(call eco_out,$(1))/$(1)_$(2).lib $(4))
endef

.PHONY: eco-top eco-views-top

# The top's round reads the frozen bank's GDS and its views at the
# revision's clock (BANK_1250, flow/eco.mk), in place of the 1.20 GHz views
ECO_BANK_VIEWS = $(CURDIR)/$(BANK_1250)

eco-top:
	$(call eco_round,rob_top,BANK_VIEWS=$(ECO_BANK_VIEWS))

# The top's views read the bank's 800 ps view of the same corner
eco-views-top:
	$(call eco_view,rob_top,FF,BC,BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_LIBS=$(ECO_BANK_VIEWS)/rob_bank_FF.lib)
	$(call eco_view,rob_top,TT,TC,BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_LIBS=$(ECO_BANK_VIEWS)/rob_bank_TT.lib)
	$(call eco_view,rob_top,SS,WC,BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_LIBS=$(ECO_BANK_VIEWS)/rob_bank_SS.lib \
	  VIEW_LEF=$(CURDIR)/$(call eco_out,rob_top)/rob_top.lef)

# Views of a finished round for its hand-off set, all corners at once
build/rob_top/eco%/rob_top_SS.lib: build/rob_top/eco%/final.gds $(BANK_1250)/rob_bank_SS.lib flow/common/views.tcl
	$(MAKE) eco-views-top ECO_ROUND=$*
