# Release 1.3: the 1.30 GHz bin (769.2 ps)
#
# The bank is release 1.2's routed gated bank after a timing ECO round at
# 769.2 ps: threshold swaps, then sizing and buffering, with pins, outline
# and clock tree kept (flow/eco/round.tcl, as the top's 1.25 GHz rounds).
# The top is synthesized again at 769.2 ps from release 1.2's patched RTL and
# laid out again in the released floorplan, with the 1.30 GHz bank's views
# and its load-store output registers in the south band. Both are FLOW_VARIANT
# r1300 of their level. Releases 1.1 and 1.2 keep their own variants, stamps
# and files, and nothing here is read by their stages.
#
# Release 1.3 is built and judged at its own commit, f81141f. Its rules stay
# here outside the build and CI: the top's ECO round names hold ends of that
# layout, and on release 1.4's mended RTL these rules lay out a top that
# routes at -88.3 ps of setup and -22.9 ps of hold, which no sign-off run
# has judged (runs/release-1.4.rst).

.PHONY: r1300 bank-1300 views-bank-1300 synth-top-1300 place-top-1300 cts-top-1300 \
        grt-top-1300 route-top-1300 final-top-1300 eco-top-1300 views-top-1300 view-periods view-periods-case \
        early-top-1300

R1300_PERIOD_PS := 769.2
# The flow variants of the bank and the top; another top variant (make
# R1300_VARIANT=NAME) lays out a trial beside the committed one, in
# build/rob_top/NAME
R1300_BANK_VARIANT := r1300
R1300_VARIANT ?= r1300
R1300_VARIANT_rob_bank := $(R1300_BANK_VARIANT)
R1300_VARIANT_rob_top := $(R1300_VARIANT)
R1300_BANK := build/rob_bank/r1300
R1300_TOP := build/rob_top/$(R1300_VARIANT)
R1300_SYNTH := build/rob_top_1300

# Cores of each level's runs, fixed so that runs repeat exactly: the bank's
# as the released bank's, and 8 for the top, whose flow CI runs beside the
# released top's 4 (ci-tops in the Makefile)
R1300_CORES_rob_bank := $(LAYOUT_CORES)
R1300_CORES_rob_top := 8

r1300: $(R1300_BANK)/rob_bank_SS.lib $(R1300_TOP)/rob_top_SS.lib


## the bank: a timing ECO round on the routed gated bank

R1300_BANK_START := $(call layout_work,rob_bank)/results/asap7/rob_bank/$(GATE_VARIANT)
R1300_BANK_RESULTS := $(call layout_work,rob_bank)/results/asap7/rob_bank/$(R1300_BANK_VARIANT)
R1300_BANK_REPORTS := $(call layout_work,rob_bank)/reports/asap7/rob_bank/$(R1300_BANK_VARIANT)

# The round repairs setup to 10 ps at 769.2 ps at SS in the router's own
# reading, so that the views' minimum period has room below the clock (T1 in
# doc/design_review.rst); hold keeps the bank's routed 2 ps. Thresholds go
# one step lower a pass on the paths under the margin, then repair sizes and
# buffers; SLVT stays under the specification's 25% of the cells.
R1300_BANK_ECO := ECO_START_DB=$(R1300_BANK_START)/6_1_fill.odb ECO_START_SPEF=$(R1300_BANK_START)/6_final.spef \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2 ECO_VT_SUFFIXES="_R _L _SL" ECO_VT_PASSES=4 ECO_SLVT_LIMIT=25 \
  ECO_REROUTE_HALO=1 ECO_ENDPOINTS=

# $(call r1300_flow,LEVEL,TARGETS,SETTINGS): the stock flow on the level's
# r1300 variant, with the bin's clock in the constraints
define r1300_flow
CORE_PERIOD_PS=$(R1300_PERIOD_PS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) FLOW_VARIANT=$(R1300_VARIANT_$(1)) NUM_CORES=$(R1300_CORES_$(1)) \
  OPENROAD_EXE=$(OPENROAD_EXE) $(3) $(2)
