# Timing ECO rounds for the 1.25 GHz revision, on the routed levels
#
# Round N starts from the routed database of round N-1, round 1 from the
# frozen one (FLOW_VARIANT base), and saves its own as FLOW_VARIANT ecoN.
# Rules and the router's command line are in tools/eco.mk.

ECO_ROUND ?= 1
ECO_PERIOD_PS := 800

# The router's extraction read the top's setup 8.4 ps better than sign-off
# on the same layout (-14.9 against -23.3 ps, runs ci and slack-electrical
# of ec0b769), so setup is repaired to 10 ps.
# Hold keeps the 2 ps of the frozen database's own routed repair.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 2

# Threshold swap: cells on paths under the setup margin go one threshold
# lower per pass (master suffixes from slow to fast, R to L to SL), while
# SLVT stays under the specification's share of the level's cells
ECO_VT_SUFFIXES := _R _L _SL
ECO_VT_PASSES := 4
ECO_SLVT_LIMIT := 25

# Where the router stops on a net beside the changes, the nets of every
# cell within this many um of a changed cell are routed again
ECO_REROUTE_HALO := 1

# A round adds or moves at most this share of the level's instances
ECO_CHANGE_LIMIT := 3

# Fill, taps and end caps carry no logic and are not counted as instances
ECO_UNCOUNTED := FILLER* DECAP* TAPCELL*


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
