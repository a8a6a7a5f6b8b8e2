# Worst setup (slow corner) and hold (fast corner) of the top's path groups
# at a saved stage, with the threshold mix and the cell count, one line a
# figure into GROUP_REPORT. The groups are those the 1.30 GHz plan judges
# (runs/release-1.3.rst): the merge rank, the resolution port's cycle-0
# decode, the dispatch write masks into the banks, the broadcast to the
# banks, the load-store and free ports, and the rest.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(GROUP_STAGE)
if {[info exists ::env(GROUP_SDC)]} {
  # another layout (GROUP_DB) judged with the constraints read again, so
  # that CORE_PERIOD_PS in the environment sets the clock, as the ECO
  # rounds read them behind the built tree
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(GROUP_DB)
  set ::clock_tree_built 1
  source $::env(GROUP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design $stage.odb $stage.sdc
}
set block [ord::get_db_block]

if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  } elseif {[string match "5_1*" $stage]} {
    estimate_parasitics -global_routing
  } else {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(GROUP_SPEF)
    }
  }
}

set report [open $::env(GROUP_REPORT) w]
proc figure {name value} {
  upvar #0 report report
  puts $report [format "%-36s %s" $name $value]
}
figure stage $stage

# data pins of the registers whose names match, and block pins and ports
set data_pins [all_registers -data_pins]
proc register_pins {patterns} {
  upvar #0 data_pins data_pins
  set found {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# $label {-to|-from objects}
set groups [list \
  merge_rank [list -to [register_pins {u_merge.free_* u_merge.held_* u_merge.take_* u_merge.credit*}]] \
  cycle0_decode [list -to [register_pins {u_resolve.kill_*}]] \
  resolve_other [list -to [register_pins {u_resolve.*}]] \
  dispatch_write_masks [list -to [get_pins -quiet {u_bank_*/wr_branch_mask* u_bank_*/wr_load_mask*}]] \
  dispatch_to_banks [list -to [get_pins -quiet {u_bank_*/wr_* u_bank_*/take_*}]] \
  broadcast_to_banks [list -to [get_pins -quiet u_bank_*/bc_*]] \
  lsu_registers [list -to [register_pins {u_merge.lsu_*}]] \
  lsu_ports [list -to [get_ports lsu_*]] \
  free_out_ports [list -to [get_ports -quiet free_*]] \
  free_in_ports [list -from [get_ports -quiet free_*]] \
  disp_in_ports [list -from [get_ports -quiet disp_*]] \
  res_in_ports [list -from [get_ports -quiet res_*]] \
]

foreach {label selection} $groups {
  foreach {side corner} {max slow min fast} {
    if {[llength $selection] == 2 && [llength [lindex $selection 1]] == 0} {
      figure ${label}_[expr {$side eq "max" ? "setup" : "hold"}]_$corner none
      continue
    }
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -scene $corner]
    set name ${label}_[expr {$side eq "max" ? "setup" : "hold"}]_$corner
    if {[llength $paths] == 0} {
      figure $name unconstrained
      continue
    }
    set path [lindex $paths 0]
    figure $name [format "%.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

figure all_setup_slow [format %.1f [worst_slack -max -scene slow]]
figure all_hold_fast [format %.1f [worst_slack -min -scene fast]]
figure setup_tns_slow [format %.1f [total_negative_slack -max -scene slow]]

# threshold mix of the logic cells: no fill, taps, end caps or blocks
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
figure cells $cells
figure slvt [format "%d (%.2f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts "group_paths: $stage written to $::env(GROUP_REPORT)"
