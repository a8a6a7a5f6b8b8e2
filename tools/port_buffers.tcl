# Repairs keep the buffer behind each port: the router's setup repair
# otherwise takes the lone repeater of a late input out, and sign-off wants
# a buffer at every port that switches
set_opt_config -keep_port_buffers 1
