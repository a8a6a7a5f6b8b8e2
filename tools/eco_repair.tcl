# Repair on an ECO round keeps the netlist's logic: the router otherwise
# rebuilds cones, drops inverters and copies clock gates as it repairs
set_opt_config -keep_logic 1 -copy_registers off
