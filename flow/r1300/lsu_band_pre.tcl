# Ahead of global placement of the 1.30 GHz top: the released top's port
# buffer settings, the clock gates in the tree's threshold (gate_size.tcl)
# where R1300_GATE_TO names a cell, then the load-store output registers
# into the south band (lsu_band.tcl)

source $::env(LSU_BAND_PORT_TCL)
if {[info exists ::env(R1300_GATE_TO)] && $::env(R1300_GATE_TO) ne ""} {
  source [file join [file dirname [info script]] gate_size.tcl]
}
source [file join [file dirname [info script]] lsu_band.tcl]
lsu_band_move
