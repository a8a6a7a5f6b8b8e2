# Router options beyond OpenROAD's, for the layout settings in flow/

# The router's tree builder spends skew on setup paths unless a limit bounds
# it, and sign-off holds the registers on port paths within 30 ps of the
# mean arrival.
export LAYOUT_TREE_OPTIONS := -max_skew 25

# The router repairs a routed database on extracted parasitics in one
# command; OpenROAD's own sequence in flow/common/route_eco.tcl times the
# repair on estimates instead.
export ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

# The router's setting that keeps port buffers through its repairs, for a
# level whose layout settings ask for it (KEEP_PORT_BUFFERS)
export PORT_BUFFER_SETTINGS_TCL := $(CURDIR)/tools/port_buffers.tcl
