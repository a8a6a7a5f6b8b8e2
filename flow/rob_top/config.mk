# rob_top layout settings

export DESIGN_NAME     = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM        = asap7

TOP_LAYOUT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_COMMON := $(abspath $(TOP_LAYOUT)/../common)
PROJECT_ROOT ?= $(abspath $(TOP_LAYOUT)/../..)


## netlist and constraints

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rob_top/synth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/rob_top.sdc

# Slow corner (SS, 0.63 V, 100 C) for one-corner sessions; from placement
# on, each session also loads the fast corner (FF, 0.77 V, 25 C), so that
# hold is repaired there while setup is repaired at SS
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export LAYOUT_SDC   = $(SDC_FILE)

# Repair may size scan flops and change their threshold. The platform bars
# every scan flop, and its own list would replace this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL*

# The banks come as the routed bank's abstract, timing view of each corner
# and GDS. The register files inside the bank have no layout of their own.
BANK_VIEWS := $(PROJECT_ROOT)/build/rob_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/rob_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/rob_bank_SS.lib
export ADDITIONAL_GDS  = $(BANK_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/rob_bank_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/rob_bank_FF.lib


## floorplan

# Outline (derivation in the floorplan document): the 62.100 x 92.880 um
# bank die in four columns and two rows, channels of at most 12 um, an 8 um
# ring strip on the west, a 20 um resolution strip on the east, a 10 um
# load-store band on the south and a 60 um band on the north for dispatch,
# tags and the merge, sized from global-route congestion (a 50 um band left
# 5,404 tracks of overflow, 60 um left 209). Bank origins snap
# to the M5 track in x (0.048 um) and the M6 track in y (0.064 um), which
# gives 11.964 um channels across and 11.952 um between the rows:
#   width  8.016 + 4 x 62.100 + 3 x 11.964 + 20.028 = 312.336 um
#   height 10.048 + 2 x 92.880 + 11.952 + 60.080    = 267.840 um
# The core keeps 4 sites and one row off each die edge and is whole sites
# and rows: 5,776 sites by 990 rows.
export DIE_AREA  = 0 0 312.336 267.840
export CORE_AREA = 0.216 0.270 312.120 267.570
export TOP_WEST_STRIP = 8.0
export TOP_SOUTH_BAND = 10.0
export TOP_CHANNEL    = 12.0

# Scan flops go in right after the outline; reset synchronizers and the
# ring's crossing synchronizers keep their plain flops
export POST_FLOORPLAN_TCL  = $(LAYOUT_COMMON)/scan_swap.tcl
export SCAN_EXCLUDE_INSTS  = u_core_reset.* u_ring_reset.* u_ring.u_*_reset_*.* u_ring.u_sync_*

export MACRO_PLACEMENT_TCL = $(TOP_LAYOUT)/macro_place.tcl
# No halo: the platform's 10 um soft blockages round each bank closed the
# band's lowest 10 um, the channels and both strips. macro_place.tcl blocks
# exactly the channels and strips instead.
export MACRO_PLACE_HALO = 0 0

# Pins follow the banks, since each bank's scan ports sit by the bank
export PIN_LAYER_NORTH_SOUTH = M5
export PIN_LAYER_EAST_WEST   = M4
export POST_MACRO_PLACE_TCL  = $(TOP_LAYOUT)/pins.tcl

# Rows stop 8 sites and one row short of each bank, which leaves 11 um rows
# in the channels for repeaters; their end caps are taps
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.27

export TAPCELL_TCL = $(LAYOUT_COMMON)/tapcell.tcl
export PDN_TCL     = $(TOP_LAYOUT)/pdn.tcl


## placement

export PLACE_DENSITY = 0.60

# The top's own chains: the last shifts on ring_clk, the others on clk.
# 7,701 scan flops, of which 56 on ring_clk, need six chains on clk.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_COMMON)/scan_insert.tcl
export SCAN_CHAIN_LIMIT      = 1500
export SCAN_CHAIN_CLOCKS     = clk clk clk clk clk clk ring_clk
export SCAN_EN_BUFFER        = BUFx4f_ASAP7_75t_R
export SCAN_EN_FANOUT        = 24
export SCAN_PORT_BUFFER      = BUFx4f_ASAP7_75t_SL
export SCAN_EN_KEEP_LEAVES   = 0

# Setup repair after the stock slew and load repair. The top is held to
# the plan's 15% of SLVT, so its repairs size and buffer first and lower
# thresholds only on the paths still short, at placement and after the
# tree.
export POST_RESIZE_TCL = $(LAYOUT_COMMON)/place_repair.tcl
export REPAIR_VT_LAST  = 1

# Every port that switches keeps a buffer through the repairs, from the
# timing-driven global placement on: its repair had taken the buffers of
# res_ld_valid[0] and rst_n out, which sign-off's electrical check failed
export KEEP_PORT_BUFFERS    = 1
export PRE_GLOBAL_PLACE_TCL = $(PORT_BUFFER_SETTINGS_TCL)


## clock tree

# A tree of BUFx12f in LVT from the north-edge clock port, estimated on M5.
# The banks' clock pins are sinks whose insertion delay the tree builder
# takes from their timing views (max_clock_tree_path), so the bank
# registers are balanced against the top's own.
export CLOCK_MAX_SLEW   = 60
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L
export CTS_ARGS         = -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_BUF_LIST) \
                          -sink_clustering_enable -repair_clock_nets $(LAYOUT_TREE_OPTIONS)
export PRE_CTS_TCL      = $(LAYOUT_COMMON)/cts_detach.tcl

# Timing is repaired in the hook, once the constraints are read again with
# the tree's mean arrival as the port reference. With no repair at global
# route, extraction read the top's setup within a few ps of the placement
# estimate after the tree, and the routed repair closes the rest, so the
# hook keeps 20 ps in hand: 40 gave 15.4% SLVT and +17.2 ps routed, 20 gave
# 14.5% and +11.8 ps (runs/closure.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_COMMON)/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10


## routing

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# No repair at global route. There it buffered 16,700 nets that run into or
# over the banks for sharper edges, which no limit asks for, and then swapped
# 18,000 cells to a lower threshold: 85,000 cells at 13% SLVT became 98,000
# at 22% for the same routed slack (runs/closure.rst). The routed database
# is repaired on extracted parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LAYOUT_COMMON)/supply_connect.tcl

# Sign-off read the routed top 8.4 ps worse than the flow's extraction
# (-23.3 against -14.9 ps on the layout of ec0b769), so the routed database
# is repaired to 10 ps of setup slack.
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN  = 2

# Flat timing across both levels counts the resolution port's input budgets
# from the register nearest the mean of all registers, about 40 ps before
# the top's own at FF, so it reads their hold up to 5.6 ps worse than the
# top alone. The two ends that it read under 2 ps of hold get a pad on
# their short branch after the routed repair (flow/common/hold_ends.tcl). A
# hold margin of 10 ps in that repair took 2,300 buffers and did not reach
# them, because the ends' setup would have paid (runs/release-1.4.rst).
export ROUTED_HOLD_ENDS      = $(TOP_LAYOUT)/hold_ends.txt
export ROUTED_HOLD_PAD_CELL  = BUFx2_ASAP7_75t_SL
export ROUTED_HOLD_PAD_SETUP = 25

# Filler cells only: decap cells placed after routing can break spacing to
# the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
