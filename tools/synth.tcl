# Synthesis of one level at the slow corner
#   gatesyn tools/synth.tcl top NAME out DIR sdc FILE files {..} [key value ..]

array set option {
  blackbox {} macro_libs {} resets {} dont_use {} parameters {}
  threads 4 period 800 vt {LVT RVT SLVT} leak_price 0.04
}
array set option $argv
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# libraries
# Macros come last, since the first library sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $option(vt) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $option(macro_libs) {
  read_liberty $lib
}
set_dont_use $option(dont_use)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $option(vt) {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# design
# Registers keep their names and are neither joined nor dropped when equal
# or constant, so that the netlist pairs one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $option(resets)]} {
  set_reset_inputs $option(resets)
}
# Parameters of the top are given only for trial sizes.
set rtl_options {}
foreach {name value} $option(parameters) {
  lappend rtl_options -parameter $name=$value
}
if {$option(blackbox) ne ""} {
  lappend rtl_options -blackbox $option(blackbox)
}
read_rtl -top $top {*}$rtl_options {*}$option(files)
link_design $top

# constraints, functional mode
set ::env(SIGNOFF_MODE) func
set ::env(CORE_PERIOD_PS) $option(period)
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers, as at
# sign-off, so the estimate must not add the tree's depth at the ports. A
# given latency leaves the tree counted behind clock gates only.
set_clock_latency 1 [all_clocks]

# The RTL instantiates its clock gates; one that is always enabled would
# otherwise be removed.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The price of leakage holds SLVT to its share of the cells.
set_layout_estimate -figures [list leak_price $option(leak_price)]

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_wns -max > $out/synth_slack.txt
report_tns -max >> $out/synth_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_checks.txt
report_self_check > $out/synth_self_check.txt

# counts by kind and threshold
set counts [dict create cells 0 area 0.0 macro_area 0.0 flops 0 async_flops 0 latches 0 clock_gates 0 macros 0 buffers 0]
foreach vt {LVT RVT SLVT} {
  dict set counts $vt,cells 0
  dict set counts $vt,area 0.0
}
set report [open $out/synth_cells.txt]
foreach line [split [read $report] \n] {
  if {[scan $line " %d %f %s" number area cell] != 3} continue
  if {$cell eq "cells"} continue
  dict incr counts cells $number
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    dict incr counts $vt,cells $number
    dict set counts $vt,area [expr {[dict get $counts $vt,area] + $area}]
  } else {
    dict incr counts macros $number
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  }
  switch -regexp -- $cell {
    {^DFFASRH} { dict incr counts async_flops $number }
    {^(DFF|SDF)} { dict incr counts flops $number }
    {^(DHL|DLL)} { dict incr counts latches $number }
    {^ICG} { dict incr counts clock_gates $number }
    {^(BUF|TIE)} { dict incr counts buffers $number }
  }
}
close $report

set summary [open $out/synth_counts.txt w]
puts $summary "# [string trim "$top $option(parameters)"], synthesized at SS for a $option(period) ps clock"
puts $summary [format "%-22s %10d" cells [dict get $counts cells]]
puts $summary [format "%-22s %10d" flops [expr {[dict get $counts flops] + [dict get $counts async_flops]}]]
puts $summary [format "%-22s %10d" "  with async reset" [dict get $counts async_flops]]
puts $summary [format "%-22s %10d" latches [dict get $counts latches]]
puts $summary [format "%-22s %10d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-22s %10d" "buffers and ties" [dict get $counts buffers]]
puts $summary [format "%-22s %10d" "macros and boxes" [dict get $counts macros]]
puts $summary [format "%-22s %10.1f" "cell area um2" [expr {[dict get $counts area] - [dict get $counts macro_area]}]]
puts $summary [format "%-22s %10.1f" "macro area um2" [dict get $counts macro_area]]
puts $summary ""
puts $summary [format "%-6s %10s %8s %12s" vt cells share "area um2"]
set logic [expr {max(1, [dict get $counts cells] - [dict get $counts macros])}]
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%-6s %10d %7.1f%% %12.1f" $vt [dict get $counts $vt,cells] \
    [expr {100.0 * [dict get $counts $vt,cells] / $logic}] [dict get $counts $vt,area]]
}
close $summary
