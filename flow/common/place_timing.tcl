# Setup timing of a placed level at the slow corner, with its worst paths

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DATABASE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# failing endpoints by the unit that holds them, with each unit's worst path
set counts [dict create]
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs] [get_pins -quiet u_bank_*/*]] {
  if { [get_property $pin is_port] == 0 && ([get_property $pin direction] == "output" ||
                                              [get_property $pin is_clock]) } {
    continue
  }
  set slack [get_property $pin slack_max]
  if { $slack eq "INF" || $slack >= 0 } {
    continue
  }
  set unit ports
  if { [get_property $pin is_port] == 0 } {
    set unit rob_top
    regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $pin] -> unit
  }
  dict incr counts $unit
  if { ![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0] } {
    dict set worst $unit [list $slack $pin]
  }
}
foreach { unit count } $counts {
  puts [format "failing endpoints in %s: %d, worst %.1f" $unit $count [lindex [dict get $worst $unit] 0]]
}
foreach { unit entry } $worst {
  puts "worst path into $unit"
  report_checks -path_delay max -to [lindex $entry 1] -fields {fanout cap} -digits 1
}
