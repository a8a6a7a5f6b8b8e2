# Layout: floorplan, power grid, scan and placement of the bank and the top
#
# The stock flow runs from the synthesized netlists in build/LEVEL/synth.v,
# in build/LEVEL/flow. OPENROAD_EXE names the router (tools' include).

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CORES ?= 4
LAYOUT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_CELL_LEFS := $(LAYOUT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_LEFS := $(LAYOUT_CELL_LEFS) $(LAYOUT_LEF)/fakeregfile_64x64.lef
TOP_LEFS := $(LAYOUT_CELL_LEFS) build/rob_bank/rob_bank.lef

layout_work = $(CURDIR)/build/$(1)/flow
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_reports = $(call layout_work,$(1))/reports/asap7/$(1)/base

# $(call layout_flow,LEVEL,TARGETS): the netlist and SDC go in as the flow's
# own synthesis results, and -o keeps make from synthesizing again. With -o
# the stages no longer follow their inputs' dates, so every stage is rerun.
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

# $(call layout_bank_view,CORNER,FLOW_CORNER,LEF): one corner a session, from
# the bank's SDC without its driving cells
define layout_bank_view
$(call layout_flow,rob_bank,run RUN_SCRIPT=$(CURDIR)/flow/rob_bank/views.tcl \
  RUN_LOG_NAME_STEM=views_$(1) CORNER=$(2) VIEW_CORNER=$(1) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(call layout_results,rob_bank)/3_place.odb \
  VIEW_LIBERTY=$(CURDIR)/build/rob_bank/rob_bank_$(1).lib $(3))
endef

.PHONY: place-bank place-top pictures check-floorplan

LAYOUT_GOALS += place-bank place-top pictures
CI_GOALS += place-bank place-top check-floorplan

# The early sign-off runs on the placed levels
EARLY_bank := build/rob_bank/placed.def
EARLY_top := build/rob_top/placed.def
build/rob_bank/placed.def: place-bank
build/rob_top/placed.def: place-top

place-bank: build/rob_bank/synth.v
	$(call layout_flow,rob_bank,do-1_synth do-floorplan do-place)
	$(call layout_def,rob_bank,2_floorplan,floorplan)
	$(call layout_def,rob_bank,3_place,placed)
	$(call layout_congestion,rob_bank)
	$(call layout_timing,rob_bank)
	$(call layout_bank_view,SS,WC,VIEW_LEF=$(CURDIR)/build/rob_bank/rob_bank.lef)
	$(call layout_bank_view,TT,TC,)
	$(call layout_bank_view,FF,BC,)

# The top reads the bank's abstract and timing view
place-top: build/rob_top/synth.v place-bank
	$(call layout_flow,rob_top,do-1_synth do-floorplan do-place)
	$(call layout_def,rob_top,2_floorplan,floorplan)
	$(call layout_def,rob_top,3_place,placed)
	$(call layout_congestion,rob_top)
	$(call layout_timing,rob_top)

# $(call layout_picture,LEVEL,NAME,LEFS,GRID): the floorplan with its power
# grid, the placement without
define layout_picture
QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(3)" PICTURE_DEF=build/$(1)/$(2).def \
  PICTURE_PNG=build/$(1)/$(2).png PICTURE_PIXELS=1600 PICTURE_GRID=$(4) \
  openroad -exit flow/common/picture.tcl > build/$(1)/flow/$(2)_picture.log 2>&1
endef

pictures:
	$(call layout_picture,rob_bank,floorplan,$(BANK_LEFS),1)
	$(call layout_picture,rob_bank,placed,$(BANK_LEFS),0)
	$(call layout_picture,rob_top,floorplan,$(TOP_LEFS),1)
	$(call layout_picture,rob_top,placed,$(TOP_LEFS),0)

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
