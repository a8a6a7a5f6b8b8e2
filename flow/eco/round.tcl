# Timing ECO round on a routed level, at the revision's clock

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set report [open $::env(REPORTS_DIR)/eco_round.txt w]
proc figure {name value} {
  global report
  puts $report [format "%-32s %s" $name $value]
  flush $report
}
figure start $::env(ECO_START_DB)


## design, constraints and parasitics of the start

# The constraints are read behind the built tree, so that port budgets count
# from its mean arrival. CORE_PERIOD_PS in the environment sets the clock.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
figure period_ps [get_property [get_clocks clk] period]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -scene $corner]
    set setup_total [total_negative_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set hold_total [total_negative_slack -min -scene $corner]
    puts [format "eco %s %s: setup %.1f (%.1f), hold %.1f (%.1f)" $label $corner $setup $setup_total $hold $hold_total]
    figure setup_wns_${corner}_$label [format %.1f $setup]
    figure setup_tns_${corner}_$label [format %.1f $setup_total]
    figure hold_wns_${corner}_$label [format %.1f $hold]
    figure hold_tns_${corner}_$label [format %.1f $hold_total]
  }
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts "eco $label: $failing setup endpoints fail"
  figure setup_failing_$label $failing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Standard cells that count for the threshold mix: no fill, taps or macros
proc logic_cell {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {![regexp {^(FILLER|DECAP)} $name] && ![$master isBlock] &&
    [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* $name]}]
}

proc threshold_mix {block} {
  set fastest [lindex $::env(ECO_VT_SUFFIXES) end]
  set cells 0
  set fast 0
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    incr cells
    if {[string match *$fastest [[$inst getMaster] getName]]} {
      incr fast
    }
  }
  return [list $cells $fast]
}

report_slack before
lassign [threshold_mix $block] cells slvt
figure slvt_before [format "%d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

remove_fillers


## instances at the start

proc instance_state {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}


## clock tree

# Tree buffers, clock gates and clock nets are left out of every repair and
# checked after it, because the tree is frozen with the floorplan.
set tree_cells [dict create]
set tree_nets [dict create]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  dict set tree_nets [$net getName] [llength [$net getITerms]]
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set tree_cells [$inst getName] [dict get $before [$inst getName]]
      lappend objects $inst
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
figure tree_cells [dict size $tree_cells]
figure tree_nets [dict size $tree_nets]

global_route -start_incremental


## threshold swap

# The threshold versions of a cell share its footprint and pin shapes, so a
# swap needs no new wires and is not a move. Late cells go from R to L
# first, which costs nothing against the SLVT limit, and only then from L to
# SL, worst paths first, while SLVT stays under its share.
proc threshold_master {master from to} {
  set name [$master getName]
  if {![string match *$from $name]} {
    return ""
  }
  set other [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
  if {$other eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$other getName]]} {
      return ""
    }
  }
  return $other
}

proc late_cells {margin} {
  set late [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [logic_cell $inst] && ![$inst isDoNotTouch]} {
        dict set late [$inst getName] $inst
      }
    }
  }
  return $late
}

set suffixes $::env(ECO_VT_SUFFIXES)
set fastest [lindex $suffixes end]
set swaps 0

