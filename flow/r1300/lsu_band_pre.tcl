# Ahead of global placement of the 1.30 GHz top: the released top's port
# buffer settings, then the load-store output registers into the south band
# (lsu_band.tcl)

source $::env(LSU_BAND_PORT_TCL)
source [file join [file dirname [info script]] lsu_band.tcl]
lsu_band_move