endef

bank-1300: $(R1300_BANK)/final.gds

$(R1300_BANK)/stamp: FORCE $(GATED_BANK)/final.gds
	@mkdir -p $(@D)
	@{ $(LAYOUT_VERSION); echo '$(R1300_PERIOD_PS) $(R1300_BANK_ECO)'; \
	  sha256sum $(R1300_BANK_START)/6_1_fill.odb $(R1300_BANK_START)/6_final.spef flow/eco/round.tcl flow/common/hold_ends.tcl \
	    $(ECO_TOOL_FILES) scripts/eco_count.tcl $(BANK_SETTINGS); } > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(R1300_BANK)/final.gds: $(R1300_BANK)/stamp
	rm -rf $(R1300_BANK_RESULTS)
	$(call r1300_flow,rob_bank,run RUN_SCRIPT=$(CURDIR)/flow/eco/round.tcl RUN_LOG_NAME_STEM=eco_round,$(R1300_BANK_ECO))
	$(call r1300_flow,rob_bank,do-finish do-gds,)
	cp $(R1300_BANK_RESULTS)/6_final.def $(R1300_BANK)/final.def
	cp $(R1300_BANK_RESULTS)/6_final.v $(R1300_BANK)/rob_bank.v
	cp $(R1300_BANK_RESULTS)/6_final.spef $(R1300_BANK)/rob_bank.spef
	cp $(R1300_BANK_REPORTS)/eco_round.txt $(R1300_BANK)/eco_round.txt
	tclsh scripts/eco_count.tcl $(GATED_BANK)/final.def $(R1300_BANK)/final.def \
	  $(ECO_CHANGE_LIMIT) "$(ECO_UNCOUNTED)" $(R1300_BANK)/count.txt "rob_bank at 1.30 GHz"
	cp $(R1300_BANK_RESULTS)/6_final.gds $@

# Views at 769.2 ps, one corner a session, from the constraints without
# driving cells
# $(call r1300_bank_view,CORNER,FLOW_CORNER,SETTINGS)
define r1300_bank_view
$(call r1300_flow,rob_bank,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_$(1) CORNER=$(2) VIEW_CORNER=$(1) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(R1300_BANK_RESULTS)/6_final.odb VIEW_SPEF=$(R1300_BANK_RESULTS)/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(R1300_BANK)/rob_bank_$(1).lib $(3),)
endef

views-bank-1300: $(R1300_BANK)/rob_bank_SS.lib

$(R1300_BANK)/views.stamp: FORCE $(R1300_BANK)/final.gds
	$(call layout_stamp,$(R1300_BANK_RESULTS)/6_final.odb $(R1300_BANK_RESULTS)/6_final.spef $(VIEW_SCRIPTS) \
	  constraints/rob_bank.sdc)

$(R1300_BANK)/rob_bank_SS.lib: $(R1300_BANK)/views.stamp
	$(call r1300_bank_view,FF,BC,)
	$(call r1300_bank_view,TT,TC,)
	$(call r1300_bank_view,SS,WC,VIEW_LEF=$(CURDIR)/$(R1300_BANK)/rob_bank.lef)


## the views' minimum period against the bin's clock

# Each corner's view of the 1.30 GHz bank states a minimum period of its
# clock pin no longer than 769.2 ps (T1). The check fails where a view has
# no such figure. Its case is a copy of the SS view with the figure 2 ps
# over the clock, which it must refuse.
view-periods: $(R1300_BANK)/rob_bank_SS.lib
	python3 scripts/check_view_period.py --period-ps $(R1300_PERIOD_PS) \
	  $(foreach c,SS TT FF,$(R1300_BANK)/rob_bank_$(c).lib)

