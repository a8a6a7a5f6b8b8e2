# Abstract and timing view of a routed level, one corner a session

# The SDC is read with TIMING_VIEW set, so the ports carry no driving cell,
# which the model would otherwise count into every arc. The constraints are
# read behind the tree, so that the port delays count from its mean arrival
# and the view carries its insertion delay.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIBERTY)
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
