# Layout of the bank and the top, from the synthesized netlists to GDS
#
# The stock flow runs from the synthesized netlists in build/LEVEL/synth.v,
# in build/LEVEL/flow. OPENROAD_EXE names the router (tools' include). Each
# stage saves its database. A stage's stamp in build/LEVEL/stamps holds the
# router's version and the hash of every input (the database before it, its
# settings and scripts), and is rewritten only when that text changes: a
# stage runs again on new content, never on a newer date alone.

include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CORES ?= 4
LAYOUT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_CELL_LEFS := $(LAYOUT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_LEFS := $(LAYOUT_CELL_LEFS) $(LAYOUT_LEF)/fakeregfile_64x64.lef
TOP_LEFS := $(LAYOUT_CELL_LEFS) build/rob_bank/rob_bank.lef

# $(call layout_stamp,FILES): the stamp of the stage that reads FILES
define layout_stamp
@mkdir -p $(@D)
@{ $(LAYOUT_VERSION); sha256sum $(1); } > $@.new$$$$; \
  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
endef

layout_work = $(CURDIR)/build/$(1)/flow
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_reports = $(call layout_work,$(1))/reports/asap7/$(1)/base
layout_logs = $(call layout_work,$(1))/logs/asap7/$(1)/base

# $(call layout_flow,LEVEL,TARGETS): the netlist and SDC go in as the flow's
# own synthesis results, and -o keeps make from synthesizing again. With -o
# the stages no longer follow their inputs' dates, so each target named here
# runs.
define layout_flow
mkdir -p $(call layout_results,$(1))
cp build/$(1)/synth.v $(call layout_results,$(1))/1_2_yosys.v
cp constraints/$(1).sdc $(call layout_results,$(1))/1_2_yosys.sdc
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc $(2)
endef

# $(call layout_def,LEVEL,STAGE,NAME): DEF copy of a saved stage
define layout_def
LAYOUT_ODB=$(call layout_results,$(1))/$(2).odb LAYOUT_DEF=$(CURDIR)/build/$(1)/$(3).def \
  $(OPENROAD_EXE) -exit flow/common/write_def.tcl > build/$(1)/flow/$(3)_def.log 2>&1
endef

# $(call layout_congestion,LEVEL): global route of the placed level
define layout_congestion
$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion \
  CONGESTION_DATABASE=$(call layout_results,$(1))/3_place.odb \
  CONGESTION_REPORT=$(call layout_reports,$(1))/congestion.rpt)
endef

# $(call layout_timing,LEVEL): setup at the slow corner, worst path of each unit
define layout_timing
$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
  TIMING_DATABASE=$(call layout_results,$(1))/3_place.odb TIMING_SDC=$(call layout_results,$(1))/3_place.sdc \
  TIMING_PATHS=3)
endef

# $(call layout_report,LEVEL,STAGE): timing, clock tree, wiring and router
# violations of a saved stage at both corners, into reports/.../STAGE.txt
define layout_report
$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=report_$(2) \
  REPORT_STAGE=$(2) REPORT_FILE=$(call layout_reports,$(1))/$(2).txt)
endef

# $(call layout_route,LEVEL): detailed route and fill, then timing repair on
# the routed database (flow/common/route_eco.tcl), which saves 5_route
define layout_route
$(call layout_flow,$(1),do-5_2_route do-5_3_fillcell)
$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco)
endef

# $(call layout_view,LEVEL,CORNER,FLOW_CORNER,SETTINGS): abstract and timing
# view of the routed level and its parasitics, one corner a session, from
# the level's SDC without its driving cells
define layout_view
$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_$(2) CORNER=$(3) VIEW_CORNER=$(2) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(call layout_results,$(1))/6_final.odb \
  VIEW_SPEF=$(call layout_results,$(1))/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/build/$(1)/$(1)_$(2).lib $(4))
endef

BANK_RESULTS := $(call layout_results,rob_bank)
TOP_RESULTS := $(call layout_results,rob_top)

.PHONY: place-bank place-top cts-bank cts-top grt-bank grt-top route-bank route-top \
        final-bank final-top views-bank views-top pictures check-floorplan \
        check-layout check-layout-case

LAYOUT_GOALS += pictures
CI_GOALS += place-bank place-top check-floorplan route-bank route-top check-layout check-layout-case

# The early sign-off runs on the placed levels
EARLY_bank := build/rob_bank/placed.def
EARLY_top := build/rob_top/placed.def
build/rob_bank/placed.def: place-bank
build/rob_top/placed.def: place-top


## bank

BANK_SETTINGS := flow/rob_bank/config.mk tools/layout.mk constraints/rob_bank.sdc

PLACE_SCRIPTS := $(wildcard flow/common/scan_*.tcl) flow/common/tapcell.tcl flow/common/place_repair.tcl \
  $(PORT_BUFFER_SETTINGS_TCL)
