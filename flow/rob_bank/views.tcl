# Bank abstract and timing view from the placed bank, one corner a session

# The SDC is read with TIMING_VIEW set, so the ports carry no driving cell,
# which the model would otherwise count into every arc.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rob_bank_$::env(VIEW_CORNER) -cell_name rob_bank $::env(VIEW_LIBERTY)
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