view-periods-case: $(R1300_BANK)/rob_bank_SS.lib
	@mkdir -p build/checks/cases
	python3 tests/cases/view_period.py $(R1300_BANK)/rob_bank_SS.lib build/checks/cases/rob_bank_period_SS.lib \
	  $$(echo '$(R1300_PERIOD_PS) + 2' | bc)
	@if python3 scripts/check_view_period.py --period-ps $(R1300_PERIOD_PS) \
	    build/checks/cases/rob_bank_period_SS.lib > build/checks/cases/view_period.log 2>&1; then \
	  echo "case: check_view_period passed a view over the clock"; exit 1; fi
	@grep '^check_view_period' build/checks/cases/view_period.log


## the top: synthesis at 769.2 ps

# The bank's model for synthesis is the gated bank's synthesized netlist
# timed at the bin's clock, as release 1.1 times the top's synthesis
R1300_TOP_RTL := $(patsubst rtl/%,$(GATED_RTL)/%,$(TOP_RTL))
R1300_BANK_MODEL := $(R1300_SYNTH)/bank_model.lib

synth-top-1300: $(R1300_SYNTH)/synth.v

$(R1300_SYNTH)/bank_model.stamp: FORCE build/rob_bank_gated/synth.v
	$(call stamp,build/rob_bank_gated/synth.v constraints/rob_bank.sdc scripts/bank_model.tcl,$(SYNTH_VT) $(R1300_PERIOD_PS))

$(R1300_BANK_MODEL): $(R1300_SYNTH)/bank_model.stamp
	CORE_PERIOD_PS=$(R1300_PERIOD_PS) BANK_NETLIST=build/rob_bank_gated/synth.v BANK_MODEL=$@ BANK_VT="$(SYNTH_VT)" \
	  sta -no_init -exit scripts/bank_model.tcl > $(R1300_SYNTH)/bank_model.log 2>&1

# The bin's period is private to these two targets: a plain target-specific
# value passed on to their prerequisites, so the gated bank's synthesis,
# reached through the bank model, ran at 769.2 ps in place of release 1.2's
# 800 ps whenever this chain reached it first (runs/release-1.3.rst).
$(R1300_SYNTH)/synth.stamp: private SYNTH_PERIOD_PS := $(R1300_PERIOD_PS)
$(R1300_SYNTH)/synth.stamp: FORCE $(GATED_RTL)/patched $(R1300_BANK_MODEL)
	$(call stamp,$(R1300_TOP_RTL) constraints/rob_top.sdc $(SYNTH_SCRIPT) tools/tools.mk $(SDC_HELPER) \
	  $(R1300_BANK_MODEL),$(SYNTH_SETTINGS_TEXT))

$(R1300_SYNTH)/synth.v: private SYNTH_PERIOD_PS := $(R1300_PERIOD_PS)
$(R1300_SYNTH)/synth.v: $(R1300_SYNTH)/synth.stamp
	CORE_PERIOD_PS=$(R1300_PERIOD_PS) $(call synthesize,rob_top,$(R1300_TOP_RTL),rob_bank,rst_n ring_rst_n,$(R1300_BANK_MODEL),$(R1300_SYNTH))


## the top: layout in the released floorplan

R1300_TOP_WORK := $(call layout_work,rob_top)
R1300_TOP_RESULTS := $(R1300_TOP_WORK)/results/asap7/rob_top/$(R1300_VARIANT)
R1300_TOP_REPORTS := $(R1300_TOP_WORK)/reports/asap7/rob_top/$(R1300_VARIANT)
R1300_TOP_LOGS := $(R1300_TOP_WORK)/logs/asap7/rob_top/$(R1300_VARIANT)
R1300_BANK_VIEWS := $(foreach c,SS TT FF,$(R1300_BANK)/rob_bank_$(c).lib) $(R1300_BANK)/rob_bank.lef \
  $(R1300_BANK)/final.gds