CTS_SCRIPTS := flow/common/cts_detach.tcl flow/common/cts_repair.tcl
ROUTE_SCRIPTS := flow/common/route_eco.tcl $(ROUTED_REPAIR_TCL)
VIEW_SCRIPTS := flow/common/views.tcl

build/rob_bank/stamps/place: FORCE build/rob_bank/synth.v
	$(call layout_stamp,build/rob_bank/synth.v $(BANK_SETTINGS) $(wildcard flow/rob_bank/*.tcl) $(PLACE_SCRIPTS))
build/rob_bank/stamps/cts: FORCE $(BANK_RESULTS)/3_place.odb
	$(call layout_stamp,$(BANK_RESULTS)/3_place.odb $(CTS_SCRIPTS))
build/rob_bank/stamps/grt: FORCE $(BANK_RESULTS)/4_cts.odb
	$(call layout_stamp,$(BANK_RESULTS)/4_cts.odb)
build/rob_bank/stamps/route: FORCE $(BANK_RESULTS)/5_1_grt.odb
	$(call layout_stamp,$(BANK_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS))
build/rob_bank/stamps/final: FORCE $(BANK_RESULTS)/5_route.odb
	$(call layout_stamp,$(BANK_RESULTS)/5_route.odb)
build/rob_bank/stamps/views: FORCE build/rob_bank/final.gds
	$(call layout_stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef $(VIEW_SCRIPTS))

place-bank: $(BANK_RESULTS)/3_place.odb
$(BANK_RESULTS)/3_place.odb: build/rob_bank/stamps/place
	$(call layout_flow,rob_bank,do-1_synth do-floorplan do-place)
	$(call layout_def,rob_bank,2_floorplan,floorplan)
	$(call layout_def,rob_bank,3_place,placed)
	$(call layout_congestion,rob_bank)
	$(call layout_timing,rob_bank)

cts-bank: $(BANK_RESULTS)/4_cts.odb
$(BANK_RESULTS)/4_cts.odb: build/rob_bank/stamps/cts
	$(call layout_flow,rob_bank,do-cts)
	$(call layout_report,rob_bank,4_cts)

grt-bank: $(BANK_RESULTS)/5_1_grt.odb
$(BANK_RESULTS)/5_1_grt.odb: build/rob_bank/stamps/grt
	$(call layout_flow,rob_bank,do-5_1_grt)
	$(call layout_report,rob_bank,5_1_grt)

route-bank: $(BANK_RESULTS)/5_route.odb
$(BANK_RESULTS)/5_route.odb: build/rob_bank/stamps/route
	$(call layout_route,rob_bank)
	$(call layout_report,rob_bank,5_route)

# Fill, the final database, DEF and netlist with its parasitics, and the GDS.
# The register files have no layout of their own, so the merge leaves them empty.
final-bank: build/rob_bank/final.gds
build/rob_bank/final.gds: build/rob_bank/stamps/final
	$(call layout_flow,rob_bank,do-finish do-gds)
	cp $(BANK_RESULTS)/6_final.def build/rob_bank/final.def
	cp $(BANK_RESULTS)/6_final.gds $@

# Abstract and one timing view a corner, each in a session of its own
views-bank: build/rob_bank/rob_bank_SS.lib
build/rob_bank/rob_bank_SS.lib: build/rob_bank/stamps/views
	$(call layout_view,rob_bank,FF,BC,)
	$(call layout_view,rob_bank,TT,TC,)
	$(call layout_view,rob_bank,SS,WC,VIEW_LEF=$(CURDIR)/build/rob_bank/rob_bank.lef)


## top

TOP_SETTINGS := flow/rob_top/config.mk tools/layout.mk constraints/rob_top.sdc

BANK_VIEW_FILES := $(foreach c,SS TT FF,build/rob_bank/rob_bank_$(c).lib) build/rob_bank/rob_bank.lef

build/rob_top/stamps/place: FORCE build/rob_top/synth.v build/rob_bank/rob_bank_SS.lib
	$(call layout_stamp,build/rob_top/synth.v $(TOP_SETTINGS) $(wildcard flow/rob_top/*.tcl) $(PLACE_SCRIPTS) \
	  $(BANK_VIEW_FILES))
build/rob_top/stamps/cts: FORCE $(TOP_RESULTS)/3_place.odb
	$(call layout_stamp,$(TOP_RESULTS)/3_place.odb $(CTS_SCRIPTS))
build/rob_top/stamps/grt: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call layout_stamp,$(TOP_RESULTS)/4_cts.odb)
# The routed repair's margins and named hold ends are the top's settings
build/rob_top/stamps/route: FORCE $(TOP_RESULTS)/5_1_grt.odb
	$(call layout_stamp,$(TOP_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) flow/common/hold_ends.tcl \
	  flow/rob_top/hold_ends.txt $(TOP_SETTINGS))
build/rob_top/stamps/final: FORCE $(TOP_RESULTS)/5_route.odb build/rob_bank/final.gds
	$(call layout_stamp,$(TOP_RESULTS)/5_route.odb build/rob_bank/final.gds)
build/rob_top/stamps/views: FORCE build/rob_top/final.gds
	$(call layout_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(VIEW_SCRIPTS) $(BANK_VIEW_FILES))

# The top reads the bank's abstract and timing views of the routed bank
place-top: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: build/rob_top/stamps/place
	$(call layout_flow,rob_top,do-1_synth do-floorplan do-place)
	$(call layout_def,rob_top,2_floorplan,floorplan)
	$(call layout_def,rob_top,3_place,placed)
	$(call layout_congestion,rob_top)
	$(call layout_timing,rob_top)

cts-top: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: build/rob_top/stamps/cts
	$(call layout_flow,rob_top,do-cts)
	$(call layout_report,rob_top,4_cts)

grt-top: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: build/rob_top/stamps/grt
	$(call layout_flow,rob_top,do-5_1_grt)
	$(call layout_report,rob_top,5_1_grt)

route-top: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: build/rob_top/stamps/route
	$(call layout_route,rob_top)
	$(call layout_report,rob_top,5_route)

final-top: build/rob_top/final.gds
build/rob_top/final.gds: build/rob_top/stamps/final
	$(call layout_flow,rob_top,do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.def build/rob_top/final.def
	cp $(TOP_RESULTS)/6_final.gds $@

# The top's views read the bank's view of the same corner
views-top: build/rob_top/rob_top_SS.lib
build/rob_top/rob_top_SS.lib: build/rob_top/stamps/views
	$(call layout_view,rob_top,FF,BC,ADDITIONAL_LIBS=$(CURDIR)/build/rob_bank/rob_bank_FF.lib)
	$(call layout_view,rob_top,TT,TC,ADDITIONAL_LIBS=$(CURDIR)/build/rob_bank/rob_bank_TT.lib)
	$(call layout_view,rob_top,SS,WC,ADDITIONAL_LIBS=$(CURDIR)/build/rob_bank/rob_bank_SS.lib \
	  VIEW_LEF=$(CURDIR)/build/rob_top/rob_top.lef)


## pictures and checks

# $(call layout_picture,LEVEL,NAME,LEFS,GRID): the floorplan with its power
# grid, the placement without
define layout_picture
QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(3)" PICTURE_DEF=build/$(1)/$(2).def \
  PICTURE_PNG=build/$(1)/$(2).png PICTURE_PIXELS=1600 PICTURE_GRID=$(4) \
  openroad -exit flow/common/picture.tcl > build/$(1)/flow/$(2)_picture.log 2>&1
endef

pictures: build/rob_bank/final.gds build/rob_top/final.gds
	$(call layout_picture,rob_bank,floorplan,$(BANK_LEFS),1)
	$(call layout_picture,rob_bank,placed,$(BANK_LEFS),0)
	$(call layout_picture,rob_top,floorplan,$(TOP_LEFS),1)
	$(call layout_picture,rob_top,placed,$(TOP_LEFS),0)
	$(call layout_picture,rob_bank,final,$(BANK_LEFS),0)
	$(call layout_picture,rob_top,final,$(TOP_LEFS),0)
	python3 scripts/congestion_map.py build/rob_top/final.def \
	  $(call layout_reports,rob_top)/congestion.rpt build/rob_top/congestion.png

# $(call layout_check,LEVEL,STAGE,NAME,LEFS)
define layout_check
CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=build/$(1)/$(3).def CHECK_SETTINGS=flow/$(1)/config.mk \
  CHECK_LEFS="$(4)" openroad -exit scripts/check_floorplan.tcl
endef

check-floorplan:
	$(call layout_check,rob_bank,floorplan,floorplan,$(BANK_LEFS))
	$(call layout_check,rob_bank,placed,placed,$(BANK_LEFS))
	$(call layout_check,rob_top,floorplan,floorplan,$(TOP_LEFS))
	$(call layout_check,rob_top,placed,placed,$(TOP_LEFS))

# Each routed level against its stage report and the logs that read its
# constraints: a fault fails CI unless signoff/pending lists it
check-layout: route-bank route-top
	tclsh scripts/check_layout.tcl rob_bank $(call layout_reports,rob_bank)/5_route.txt signoff/pending \
	  $(call layout_logs,rob_bank)/4_1_cts.log
	tclsh scripts/check_layout.tcl rob_top $(call layout_reports,rob_top)/5_route.txt signoff/pending \
	  $(call layout_logs,rob_top)/4_1_cts.log

# The same check on a report with every fault, which it must fail
check-layout-case:
	@if tclsh scripts/check_layout.tcl case_level tests/cases/check_layout_report.txt \
	    tests/cases/check_layout_pending.txt tests/cases/check_layout.log; then \
	  echo "check-layout passed a bad input"; exit 1; fi
