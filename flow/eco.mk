# Timing ECO rounds for the 1.25 GHz revision, on the routed top
#
# Round N starts from the routed database of round N-1, round 1 from the
# frozen one (FLOW_VARIANT base), and saves its own as FLOW_VARIANT ecoN.
# Rules and the router's command line are in tools/eco.mk.
#
# The bank meets 800 ps as frozen, and three rounds on it changed nothing
# (runs/eco-1250.rst), so the revision ships the frozen bank with views
# and constraints written at 800 ps (BANK_1250 below). A later change to
# the bank would be a round of its own again.

ECO_ROUND ?= 1
ECO_PERIOD_PS := 800

# The top's rounds that make the 1.25 GHz revision (runs/release-1.4.rst);
# its sign-off runs and hand-off sets take the last
ECO_ROUNDS := 1 2
ECO_LAST_ROUND := $(lastword $(ECO_ROUNDS))

# The router's extraction read the top's setup 8.4 ps better than sign-off
# on the same layout (-14.9 against -23.3 ps, runs ci and slack-electrical
# of ec0b769), so setup is repaired to 10 ps.
# Hold keeps the 2 ps of the routed top's own repair.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 2

# Threshold swap: cells on paths under the setup margin go one threshold
# lower per pass (master suffixes from slow to fast, R to L to SL), while
# SLVT stays under the specification's share of the level's cells
ECO_VT_SUFFIXES := _R _L _SL
ECO_VT_PASSES := 4
ECO_SLVT_LIMIT := 25

# Endpoints that a round takes to the fastest threshold along their worst
# path, by level and round (ECO_ENDPOINTS_LEVEL_ROUND), from flat timing
# across both levels, which counts port budgets from the register nearest
# the mean of all registers, the banks' included. On round 2 of this
# layout it finds no setup endpoint under the margin, so no round takes a
# list. flow/eco/round3_endpoints.txt is the list of round 3 on the top of
# releases 1.1 and 1.2, which runs at their commits.

# Where the router stops on a net beside the changes, the nets of every
# cell within this many um of a changed cell are routed again
ECO_REROUTE_HALO := 1

# A round adds or moves at most this share of the level's instances
ECO_CHANGE_LIMIT := 3

# Fill, taps and end caps carry no logic and are not counted as instances
ECO_UNCOUNTED := FILLER* DECAP* TAPCELL*


## the bank at 800 ps

# The frozen routed bank's abstract and timing views, written as the
# layout writes them (one corner a session) but with the revision's clock
# in the constraints, and its GDS, which the top's rounds merge
BANK_1250 := build/rob_bank/rev1250
BANK_1250_VIEWS := $(foreach c,SS TT FF,$(BANK_1250)/rob_bank_$(c).lib) $(BANK_1250)/rob_bank.lef

# $(call bank_view_1250,CORNER,FLOW_CORNER,SETTINGS)
define bank_view_1250
$(call layout_flow,rob_bank,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_1250_$(1) CORNER=$(2) VIEW_CORNER=$(1) TIMING_VIEW=1 SIGNOFF_MODE=func \
  VIEW_DATABASE=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
  VIEW_LIBERTY=$(CURDIR)/$(BANK_1250)/rob_bank_$(1).lib $(3))
endef

$(BANK_1250)/stamp: FORCE build/rob_bank/final.gds
	$(call layout_stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef $(VIEW_SCRIPTS) \
	  constraints/rob_bank.sdc flow/eco.mk)

$(BANK_1250)/rob_bank_SS.lib: export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
$(BANK_1250)/rob_bank_SS.lib: $(BANK_1250)/stamp
	$(call bank_view_1250,FF,BC,)
	$(call bank_view_1250,TT,TC,)
	$(call bank_view_1250,SS,WC,VIEW_LEF=$(CURDIR)/$(BANK_1250)/rob_bank.lef)
	cp build/rob_bank/final.gds $(BANK_1250)/final.gds

.PHONY: views-bank-1250
views-bank-1250: $(BANK_1250)/rob_bank_SS.lib


## rounds as stages

# Round N of the top runs again when the hash of its start database (the
# routed database of round N-1, or the frozen one), of the round's scripts
# and settings, or of the bank's 800 ps views changes. make eco builds
# every round and the views of the last.
eco_db = build/$(1)/flow/results/asap7/$(1)/$(if $(filter 1,$(2)),base,eco$(shell expr $(2) - 1))
eco_prev_gds = $(if $(filter 1,$(2)),build/$(1)/final.gds,build/$(1)/eco$(shell expr $(2) - 1)/final.gds)

# $(call eco_stage,LEVEL,ROUND,GOAL,FILES,PREREQUISITES)
define eco_stage
build/$(1)/eco$(2)/stamp: FORCE $(call eco_prev_gds,$(1),$(2)) $(5)
	$$(call layout_stamp,$(call eco_db,$(1),$(2))/6_1_fill.odb $(call eco_db,$(1),$(2))/6_final.spef \
	  flow/eco.mk flow/eco/round.tcl flow/common/hold_ends.tcl scripts/eco_count.tcl $$(ECO_TOOL_FILES) $$(ECO_ENDPOINTS_$(1)_$(2)) $(4))
build/$(1)/eco$(2)/final.gds: build/$(1)/eco$(2)/stamp
	$$(MAKE) $(3) ECO_ROUND=$(2)
endef

$(foreach r,$(ECO_ROUNDS),$(eval $(call eco_stage,rob_top,$(r),eco-top,\
  $(BANK_1250_VIEWS) build/rob_bank/final.gds,$(BANK_1250)/rob_bank_SS.lib)))

.PHONY: eco
eco: $(BANK_1250)/rob_bank_SS.lib build/rob_top/eco$(ECO_LAST_ROUND)/rob_top_SS.lib


## count check on a bad input

# The case round moves one and adds one of 25 counted instances (8%), which
# the count must refuse. The start compared with itself must pass.
.PHONY: eco-count-case
CI_GOALS += eco-count-case

eco-count-case:
	@mkdir -p build/checks/cases
	tclsh scripts/eco_count.tcl tests/cases/eco_count_start.def tests/cases/eco_count_start.def \
	  $(ECO_CHANGE_LIMIT) "$(ECO_UNCOUNTED)" build/checks/cases/eco_count_same.txt "case same"
	@if tclsh scripts/eco_count.tcl tests/cases/eco_count_start.def tests/cases/eco_count_round.def \
	    $(ECO_CHANGE_LIMIT) "$(ECO_UNCOUNTED)" build/checks/cases/eco_count_round.txt "case round"; then \
	  echo "eco count passed a round over its limit"; exit 1; fi
