# Timing repair on the routed database with the router's own command, which
# extracts, repairs, routes the touched nets and extracts again, and undoes
# a round that made things worse
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  source $::env(PORT_BUFFER_SETTINGS_TCL)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -verbose 1]