# The released top's settings (flow/rob_top/config.mk) but its named hold
# ends, with the 1.30 GHz bank and the load-store output registers held in
# the south band through global placement (T4, flow/r1300/lsu_band.tcl);
# the hooks then go on with the released top's port buffer settings and
# chain stitch.
#
# The top's clock gates go to the tree's threshold ahead of global
# placement (flow/r1300/gate_size.tcl): the RTL's ICGx1 in RVT slows 2.4
# times from FF to SS against the tree's 1.45, which moved the gated
# registers against the others from corner to corner (runs/release-1.3.rst).
R1300_GATE_SIZE := R1300_GATE_FROM=ICGx1_ASAP7_75t_R R1300_GATE_TO=ICGx2_ASAP7_75t_L
R1300_TOP_SETTINGS := BANK_VIEWS=$(CURDIR)/$(R1300_BANK) $(R1300_GATE_SIZE) ROUTED_HOLD_ENDS= \
  PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/r1300/lsu_band_pre.tcl LSU_BAND_PORT_TCL=$(PORT_BUFFER_SETTINGS_TCL) \
  POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/r1300/lsu_band_post.tcl LSU_BAND_NEXT_TCL=$(CURDIR)/flow/common/scan_insert.tcl

# $(call r1300_top,TARGETS,SETTINGS)
define r1300_top
$(call r1300_flow,rob_top,-o $(R1300_TOP_RESULTS)/1_2_yosys.v -o $(R1300_TOP_RESULTS)/1_2_yosys.sdc $(1),$(R1300_TOP_SETTINGS) $(2))
endef

# $(call r1300_top_report,STAGE): timing, tree, wiring and router faults of a
# saved stage, as the released top's stages report them
define r1300_top_report
$(call r1300_top,run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=report_$(1),\
  REPORT_STAGE=$(1) REPORT_FILE=$(R1300_TOP_REPORTS)/$(1).txt)
endef

# $(call r1300_def,DATABASE,OUT): DEF copy of a saved stage, OUT.def
define r1300_def
mkdir -p $(dir $(2))
LAYOUT_ODB=$(1) LAYOUT_DEF=$(CURDIR)/$(2).def $(OPENROAD_EXE) -exit flow/common/write_def.tcl > $(2)_def.log 2>&1
endef

# $(call r1300_top_groups,STAGE): worst setup and hold of the plan's path
# groups at a saved stage, with the threshold mix (flow/common/group_paths.tcl)
define r1300_top_groups
$(call r1300_top,run RUN_SCRIPT=$(CURDIR)/flow/common/group_paths.tcl RUN_LOG_NAME_STEM=groups_$(1),\
  GROUP_STAGE=$(1) GROUP_REPORT=$(R1300_TOP_REPORTS)/groups_$(1).txt GROUP_SPEF=$(R1300_TOP_RESULTS)/$(1).spef)
endef

