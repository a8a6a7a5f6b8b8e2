# Functional ECO on the routed bank: a clock gate on each register-file port

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set report [open $::env(REPORTS_DIR)/eco_gate.txt w]
proc figure {name value} {
  global report
  puts $report [format "%-32s %s" $name $value]
  flush $report
}
figure start $::env(GATE_START_DB)


## design, constraints and parasitics of the start

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_START_DB)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(GATE_START_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
figure period_ps [get_property [get_clocks clk] period]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts [format "gate %s %s: setup %.1f, hold %.1f" $label $corner $setup $hold]
    figure setup_wns_${corner}_$label [format %.1f $setup]
    figure hold_wns_${corner}_$label [format %.1f $hold]
  }
}
report_slack before


## register files and their clock pins

# A macro is gated when its master is listed, and each of its pins on a
# clock net must be a listed clock pin with its enable pin beside it
set gate_master [$db findMaster $::env(GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "gate: no cell $::env(GATE_CELL)"
}
set ports [dict create]
foreach {clock_pin enable_pin gate_name net_name} $::env(GATE_PORTS) {
  dict set ports $clock_pin [list $enable_pin $gate_name $net_name]
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pattern $::env(GATE_MACROS) {
    if {[string match $pattern [$master getName]]} {
      lappend macros $inst
      break
    }
  }
}
if {[llength $macros] == 0} {
  error "gate: no instance of $::env(GATE_MACROS)"
}

set clock_pins {}
foreach inst $macros {
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $ports $pin]} {
      error "gate: [$inst getName]/$pin is on the clock and has no gate setting"
    }
    lappend clock_pins [list $inst $pin $net]
    incr found
  }
  if {$found != [dict size $ports]} {
    error "gate: [$inst getName] has $found clock pins, the settings [dict size $ports]"
  }
}
figure macros [llength $macros]
figure clock_pins [llength $clock_pins]


## scan enable nets

# The scan enable port and every net below it through buffers; a gate's
# test pin joins the net whose driver is nearest
proc buffer_output {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set scan_port [$block findBTerm $::env(GATE_SCAN_ENABLE)]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "gate: no scan enable port $::env(GATE_SCAN_ENABLE)"
}
set scan_nets {}
set pending [list [$scan_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set out [buffer_output [$iterm getInst]]
      if {$out ne "" && $out ni $scan_nets && $out ni $pending} {
        lappend pending $out
      }
    }
  }
}
figure scan_enable_nets [llength $scan_nets]

proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {0 0}
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [net_source $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}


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

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

global_route -start_incremental


## the macros' own clock buffers

# Each macro has a buffer of its own on the tree, which drives only its
# clock pins. With GATE_CLOCK_SOURCE = tree the gates take its input net and
# the buffer goes; with buffer they sit behind it.
set removed {}
set sources [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin clock_net
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "gate: [$clock_net getName] has no driver"
  }
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  if {[buffer_output $buffer] eq "" || $input eq ""} {
    error "gate: [$clock_net getName] is not driven by a buffer"
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $buffer && [$iterm getInst] ne $inst} {
      error "gate: [$clock_net getName] also clocks [[$iterm getInst] getName]"
    }
  }
  if {$::env(GATE_CLOCK_SOURCE) eq "tree"} {
    dict set sources [$clock_net getName] $input
    if {$buffer ni $removed} {
      lappend removed $buffer
    }
  } else {
    dict set sources [$clock_net getName] $clock_net
  }
}


## gates

# The gate and its net are named as synthesis names them in the patched
# RTL, below the macro's wrapper.
set added {}
set touched [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin clock_net
  set clock_net [dict get $sources [$clock_net getName]]
  lassign [dict get $ports $pin] enable_pin gate_name net_name
  set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
  set enable_net [[$inst findITerm $enable_pin] getNet]
  if {$enable_net eq "NULL"} {
    error "gate: [$inst getName]/$enable_pin is not connected"
  }
  lassign [lrange [[$inst findITerm $pin] getAvgXY] 1 2] x y
  set scan_net [nearest_net $scan_nets $x $y]

  set gate [odb::dbInst_create $block $gate_master "$wrapper.$gate_name.u_icg"]
  set gated [odb::dbNet_create $block "$wrapper.$net_name"]
  $gated setSigType CLOCK
  # The scan enable tree is held against repair; it is released only for
  # the new pin and held again
  foreach {gate_pin net} [list $::env(GATE_CLOCK_PIN) $clock_net $::env(GATE_ENABLE_PIN) $enable_net \
                            $::env(GATE_TEST_PIN) $scan_net $::env(GATE_OUTPUT_PIN) $gated] {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$gate findITerm $gate_pin] connect $net
    $net setDoNotTouch $held
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $gated

  # next to the pin, outside the macro's keep-out; legalization finds the site
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set gx [$box xMax]
  } else {
    set gx [expr {[$box xMin] - $width}]
  }
  $gate setLocation $gx [expr {round($y)}]
  $gate setPlacementStatus PLACED
  lappend added $gate
  foreach net [list $clock_net $enable_net $scan_net $gated] {
    dict set touched [$net getName] 1
  }
  puts [format "gate: %s/%s on %s, enable %s, test %s" [$inst getName] $pin [$gate getName] \
    [$enable_net getName] [$scan_net getName]]
}
figure gates_added [llength $added]

foreach buffer $removed {
  set out [buffer_output $buffer]
  puts "gate: [$buffer getName] removed with [$out getName]"
  dict unset touched [$out getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}
figure buffers_removed [llength $removed]


## placement of the gates

# Every placed cell is locked, so that legalization moves only the gates
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [instance_state $inst] 1 2] ne [lrange [dict get $before $name] 1 2]} {
    puts "gate: $name moved"
    incr moved
  }
}
figure cells_moved $moved
if {$moved > 0} {
  error "gate: $moved placed cells moved"
}
foreach gate $added {
  set pin_net [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet]
  lassign [lrange [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getAvgXY] 1 2] gx gy
  foreach iterm [$pin_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [lrange [$iterm getAvgXY] 1 2] px py
      set distance [expr {(abs($gx - $px) + abs($gy - $py)) / double([$block getDbUnitsPerMicron])}]
      figure "distance [$gate getName]" [format "%.2f um" $distance]
    }
  }
}


## wires of the changed nets

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
figure nets_rerouted $rerouted


## routing

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_gate_congestion.rpt

# The router can stop on a pin that it finds no way into, on a net that was
# not touched. The signal nets of every cell beside a gate are then routed
# again as well.
set drc_report $::env(REPORTS_DIR)/eco_gate_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "gate: detailed route stopped ($message); routing the neighbours of the gates again"
  set halo [expr {round($::env(GATE_REROUTE_HALO) * [$block getDbUnitsPerMicron])}]
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach gate $added {
      set area [$gate getBBox]
      if {[$box xMax] < [$area xMin] - $halo || [$box xMin] > [$area xMax] + $halo ||
          [$box yMax] < [$area yMin] - $halo || [$box yMin] > [$area yMax] + $halo} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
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


## timing after the change

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_slack after


## results

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
figure wall_seconds [expr {[clock seconds] - $started}]
close $report

if {$violations > 0} {
  error "gate: $violations router violations left"
}
