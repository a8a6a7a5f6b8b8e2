# Bank layout settings that break the floorplan targets, for the floorplan check

export MACRO_ROWS_HALO_X     = 4.32
export MACRO_ROWS_HALO_Y     = 1.08
export PIN_LAYER_NORTH_SOUTH = M6
export MAX_ROUTING_LAYER     = M7