# Named endpoints: ECO_ENDPOINTS may name a file of endpoints (a port or an
# instance pin first on each line) that another timing of the level finds
# late, such as flat timing across both levels, whose port budgets count
# from a register nearer the mean of all registers than this level's own.
# Every cell on the worst path to each goes straight to the fastest
# threshold, within the SLVT limit. An endpoint that is not in this level
# is counted and left.
set named 0
set named_missing 0
set named_swaps 0
if {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) ne ""} {
  set handle [open $::env(ECO_ENDPOINTS)]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set end [get_ports -quiet $name]
    if {$end eq ""} {
      set end [get_pins -quiet $name]
    }
    if {$end eq ""} {
      puts "eco: named endpoint $name is not in this level"
      incr named_missing
      continue
    }
    incr named
    foreach path [find_timing_paths -path_delay max -to $end] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![logic_cell $inst] || [$inst isDoNotTouch]} {
          continue
        }
        foreach from [lrange $suffixes 0 end-1] {
          set master [threshold_master [$inst getMaster] $from $fastest]
          if {$master eq "" || 100.0 * ($slvt + 1) / $cells >= $::env(ECO_SLVT_LIMIT)} {
            continue
          }
          $inst swapMaster $master
          incr slvt
          incr named_swaps
        }
      }
    }
  }
  figure named_endpoints_file $::env(ECO_ENDPOINTS)
  puts [format "eco: %d named endpoints (%d not in this level), %d cells swapped, setup %.1f (%.1f)" \
    $named $named_missing $named_swaps [worst_slack -max] [total_negative_slack -max]]
}
figure named_endpoints $named
figure named_endpoints_missing $named_missing
figure named_threshold_swaps $named_swaps
incr swaps $named_swaps
foreach from [lrange $suffixes 0 end-1] to [lrange $suffixes 1 end] {
  for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set late [late_cells $::env(ECO_SETUP_MARGIN)]
    set swapped 0
    dict for {name inst} $late {
      set master [threshold_master [$inst getMaster] $from $to]
      if {$master eq ""} {
        continue
      }
      if {$to eq $fastest} {
        if {100.0 * ($slvt + 1) / $cells >= $::env(ECO_SLVT_LIMIT)} {
          break
        }
        incr slvt
      }
      $inst swapMaster $master
      incr swapped
    }
    incr swaps $swapped
    puts [format "eco: %s to %s, pass %d: %d cells on late paths, %d swapped, setup %.1f (%.1f)" \
      $from $to $pass [dict size $late] $swapped [worst_slack -max] [total_negative_slack -max]]
    if {$swapped == 0} {
      break
    }
  }
}
figure threshold_swaps $swaps
report_slack swapped


## repair

# Registers and macros on the tree keep their size as well, since a new
# footprint would take the clock net's wires with it. Their threshold swaps
# above keep the pin shapes.
foreach name [dict keys $tree_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

# Pins are not swapped, so the logic stays as it is apart from sizes and
# buffers. A router that can rebuild logic in repair names the settings that
# keep it in ECO_REPAIR_TCL.
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# Hold is repaired only where an end misses the margin, because the repair
# also pads ends that meet it narrowly, and each pad counts as an added cell
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

set tree_changes 0
dict for {name state} $tree_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lrange [instance_state $inst] 0 2] ne [lrange $state 0 2]} {
    puts "eco: clock tree cell $name changed"
    incr tree_changes
  }
}
dict for {name loads} $tree_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != $loads} {
    puts "eco: clock net $name changed"
    incr tree_changes
  }
}
figure tree_changes $tree_changes
if {$tree_changes > 0} {
  error "eco: repair changed the clock tree"
}
foreach object $held {
  $object setDoNotTouch 0
}

# Hold pads, only where ECO_HOLD_PAD_TARGET is given (release 1.3's top):
# each end whose hold at the fast corner is under the target gets one
# ECO_HOLD_PAD_CELL before it, where its setup slack is at least
# ECO_HOLD_PAD_SETUP; the others are counted and left. Unlike the repair
# above, it pads no end whose setup it would take.
if {[info exists ::env(ECO_HOLD_PAD_TARGET)] && $::env(ECO_HOLD_PAD_TARGET) ne ""} {
  set pads 0
  set pads_left 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_PAD_TARGET) -scene fast] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port] || $setup eq "INF" || $setup < $::env(ECO_HOLD_PAD_SETUP)} {
      puts [format "eco: hold pad left at %s (hold %.1f, setup %s)" $name [get_property $path slack] $setup]
      incr pads_left
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_PAD_CELL) -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
    incr pads
  }
  puts "eco: $pads hold pads of $::env(ECO_HOLD_PAD_CELL), $pads_left ends left"
  figure hold_pads $pads
  figure hold_pads_left $pads_left
  report_slack padded
}