R1300_TOP_INPUTS := $(R1300_SYNTH)/synth.v $(TOP_SETTINGS) $(wildcard flow/rob_top/*.tcl) $(wildcard flow/r1300/*.tcl) \
  flow/common/group_paths.tcl $(PLACE_SCRIPTS) \
  $(R1300_BANK_VIEWS)

# The place stamp holds the top's settings here as text as well
$(R1300_TOP)/stamps/place: FORCE $(R1300_SYNTH)/synth.v $(R1300_BANK)/rob_bank_SS.lib
	@mkdir -p $(@D)
	@{ $(LAYOUT_VERSION); echo '$(R1300_TOP_SETTINGS)'; sha256sum $(R1300_TOP_INPUTS); } > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
$(R1300_TOP)/stamps/cts: FORCE $(R1300_TOP_RESULTS)/3_place.odb
	$(call layout_stamp,$(R1300_TOP_RESULTS)/3_place.odb $(CTS_SCRIPTS))
$(R1300_TOP)/stamps/grt: FORCE $(R1300_TOP_RESULTS)/4_cts.odb
	$(call layout_stamp,$(R1300_TOP_RESULTS)/4_cts.odb)
$(R1300_TOP)/stamps/route: FORCE $(R1300_TOP_RESULTS)/5_1_grt.odb
	$(call layout_stamp,$(R1300_TOP_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS))
$(R1300_TOP)/stamps/final: FORCE $(R1300_TOP_RESULTS)/5_route.odb
	$(call layout_stamp,$(R1300_TOP_RESULTS)/5_route.odb $(R1300_BANK)/final.gds)

# The placed trial: the congestion of global routing and the worst paths by
# unit at SS, with the threshold mix (runs/release-1.3.rst)
place-top-1300: $(R1300_TOP_RESULTS)/3_place.odb
$(R1300_TOP_RESULTS)/3_place.odb: $(R1300_TOP)/stamps/place
	mkdir -p $(R1300_TOP_RESULTS)
	cp $(R1300_SYNTH)/synth.v $(R1300_TOP_RESULTS)/1_2_yosys.v
	cp constraints/rob_top.sdc $(R1300_TOP_RESULTS)/1_2_yosys.sdc
	$(call r1300_top,do-1_synth do-floorplan do-place,)
	$(call r1300_def,$(R1300_TOP_RESULTS)/2_floorplan.odb,$(R1300_TOP)/floorplan)
	$(call r1300_def,$(R1300_TOP_RESULTS)/3_place.odb,$(R1300_TOP)/placed)
	$(call r1300_top,run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion,\
	  CONGESTION_DATABASE=$(R1300_TOP_RESULTS)/3_place.odb CONGESTION_REPORT=$(R1300_TOP_REPORTS)/congestion.rpt)
	$(call r1300_top,run RUN_SCRIPT=$(CURDIR)/flow/common/place_timing.tcl RUN_LOG_NAME_STEM=place_timing,\
	  TIMING_DATABASE=$(R1300_TOP_RESULTS)/3_place.odb TIMING_SDC=$(R1300_TOP_RESULTS)/3_place.sdc TIMING_PATHS=3)
	$(call r1300_top_groups,3_place)

cts-top-1300: $(R1300_TOP_RESULTS)/4_cts.odb
$(R1300_TOP_RESULTS)/4_cts.odb: $(R1300_TOP)/stamps/cts
	$(call r1300_top,do-cts,)
	$(call r1300_top_report,4_cts)
	$(call r1300_top_groups,4_cts)

grt-top-1300: $(R1300_TOP_RESULTS)/5_1_grt.odb
$(R1300_TOP_RESULTS)/5_1_grt.odb: $(R1300_TOP)/stamps/grt
	$(call r1300_top,do-5_1_grt,)
	$(call r1300_top_report,5_1_grt)
	$(call r1300_top_groups,5_1_grt)

route-top-1300: $(R1300_TOP_RESULTS)/5_route.odb
$(R1300_TOP_RESULTS)/5_route.odb: $(R1300_TOP)/stamps/route
	$(call r1300_top,do-5_2_route do-5_3_fillcell,)
	$(call r1300_top,run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco,)
	$(call r1300_top_report,5_route)
	$(call r1300_top_groups,5_route)

# The routed top's final stage (fill, the flow's final report), from which
# its timing ECO round starts
$(R1300_TOP_RESULTS)/6_final.odb: $(R1300_TOP)/stamps/final
	$(call r1300_top,do-finish,)


## the top: a timing ECO round on the routed top

# The last violations go by a round of flow/eco/round.tcl on the routed
# top, as the 1.25 GHz top's rounds: threshold swaps, then sizing and
# buffering, then hold, on the flow's extraction at 769.2 ps. Setup is
# repaired to 10 ps and hold to 2 ps, as in the 1.25 GHz rounds. Sign-off
# read that layout's hold (+2.0 ps at FF in the round's reading) at -1.5 ps,
# 3.5 ps worse, on the resolution port's inputs, whose setup and hold meet
# on the same registers: repaired to 6 ps, the repair took 10 ps of setup
# there with 632 cells and gained no hold (runs/release-1.3.rst). So the
# round then pads each end under 6 ps of hold with one SLVT BUFx2 (about 6
# ps at FF and 12 at SS), where the end has 25 ps of setup or more.
# Sign-off still found four ends of the resolution port 0.6 to 1.6 ps short
# of hold at FF that the round read at +2.0 to +3.0 ps, with +7.1 ps of
# setup for the whole top. Each of them takes the latest and shortest
# branch into the end, a compare of one kill tag bit, whose own paths have
# over 30 ps of setup, while the end's setup is set by another bit: each
# gets a pad where its shortest path still has 25 ps of setup
# (flow/eco/r1300_hold_ends.txt). FLOW_VARIANT r1300eco holds
# the round, and its final stage gives the top's files.
R1300_ECO_VARIANT := $(R1300_VARIANT)eco
R1300_ECO_RESULTS := $(R1300_TOP_WORK)/results/asap7/rob_top/$(R1300_ECO_VARIANT)
R1300_ECO_REPORTS := $(R1300_TOP_WORK)/reports/asap7/rob_top/$(R1300_ECO_VARIANT)
R1300_TOP_ECO := ECO_START_DB=$(R1300_TOP_RESULTS)/6_1_fill.odb ECO_START_SPEF=$(R1300_TOP_RESULTS)/6_final.spef \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2 ECO_VT_SUFFIXES="_R _L _SL" ECO_VT_PASSES=4 ECO_SLVT_LIMIT=25 \
  ECO_REROUTE_HALO=1 ECO_ENDPOINTS= \
  ECO_HOLD_PAD_TARGET=6 ECO_HOLD_PAD_SETUP=25 ECO_HOLD_PAD_CELL=BUFx2_ASAP7_75t_SL \
  ECO_HOLD_ENDS=$(CURDIR)/flow/eco/r1300_hold_ends.txt

# $(call r1300_eco,TARGETS,SETTINGS): the stock flow on the round's variant
define r1300_eco
CORE_PERIOD_PS=$(R1300_PERIOD_PS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rob_top/config.mk \
  WORK_HOME=$(R1300_TOP_WORK) FLOW_VARIANT=$(R1300_ECO_VARIANT) NUM_CORES=$(R1300_CORES_rob_top) \
  OPENROAD_EXE=$(OPENROAD_EXE) $(R1300_TOP_SETTINGS) $(2) $(1)
endef

$(R1300_TOP)/stamps/eco: FORCE $(R1300_TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	@{ $(LAYOUT_VERSION); echo '$(R1300_PERIOD_PS) $(R1300_TOP_ECO)'; \
	  sha256sum $(R1300_TOP_RESULTS)/6_1_fill.odb $(R1300_TOP_RESULTS)/6_final.spef flow/eco/round.tcl flow/common/hold_ends.tcl \
	    flow/eco/r1300_hold_ends.txt $(ECO_TOOL_FILES) scripts/eco_count.tcl $(R1300_BANK_VIEWS); } > $@.new$$$$; \
	  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

eco-top-1300 final-top-1300: $(R1300_TOP)/final.gds
$(R1300_TOP)/final.gds: $(R1300_TOP)/stamps/eco
	rm -rf $(R1300_ECO_RESULTS)
	$(call r1300_eco,run RUN_SCRIPT=$(CURDIR)/flow/eco/round.tcl RUN_LOG_NAME_STEM=eco_round,$(R1300_TOP_ECO))
	$(call r1300_eco,do-finish do-gds,)
	LAYOUT_ODB=$(R1300_TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(CURDIR)/$(R1300_TOP)/routed.def \
	  $(OPENROAD_EXE) -exit flow/common/write_def.tcl > $(R1300_TOP)/routed_def.log 2>&1
	cp $(R1300_ECO_RESULTS)/6_final.def $(R1300_TOP)/final.def
	cp $(R1300_ECO_RESULTS)/6_final.v $(R1300_TOP)/rob_top.v
	cp $(R1300_ECO_RESULTS)/6_final.spef $(R1300_TOP)/rob_top.spef
	cp $(R1300_ECO_REPORTS)/eco_round.txt $(R1300_TOP)/eco_round.txt
	tclsh scripts/eco_count.tcl $(R1300_TOP)/routed.def $(R1300_TOP)/final.def \
	  $(ECO_CHANGE_LIMIT) "$(ECO_UNCOUNTED)" $(R1300_TOP)/count.txt "rob_top at 1.30 GHz, ECO round"
	$(call r1300_eco,run RUN_SCRIPT=$(CURDIR)/flow/common/group_paths.tcl RUN_LOG_NAME_STEM=groups_6_final,\
	  GROUP_STAGE=6_final GROUP_REPORT=$(R1300_ECO_REPORTS)/groups_6_final.txt GROUP_SPEF=$(R1300_ECO_RESULTS)/6_final.spef)
	cp $(R1300_ECO_REPORTS)/groups_6_final.txt $(R1300_TOP)/groups_6_final.txt
	cp $(R1300_ECO_RESULTS)/6_final.gds $@

# The top's views read the 1.30 GHz bank's view of the same corner
# $(call r1300_top_view,CORNER,FLOW_CORNER,SETTINGS)
define r1300_top_view
$(call r1300_eco,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(1),\
  CORNER=$(2) VIEW_CORNER=$(1) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(R1300_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(R1300_ECO_RESULTS)/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(R1300_TOP)/rob_top_$(1).lib ADDITIONAL_LIBS=$(CURDIR)/$(R1300_BANK)/rob_bank_$(1).lib $(3))
endef

views-top-1300: $(R1300_TOP)/rob_top_SS.lib
$(R1300_TOP)/views.stamp: FORCE $(R1300_TOP)/final.gds
	$(call layout_stamp,$(R1300_ECO_RESULTS)/6_final.odb $(R1300_ECO_RESULTS)/6_final.spef $(VIEW_SCRIPTS) \
	  $(R1300_BANK_VIEWS))
$(R1300_TOP)/rob_top_SS.lib: $(R1300_TOP)/views.stamp
	$(call r1300_top_view,FF,BC,)
	$(call r1300_top_view,TT,TC,)
	$(call r1300_top_view,SS,WC,VIEW_LEF=$(CURDIR)/$(R1300_TOP)/rob_top.lef)

# The early sign-off on the placed top
early-top-1300: $(R1300_TOP_RESULTS)/3_place.odb
	signoff run signoff/rob_top_1300.toml --early $(R1300_TOP)/placed.def --out build/checks/signoff/rob_top_1300_early


## pictures

.PHONY: pictures-1300
# $(call r1300_picture,NAME): a DEF of the 1.30 GHz top without its grid
define r1300_picture
QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_CELL_LEFS) $(CURDIR)/$(R1300_BANK)/rob_bank.lef" \
  PICTURE_DEF=$(R1300_TOP)/$(1).def PICTURE_PNG=$(R1300_TOP)/$(1).png PICTURE_PIXELS=1600 PICTURE_GRID=0 \
  openroad -exit flow/common/picture.tcl > $(R1300_TOP)/$(1)_picture.log 2>&1
endef

pictures-1300: $(R1300_TOP)/final.gds
	$(call r1300_picture,placed)
	$(call r1300_picture,final)


## the routed top's check

.PHONY: check-layout-1300 check-1300
check-layout-1300: $(R1300_TOP_RESULTS)/5_route.odb
	tclsh scripts/check_layout.tcl rob_top $(R1300_TOP_REPORTS)/5_route.txt signoff/pending \
	  $(R1300_TOP_LOGS)/4_1_cts.log


## lock and design checks of the configurations

check-1300:
	@mkdir -p build/runs; status=0; \
	for name in rob_bank_1300 rob_top_1300; do \
	  signoff run signoff/$$name.toml --only lock,design --out build/checks/signoff/$$name \
	    > build/runs/check_$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(tail -1 build/runs/check_$$name.log)"; \
	done; \
	exit $$status


## hand-off sets of release 1.3

# The bin's bank and top, in build/handoff/release-1.3/1300, assembled as
# flow/handoff.mk assembles the others

.PHONY: handoff-1300 handoff-bank-1300 handoff-top-1300

handoff-1300: handoff-bank-1300 handoff-top-1300

R1300_HANDOFF := release-1.3/1300

# $(call handoff_r1300,SET,LEVEL): the bank's ECO round record and count,
# or the top's stage reports, with the scripts of release 1.3, and the
# release's status (flow/r1300/handoff_status.txt: not released)
define handoff_r1300
mkdir -p $(1)/r1300
$(if $(filter rob_bank,$(2)),cp $(R1300_BANK)/eco_round.txt $(1)/r1300/eco_round_report.txt && \
  cp $(R1300_BANK)/count.txt $(1)/r1300/eco_round_count.txt,\
  cp $(R1300_TOP_REPORTS)/groups_3_place.txt $(R1300_TOP_REPORTS)/groups_5_route.txt $(R1300_TOP_REPORTS)/5_route.txt $(1)/r1300/)
cp --parents flow/r1300.mk flow/r1300/*.tcl flow/eco/round.tcl flow/common/hold_ends.tcl $(1)/r1300/
cp flow/r1300/handoff_status.txt $(1)/STATUS.txt
endef

handoff-bank-1300: $(call handoff_parts,$(R1300_BANK),rob_bank)
	$(call handoff_set,rob_bank,$(R1300_HANDOFF),$(call handoff_files,$(R1300_BANK),rob_bank),$(R1300_BANK)/final.gds,\
	  $(R1300_BANK)/final.def,$(R1300_BANK)/rob_bank.v,$(R1300_BANK)/rob_bank.spef)
	$(call handoff_r1300,build/handoff/$(R1300_HANDOFF)/rob_bank,rob_bank)
	$(call handoff_close,rob_bank,$(R1300_HANDOFF),rob_bank_1300,the gated bank after its timing ECO round at 769.2 ps ($(R1300_BANK)),$(R1300_BANK)/final.gds $(R1300_BANK)/final.def)

handoff-top-1300: $(call handoff_parts,$(R1300_TOP),rob_top)
	$(call handoff_set,rob_top,$(R1300_HANDOFF),$(call handoff_files,$(R1300_TOP),rob_top),$(R1300_TOP)/final.gds,\
	  $(R1300_TOP)/final.def,$(R1300_TOP)/rob_top.v,$(R1300_TOP)/rob_top.spef)
	$(call handoff_r1300,build/handoff/$(R1300_HANDOFF)/rob_top,rob_top)
	$(call handoff_close,rob_top,$(R1300_HANDOFF),rob_top_1300,the top laid out again at 769.2 ps ($(R1300_TOP)),$(R1300_TOP)/final.gds $(R1300_TOP)/final.def)

$(R1300_BANK)/rob_bank_func.sdc $(R1300_BANK)/rob_bank_shift.sdc: $(R1300_BANK)/rob_bank_%.sdc: \
    $(R1300_BANK)/rob_bank_SS.lib constraints/rob_bank.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_bank,$*,$(R1300_BANK)/final.def,$(R1300_BANK)/rob_bank.spef,$(R1300_PERIOD_PS),$(REGFILE_LEF),)

$(R1300_TOP)/rob_top_func.sdc $(R1300_TOP)/rob_top_shift.sdc: $(R1300_TOP)/rob_top_%.sdc: \
    $(R1300_TOP)/rob_top_SS.lib constraints/rob_top.sdc scripts/effective_sdc.tcl
	$(call handoff_sdc,rob_top,$*,$(R1300_TOP)/final.def,$(R1300_TOP)/rob_top.spef,$(R1300_PERIOD_PS),\
	  $(R1300_BANK)/rob_bank.lef,$(R1300_BANK)/rob_bank_)

$(R1300_BANK)/rob_bank_scan.txt: $(R1300_BANK)/final.gds scripts/scan_chains.tcl
	$(call handoff_scan,$(R1300_BANK)/final.def,$(REGFILE_LEF),)

$(R1300_TOP)/rob_top_scan.txt: $(R1300_TOP)/final.gds $(R1300_BANK)/rob_bank_scan.txt scripts/scan_chains.tcl
	$(call handoff_scan,$(R1300_TOP)/final.def,$(R1300_BANK)/rob_bank.lef,rob_bank=$(R1300_BANK)/rob_bank_scan.txt)
