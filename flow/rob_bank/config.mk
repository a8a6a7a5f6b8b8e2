# rob_bank layout settings

export DESIGN_NAME     = rob_bank
export DESIGN_NICKNAME = rob_bank
export PLATFORM        = asap7

BANK_LAYOUT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_COMMON := $(abspath $(BANK_LAYOUT)/../common)
PROJECT_ROOT ?= $(abspath $(BANK_LAYOUT)/../..)


## netlist and constraints

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rob_bank/synth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/rob_bank.sdc

# Slow corner (SS, 0.63 V, 100 C) for one-corner sessions; from placement
# on, each session also loads the fast corner (FF, 0.77 V, 25 C), so that
# hold is repaired there while setup is repaired at SS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYOUT_SDC     = $(SDC_FILE)

# The netlist mixes three thresholds; taps, ties and fill come from the first
export ASAP7_USE_VT = RVT LVT SLVT

# Repair may size scan flops and change their threshold, so that each
# chain's last flop meets its scan_out budget. The platform bars every scan
# flop, and its own list would replace this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL*

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*


## floorplan

# Outline, from the trial netlist of 17,075 cells (derivation in the
# floorplan document):
#   standard cells             2,404.2 um2
#   scan swap, 4,144 flops       302.1 um2  (SDFHx1 0.3645 for DFFHQNx1 0.2916)
#   two SRAMs                    468.2 um2  (8.36 x 28 um each)
#   taps and end caps             28.4 um2  (975 cells of 0.0292 um2)
#   total                      3,202.9 um2
# At 56% that asks for a core of 5,719 um2, 61.75 x 92.62 um at 1.5:1.
# On the 0.054 um site and 0.27 um row: 1,142 sites by 342 rows,
# 61.668 x 92.340 um, 5,694.4 um2, 56.2% (the outline was set at 16,910
# cells and 56.1%, and holds within the floorplan check's half point).
# The die adds 4 sites and one row on each side, which keeps the cell rails
# off the die edge, so the M6 straps are the bank's only supply pins.
export DIE_AREA  = 0 0 62.100 92.880
export CORE_AREA = 0.216 0.270 61.884 92.610

# Pins face north on M5, the vertical layer, for the top's north band
export PIN_LAYER_NORTH_SOUTH = M5
export IO_CONSTRAINTS        = $(BANK_LAYOUT)/pins.tcl

# Scan flops go in right after the outline, before anything is placed
export POST_FLOORPLAN_TCL = $(LAYOUT_COMMON)/scan_swap.tcl

# SRAMs and their keep-out: rows stop 2.16 um (40 sites) from the pin face
# and the other side, and 1.08 um (4 rows) below
export MACRO_PLACEMENT_TCL = $(BANK_LAYOUT)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(LAYOUT_COMMON)/tapcell.tcl
export PDN_TCL     = $(BANK_LAYOUT)/pdn.tcl


## placement

export PLACE_DENSITY = 0.64

# Chains are stitched by place after the first global placement, then the
# scan enable tree is built over them
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_COMMON)/scan_insert.tcl
export SCAN_CHAIN_LIMIT      = 1500
export SCAN_EN_BUFFER        = BUFx4f_ASAP7_75t_R
export SCAN_EN_FANOUT        = 24
export SCAN_PORT_BUFFER      = BUFx4f_ASAP7_75t_SL
export SCAN_EN_KEEP_LEAVES   = 1

# Setup repair after the stock slew and load repair
export POST_RESIZE_TCL = $(LAYOUT_COMMON)/place_repair.tcl


## clock tree

# A tree of BUFx12f in LVT, estimated on M5 as it is routed, with 60 ps of
# clock slew at SS. The SRAMs' clock pins are taken off for the tree builder,
# and each SRAM then gets a copy of the nearest leaf buffer of the register
# tree.
export CLOCK_MAX_SLEW    = 60
export CLOCK_WIRE_LAYER  = M5
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_MACROS = fakeregfile_64x64
export CTS_ARGS          = -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_BUF_LIST) \
                           -sink_clustering_enable -repair_clock_nets $(LAYOUT_TREE_OPTIONS)
export PRE_CTS_TCL       = $(LAYOUT_COMMON)/cts_detach.tcl

# Timing is repaired in the hook, once the constraints are read again with
# the tree's mean arrival as the port reference. The 10 ps of hold margin
# covers the 4 to 6 ps by which hold inside a block reads worse in flat
# timing than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_COMMON)/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10


## routing

# The bank owns M1 to M6; M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair at global route adds buffers, whose supply pins are joined here
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_COMMON)/supply_connect.tcl

# On the routed database only misses are repaired: padding every end to the
# 10 ps of the earlier stages there cost hundreds of buffers for nothing
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN  = 2

# Filler cells only: decap cells placed after routing can break spacing to
# the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
