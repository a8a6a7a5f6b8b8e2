# Flat timing of rob_top with every bank, one corner and one mode a session
#
# The variables of scripts/flat_timing_load.tcl, with FLAT_PARASITICS (a
# word for the report: estimated or extracted) and FLAT_REPORT.

source [file join [file dirname [info script]] flat_timing_load.tcl]

set failures 0
proc report { ok message } {
  global failures corner mode
  set verdict [expr { $ok ? "PASS" : "FAIL" }]
  if { !$ok } {
    incr failures
  }
  puts "flat_timing: $verdict $mode $corner $message"
}

set instances [llength [get_cells -hierarchical *]]
puts "flat_timing: $mode $corner, [llength $banks] banks, $instances instances, $::env(FLAT_PARASITICS) parasitics, $::env(FLAT_CLOCKS) clocks"

# every loaded net annotated; tie cells and outputs that drive nothing
# need no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if { $pin == "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr missing
  }
}
report [expr { $missing == 0 }] "$missing loaded nets without parasitics"

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
report [expr { $setup >= 0 }] [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
report [expr { $hold >= 0 }] [format "hold WNS %.1f ps" $hold]

# Every setup endpoint under FLAT_LATE_MARGIN ps, worst first, with its
# slack: the list that an ECO round can take (ECO_ENDPOINTS in flow/eco.mk)
if { [info exists ::env(FLAT_LATE_LIST)] } {
  set handle [open $::env(FLAT_LATE_LIST) w]
  puts $handle "# endpoints under $::env(FLAT_LATE_MARGIN) ps of setup slack in flat timing, $mode mode, $corner corner"
  set late 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(FLAT_LATE_MARGIN) -sort_by_slack] {
    puts $handle [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr late
  }
  close $handle
  puts "flat_timing: $mode $corner $late setup endpoints under $::env(FLAT_LATE_MARGIN) ps"
}

set handle [open $::env(FLAT_REPORT) w]
puts $handle "flat timing of rob_top, $mode mode, $corner corner, $::env(FLAT_PARASITICS) parasitics, $::env(FLAT_CLOCKS) clocks"
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)

if { $failures > 0 } {
  exit 1
}
