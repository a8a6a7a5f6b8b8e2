# Timing repair on the routed database, with extracted parasitics

# Clock latencies move by tens of picoseconds between the global-route
# estimate and extraction, which leaves a few hold misses at the scan
# inputs. They are repaired here on the routed database, and only the nets
# whose pins changed are routed again. A router with a repair command of
# its own for routed databases names it in ROUTED_REPAIR_TCL.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Timing takes extracted parasitics through SPEF
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_route_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_route_eco.spef
}

proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup %.1f (%.1f), hold %.1f (%.1f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Repair, then route again what it touched: the nets of every cell that
# was added, moved or resized lose their wires and are routed anew
proc repair_and_route {} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ROUTED_SETUP_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_MARGIN)
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed_cells cells added, moved or resized, [dict size $changed_nets] nets routed again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

remove_fillers
extract_for_timing
eco_slack before

if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
} else {
  repair_and_route
}

# Named hold ends, where ROUTED_HOLD_ENDS names a file: ends that flat timing
# across the levels reads short of hold while this level alone does not.
# Each gets a pad on its short branch (flow/common/hold_ends.tcl). Cells
# already placed stay where they are, and only the pads' nets are routed.
if {[info exists ::env(ROUTED_HOLD_ENDS)] && $::env(ROUTED_HOLD_ENDS) ne ""} {
  source [file join [file dirname [file normalize [info script]]] hold_ends.tcl]
  extract_for_timing
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  global_route -start_incremental
  lassign [pad_hold_ends $::env(ROUTED_HOLD_ENDS) $::env(ROUTED_HOLD_PAD_CELL) \
    $::env(ROUTED_HOLD_PAD_SETUP) eco] pads left
  puts "eco: $pads named hold ends padded, $left left"
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set padded_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set padded_nets [$net getName] $net
      }
    }
  }
  foreach {name net} $padded_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $padded_nets] nets of the pads routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_ends.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_for_timing
eco_slack after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