# Named hold ends, only where ECO_HOLD_ENDS names a file (release 1.3's
# top): ends that sign-off finds short of hold but the round's own timing
# does not, an instance pin first on each line. Each gets one
# ECO_HOLD_PAD_CELL on its shortest path at the pin nearest the end through
# which every path still has ECO_HOLD_PAD_SETUP of setup, so that the pad
# delays the short branch and not the end's latest one.
if {[info exists ::env(ECO_HOLD_ENDS)] && $::env(ECO_HOLD_ENDS) ne ""} {
  source [file join [file dirname [file normalize [info script]]] .. common hold_ends.tcl]
  lassign [pad_hold_ends $::env(ECO_HOLD_ENDS) $::env(ECO_HOLD_PAD_CELL) $::env(ECO_HOLD_PAD_SETUP) eco] \
    end_pads ends_left
  figure hold_ends_file $::env(ECO_HOLD_ENDS)
  figure hold_end_pads $end_pads
  figure hold_ends_left $ends_left
  report_slack ends_padded
}


## placement of new and resized cells

# Every cell that kept its place and footprint is locked, so that
# legalization moves only the cells that repair added, resized or moved.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient &&
      [[$inst getMaster] getWidth] == $width} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose


## wires of the changed nets

# A net loses its wires when a cell on it was added, removed, moved, resized
# or reconnected. Threshold swaps keep theirs.
proc threshold_stem {name} {
  foreach suffix $::env(ECO_VT_SUFFIXES) {
    if {[string match *$suffix $name]} {
      return [string range $name 0 end-[string length $suffix]]
    }
  }
  return $name
}

set touched [dict create]
set changed_cells {}
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_state $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    dict unset before $name
    lassign $was master location orient connections
    if {$now eq $was} {
      continue
    }
    set place_changed [expr {[lindex $now 1] ne $location || [lindex $now 2] ne $orient}]
    set size_changed [expr {[threshold_stem [lindex $now 0]] ne [threshold_stem $master]}]
    incr moved $place_changed
    incr resized $size_changed
    if {!$place_changed && !$size_changed} {
      # reconnected in place: only the nets of pins that changed
      set old_pins [dict create {*}$connections]
      set new_pins [dict create {*}[lindex $now 3]]
      foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
          foreach net [list $old_net $new_net] {
            if {$net ne ""} {
              dict set touched $net 1
            }
          }
        }
      }
      continue
    }
    foreach {pin net} $connections {
      dict set touched $net 1
    }
  } else {
    incr added
  }
  lappend changed_cells $inst
  foreach {pin net} [lindex $now 3] {
    dict set touched $net 1
  }
}
dict for {name was} $before {
  incr removed
  foreach {pin net} [lindex $was 3] {
    dict set touched $net 1
  }
}

set rerouted 0
set clock_rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_rerouted
  }
}
puts "eco: $added added, $removed removed, $moved moved, $resized resized; $rerouted nets routed again"
figure cells_added $added
figure cells_removed $removed
figure cells_moved $moved
figure cells_resized $resized
figure nets_rerouted $rerouted
figure clock_nets_rerouted $clock_rerouted


## routing

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The router can stop on a pin that it finds no way into, on a net that was
# not touched. The signal nets of every cell beside a changed one are then
# routed again as well.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "eco: detailed route stopped ($message); routing the neighbours of the changed cells again"
  set halo [expr {round($::env(ECO_REROUTE_HALO) * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
      break
    }
  }
  figure nets_rerouted_beside $neighbours
  detailed_route -output_drc $drc_report -verbose 1
}

# Each violation in the router's report starts with its type
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] \n] {
  if {[string match -nocase "*violation type*" $line]} {
    incr violations
  }
}
close $handle
figure router_violations $violations


## fill and supplies

filler_placement $::env(FILL_CELLS)
check_placement
global_connect


## timing after the round

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_slack after
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

lassign [threshold_mix $block] cells slvt
set share [expr {100.0 * $slvt / $cells}]
figure slvt_after [format "%d of %d cells, %.2f%%" $slvt $cells $share]


## results

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
figure wall_seconds [expr {[clock seconds] - $started}]
close $report

if {$share >= $::env(ECO_SLVT_LIMIT)} {
  error [format "eco: SLVT is %.2f%% of the cells, limit %s%%" $share $::env(ECO_SLVT_LIMIT)]
}
if {$violations > 0} {
  error "eco: $violations router violations left"
}
