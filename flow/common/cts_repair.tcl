# After the clock tree: macro clock pins onto the tree, constraints again, repair

# A clock net counts as a leaf of the register tree when the way up from it
# to the clock source passes buffers and an even number of inverters, and
# no clock gate.
proc ungated_leaf {net source_nets} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] in $source_nets} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [lindex [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq ""} {
      return 0
    }
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

## macro clock pins onto the register tree

# Each macro gets a copy of the nearest ungated leaf buffer, driven from that
# buffer's own input, so its clock pins arrive with the registers' and add
# no load or wire to a register leaf.
set block [ord::get_db_block]
if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict set leaves [$net getName] [[$driver getInst] getLocation]
  }

  set macros [dict create]
  foreach entry $::detached_clock_pins {
    lassign $entry inst_name pin_name source_net
    dict lappend macros $inst_name [list $pin_name $source_net]
  }

  set core [$block getCoreArea]
  dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$inst findITerm [lindex $pin 0]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

    set best ""
    set best_distance 0
    dict for {name location} $leaves {
      lassign $location lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      set net [$block findNet $name]
      if {![ungated_leaf $net [list [lindex $pins 0 1]]]} {
        continue
      }
      set best $net
      set best_distance $distance
    }
    if {$best eq ""} {
      error "no ungated leaf of the clock tree for $inst_name"
    }

    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set base [regsub -all {[^A-Za-z0-9]+} $inst_name _]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${base}_clock_buffer"]
    set clock_net [odb::dbNet_create $block "${base}_clock"]
    $clock_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $clock_net
      }
    }
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $clock_net
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$box getDX], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$box getDY], $y))}]
    $buffer setPlacementStatus PLACED
    puts [format "clock pins of %s on %s, a copy of %s from %s" $inst_name [$clock_net getName] \
      [$leaf_buffer getName] [$parent getName]]
  }
  detailed_placement
}

## constraints against the built tree

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it exists.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

## timing repair

if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  source $::env(PORT_BUFFER_SETTINGS_TCL)
}

if {[info exists ::env(REPAIR_VT_LAST)] && $::env(REPAIR_VT_LAST)} {
  repair_timing_helper -skip_vt_swap
}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
