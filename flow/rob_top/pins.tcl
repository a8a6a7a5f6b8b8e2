# Top pins: dispatch, free return and the clock north, resolution east,
# load-store south, ring west, scan beside what it serves

source [file join [file dirname [info script]] .. common edge_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_end [expr { double([$die xMin]) / $dbu }]
set east_end [expr { double([$die xMax]) / $dbu }]
set south_end [expr { double([$die yMin]) / $dbu }]
set north_end [expr { double([$die yMax]) / $dbu }]
set middle [expr { ($west_end + $east_end) / 2 }]

# pins stay clear of the corners
set corner 5.0
set north_south $::env(PIN_LAYER_NORTH_SOUTH)
set east_west $::env(PIN_LAYER_EAST_WEST)

# Scan ports sit next to what they serve: each bank's chains straight above
# (north row) or below (south row) the bank's own scan pins, the top's clk
# chains spread along the north edge, and the ring's chain on the west with
# the ring. Each group gets a short slot that the other groups leave free.
set slot 0.75
set bank_slots [dict create]
set top_chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set names [list [$bterm getName] "scan_out\[$index\]"]
  set bank ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set bank [$iterm getInst]
      set pin_box [[$iterm getMTerm] getBBox]
    }
  }
  if { $bank == "" } {
    lappend top_chains [list $index $names]
    continue
  }
  set x [expr { double([[$bank getBBox] xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2) / $dbu }]
  set y [expr { double([[$bank getBBox] yMin] + [[$bank getBBox] yMax]) / 2 / $dbu }]
  set key [$bank getName]
  if { [dict exists $bank_slots $key] } {
    lassign [dict get $bank_slots $key] x_first y names_first
    set x [expr { min($x, $x_first) }]
    set names [concat $names_first $names]
  }
  dict set bank_slots $key [list $x $y $names]
}
set north_slots {}
set south_slots {}
foreach { bank entry } $bank_slots {
  lassign $entry x y names
  if { $y > ($south_end + $north_end) / 2 } {
    lappend north_slots $x $names
  } else {
    lappend south_slots $x $names
  }
}
set top_chains [lsort -integer -index 0 $top_chains]
set ring_chain [lindex $top_chains end 1]
set clk_chains [lrange $top_chains 0 end-1]
set count [llength $clk_chains]
for { set chain 0 } { $chain < $count } { incr chain } {
  set x [expr { $west_end + ($chain + 0.5) * ($east_end - $west_end) / $count }]
  if { abs($x - $middle) < 3.0 } {
    set x [expr { $middle - 3.0 }]
  }
  lappend north_slots $x [lindex $clk_chains $chain 1]
}

proc slot_pins { edge layer slots width } {
  set skip {}
  foreach { x names } $slots {
    edge_pins $edge $layer [lsort -dictionary $names] [expr { $x - $width }] [expr { $x + $width }]
    lappend skip [list [expr { $x - $width - 0.1 }] [expr { $x + $width + 0.1 }]]
  }
  return $skip
}
set north_skip [slot_pins north $north_south $north_slots $slot]
set south_skip [slot_pins south $north_south $south_slots $slot]

# north: free return west of the clock, where the merge sits, and dispatch
# east of it, towards the tag state. The group's valid, branch and load
# bits are registered with their counts and disp_valid[0] reaches the
# ready register in the same cycle, so these pins are placed next to the
# middle, as are the free return's credits.
set free [edge_pin_names { free_rel_preg.* free_rel_valid.* free_killed.* free_entry.* free_valid.* free_credit.* }]
set dispatch [edge_pin_names { disp_valid.* disp_branch.* disp_load.* disp_ready disp_rel_valid.* disp_rel_preg.* disp_lsq.* disp_exc.* disp_entry_valid.* {disp_entry\[.*} }]
lappend north_skip [list [expr { $middle - 1.0 }] [expr { $middle + 1.0 }]]
edge_pins north $north_south $free [expr { $west_end + $corner }] [expr { $middle - 1.0 }] $north_skip
edge_pins north $north_south clk [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
edge_pins north $north_south rst_n [expr { $middle + 0.4 }] [expr { $middle + 0.6 }]
edge_pins north $north_south $dispatch [expr { $middle + 1.0 }] [expr { $east_end - $corner }] $north_skip

# east: tag reports, then the resolutions, on the north third of the edge.
# The resolution logic and the tag state sit in the north-east corner, and
# the strip below carries only the broadcast, so pins further south would
# only add wire along the strip.
set resolve [edge_pin_names { res_alloc_.* res_kill_.* res_br_.* res_ld_.* }]
set east_low [expr { $north_end - ($north_end - $south_end) / 3 }]
edge_pins east $east_west $resolve $east_low [expr { $north_end - $corner }]

# south: commit records to the load-store unit
set lsu [edge_pin_names { lsu_.* }]
edge_pins south $north_south $lsu [expr { $west_end + $corner }] [expr { $east_end - $corner }] $south_skip

# west: the ring, with scan_en and the ring's own chain
set ring [edge_pin_names { ring_clk ring_rst_n ring_in_.* ring_out_.* }]
set west_scan [concat scan_en $ring_chain]
set split [expr { ($south_end + $north_end) / 2 }]
edge_pins west $east_west $west_scan [expr { $split - 3.0 }] [expr { $split - 1.0 }]
edge_pins west $east_west $ring [expr { $split + 1.0 }] [expr { $north_end - $corner }]

# every port must have a place
set placed [concat $dispatch $free clk rst_n $resolve $lsu $ring $west_scan]
foreach { x names } [concat $north_slots $south_slots] {
  lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 952 "top pins: [$bterm getName] matches no group"
  }
}
