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

# Slow corner (SS, 0.63 V, 100 C) for placement and its timing
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The banks come as the placed bank's abstract and slow-corner timing view
BANK_VIEWS := $(PROJECT_ROOT)/build/rob_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/rob_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/rob_bank_SS.lib
export GDS_ALLOW_EMPTY = rob_bank


## floorplan

# Outline (derivation in the floorplan document): the 62.100 x 92.880 um
# bank die in four columns and two rows, channels of at most 12 um, an 8 um
# ring strip on the west, a 20 um resolution strip on the east, a 10 um
# load-store band on the south and a 38 um band on the north for dispatch,
# tags and the merge, sized from global-route congestion. Bank origins snap
# to the M5 track in x (0.048 um) and the M6 track in y (0.064 um), which
# gives 11.964 um channels across and 11.952 um between the rows:
#   width  8.016 + 4 x 62.100 + 3 x 11.964 + 20.028 = 312.336 um
#   height 10.048 + 2 x 92.880 + 11.952 + 37.940    = 245.700 um
# The core keeps 4 sites and one row off each die edge and is whole sites
# and rows: 5,776 sites by 908 rows.
export DIE_AREA  = 0 0 312.336 245.700
export CORE_AREA = 0.216 0.270 312.120 245.430
export TOP_WEST_STRIP = 8.0
export TOP_SOUTH_BAND = 10.0
export TOP_CHANNEL    = 12.0

# Scan flops go in right after the outline; reset synchronizers and the
# ring's crossing synchronizers keep their plain flops
export POST_FLOORPLAN_TCL  = $(LAYOUT_COMMON)/scan_swap.tcl
export SCAN_EXCLUDE_INSTS  = u_core_reset.* u_ring_reset.* u_ring.u_*_reset_*.* u_ring.u_sync_*

export MACRO_PLACEMENT_TCL = $(TOP_LAYOUT)/macro_place.tcl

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

# Setup repair after the stock slew and load repair
export POST_RESIZE_TCL = $(LAYOUT_COMMON)/place_repair.tcl


## routing

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
