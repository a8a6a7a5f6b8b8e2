# Setup repair at placement, ahead of legalization

# The stock placement only repairs slew and load, which leaves long nets on
# chains of small buffers. Paths are repaired here for setup alone: hold
# waits for the clock tree.
estimate_parasitics -placement

# Port buffers stay where the level asks for them (KEEP_PORT_BUFFERS)
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  source $::env(PORT_BUFFER_SETTINGS_TCL)
}

# A level with a threshold budget (REPAIR_VT_LAST) is repaired by sizing and
# buffering first, and swaps thresholds only on the paths still short
if {[info exists ::env(REPAIR_VT_LAST)] && $::env(REPAIR_VT_LAST)} {
  repair_timing -setup -repair_tns 100 -skip_vt_swap
}
repair_timing -setup -repair_tns 100
