# Holds a level's layout and its settings to the floorplan and scan targets
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (rob_bank or
# rob_top), CHECK_STAGE (floorplan or placed), CHECK_DEF, CHECK_SETTINGS (the
# level's config.mk) and CHECK_LEFS (technology LEF first).

set failures 0
proc fail { message } {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass { message } {
  puts "check_floorplan: pass $message"
}

# settings: the 'export NAME = VALUE' lines of the level's config.mk
set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $handle
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "setting $name is missing"
    return 0
  }
  return [dict get $settings $name]
}

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level at the $stage stage, [file tail $::env(CHECK_DEF)]"

# Targets
set site_width 0.054
set row_height 0.27
set chain_limit 1500
if { $level == "rob_bank" } {
  set top_layer M6
  set utilization_target 0.56
  set aspect_target 1.5
  # placement adds repair buffers and the scan enable tree on top of the outline
  set placed_growth 0.06
  set pin_sides { .* north }
} else {
  set top_layer M7
  set channel_limit 12.0
  set pin_sides { {(disp_|free_|clk$|rst_n$).*} north res_.* east lsu_.* south ring_.* west scan_.* any }
}


## outline

set width [um [$core dx]]
set height [um [$core dy]]
set sites [expr { $width / $site_width }]
set rows [expr { $height / $row_height }]
if { abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 } {
  fail [format "core %.3f x %.3f um is not whole sites and rows" $width $height]
} else {
  pass [format "core %d sites by %d rows, %.3f x %.3f um" \
    [expr { round($sites) }] [expr { round($rows) }] $width $height]
}

# cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  if { [$master isBlock] } {
    lappend macros $inst
  }
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { $area / ($width * $height) }]

if { $level == "rob_bank" } {
  set aspect [expr { $height / $width }]
  if { abs($aspect - $aspect_target) > 0.01 } {
    fail [format "core aspect %.3f, target %.2f upright" $aspect $aspect_target]
  } else {
    pass [format "core aspect %.3f upright" $aspect]
  }
  if { $stage == "floorplan" } {
    set low [expr { $utilization_target - 0.005 }]
    set high [expr { $utilization_target + 0.005 }]
  } else {
    set low [expr { $utilization_target - 0.005 }]
    set high [expr { $utilization_target + $placed_growth }]
  }
  if { $utilization < $low || $utilization > $high } {
    fail [format "utilization %.1f%%, expected %.1f%% to %.1f%%" \
      [expr { 100 * $utilization }] [expr { 100 * $low }] [expr { 100 * $high }]]
  } else {
    pass [format "utilization %.1f%%" [expr { 100 * $utilization }]]
  }
} else {
  pass [format "utilization %.1f%%" [expr { 100 * $utilization }]]
}


## macros

proc flush { a b } {
  return [expr { abs($a - $b) < 0.05 }]
}

if { $level == "rob_bank" } {
  # two SRAMs in the north corners, within a track of the core top, pins
  # toward the middle (the LEF has them on its west edge)
  if { [llength $macros] != 2 } {
    fail "[llength $macros] macros, two SRAMs expected"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set west [expr { [$box xMin] == [$core xMin] }]
    set east [expr { [$box xMax] == [$core xMax] }]
    if { ![flush [um [$box yMax]] [um [$core yMax]]] || !($west || $east) } {
      fail "$name is not flush in a north corner"
    } elseif { ($west && $orient != "MY") || ($east && $orient != "R0") } {
      fail "$name is $orient, its pins do not face the middle"
    } else {
      pass "$name in the north [expr { $west ? "west" : "east" }] corner, $orient"
    }
  }

  # pins on the tracks of their layer
  foreach inst $macros {
    set off_track 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      set box [$iterm getBBox]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [[$block findTrackGrid $layer] getGridY]
      if { [lsearch -integer -exact $tracks [expr { ([$box yMin] + [$box yMax]) / 2 }]] < 0 } {
        incr off_track
      }
    }
    if { $off_track > 0 } {
      fail "[$inst getName]: $off_track pins off their tracks"
    } else {
      pass "[$inst getName]: pins on tracks"
    }
  }

  # M5 straps run over most of each SRAM to join its M4 rails
  foreach inst $macros {
    set box [$inst getBBox]
    set straps 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "POWER" } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set overlap [expr { min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin]) }]
          if { [$wire getTechLayer] != "NULL" && [[$wire getTechLayer] getName] == "M5" &&
               [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
               $overlap > [$box getDY] / 2 } {
            incr straps
          }
        }
      }
    }
    if { $straps < 2 } {
      fail "[$inst getName]: $straps VDD straps on M5 over it"
    } else {
      pass "[$inst getName]: $straps VDD straps on M5 over it"
    }
  }

  # supply pins on the top layer
  foreach name { VDD VSS } {
    set bterm [$block findBTerm $name]
    set layers {}
    if { $bterm != "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if { $layers != $top_layer } {
      fail "$name pins on {$layers}, $top_layer expected"
    } else {
      pass "$name pins on $top_layer"
    }
  }

  # keep-out: no row and no cell within the halo
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x_low [expr { [um [$box xMin]] - $halo_x }]
    set x_high [expr { [um [$box xMax]] + $halo_x }]
    set y_low [expr { [um [$box yMin]] - $halo_y }]
    set y_high [expr { [um [$box yMax]] + $halo_y }]
    foreach other [$block getInsts] {
      if { [[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED} } {
        continue
      }
      set cell [$other getBBox]
      if { [um [$cell xMax]] > $x_low + 1e-6 && [um [$cell xMin]] < $x_high - 1e-6 &&
           [um [$cell yMax]] > $y_low + 1e-6 && [um [$cell yMin]] < $y_high - 1e-6 } {
        incr intruders
      }
    }
  }
  if { $intruders > 0 } {
    fail "$intruders cells inside the SRAM keep-outs"
  } else {
    pass "SRAM keep-outs of $halo_x by $halo_y um are clear"
  }
} else {
  # a four-by-two array of banks, north row u_bank_0..3 from the west
  set banks {}
  foreach inst $macros {
    if { [regexp {^u_bank_([0-7])$} [$inst getName] -> index] } {
      lappend banks [list $index $inst]
    }
  }
  if { [llength $banks] != 8 } {
    fail "[llength $banks] banks placed, eight expected"
  } else {
    set banks [lsort -integer -index 0 $banks]
    set faults 0
    for { set index 0 } { $index < 8 } { incr index } {
      set inst [lindex $banks $index 1]
      set box [$inst getBBox]
      if { [$inst getOrient] != "R0" } {
        fail "[$inst getName] is [$inst getOrient], R0 expected"
        incr faults
      }
      if { $index % 4 != 0 } {
        set left [[lindex $banks [expr { $index - 1 }] 1] getBBox]
        set channel [um [expr { [$box xMin] - [$left xMax] }]]
        if { $channel <= 0 || $channel > $channel_limit || [$box yMin] != [$left yMin] } {
          fail [format "%s: channel of %.3f um to its west neighbour" [$inst getName] $channel]
          incr faults
        }
      }
      if { $index >= 4 } {
        set above [[lindex $banks [expr { $index - 4 }] 1] getBBox]
        set channel [um [expr { [$above yMin] - [$box yMax] }]]
        if { $channel <= 0 || $channel > $channel_limit || [$box xMin] != [$above xMin] } {
          fail [format "%s: channel of %.3f um to the bank north of it" [$inst getName] $channel]
          incr faults
        }
      }
    }
    if { $faults == 0 } {
      pass "eight banks in four columns and two rows, channels at most $channel_limit um"
    }
  }
}


## pins

set pin_layer_ns [setting PIN_LAYER_NORTH_SOUTH]
set pin_layer_ew ""
if { $level == "rob_top" } {
  set pin_layer_ew [setting PIN_LAYER_EAST_WEST]
}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
    continue
  }
  set name [$bterm getName]
  foreach { pattern wanted } $pin_sides {
    if { [regexp "^$pattern" $name] } {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box yMax] == [$die yMax] } {
        set side north
      } elseif { [$box yMin] == [$die yMin] } {
        set side south
      } elseif { [$box xMax] == [$die xMax] } {
        set side east
      } elseif { [$box xMin] == [$die xMin] } {
        set side west
      } else {
        set side inside
      }
      set layer_wanted [expr { $side == "north" || $side == "south" ? $pin_layer_ns : $pin_layer_ew }]
      if { ($wanted != "any" && $side != $wanted) || $side == "inside" || $layer != $layer_wanted } {
        fail "pin $name on the $side edge on $layer"
        incr misplaced
      }
      incr pin_count
    }
  }
}
if { $misplaced == 0 } {
  pass "$pin_count pins on their edges and layers"
}

# the clock pin sits at the middle of the north edge
set clock_pin [$block findBTerm clk]
if { $clock_pin != "NULL" } {
  set box [$clock_pin getBBox]
  set offset [um [expr { ([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2 }]]
  if { abs($offset) > 2.0 } {
    fail [format "clk is %.2f um from the middle of the north edge" $offset]
  } else {
    pass [format "clk %.2f um from the middle of the north edge" $offset]
  }
}


## routing layers

set tech [ord::get_db_tech]
set top_routing [$tech findLayer $top_layer]
if { [setting MAX_ROUTING_LAYER] != $top_layer } {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the level routes to $top_layer"
} else {
  pass "routing layers up to $top_layer"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > [$top_routing getRoutingLevel] } {
        incr high_shapes
      }
    }
  }
}
if { $high_shapes > 0 } {
  fail "$high_shapes power grid shapes above $top_layer"
} else {
  pass "power grid within $top_layer"
}


## scan

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst $iterm]
    }
  }
  return {}
}

proc clock_root { net } {
  set driver [driver_of $net]
  if { [lindex $driver 0] == "port" } {
    return [lindex $driver 1]
  }
  if { [lindex $driver 0] != "inst" } {
    return ""
  }
  set inst [[lindex $driver 1] getInst]
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    set input [$inst findITerm CLK]
  } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
    set input [$inst findITerm A]
  } else {
    return ""
  }
  if { [$input getNet] == "NULL" } {
    return ""
  }
  return [clock_root [$input getNet]]
}

# Flops: scan flops unless named as synchronizer stages
set excluded_patterns {}
if { [dict exists $settings SCAN_EXCLUDE_INSTS] } {
  set excluded_patterns [dict get $settings SCAN_EXCLUDE_INSTS]
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    set allowed 0
    foreach pattern $excluded_patterns {
      if { [string match $pattern [$inst getName]] } {
        set allowed 1
      }
    }
    if { !$allowed } {
      lappend plain_flops [$inst getName]
    }
  }
}
if { [llength $plain_flops] > 0 } {
  fail "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
} else {
  pass "$scan_flops scan flops, every other flop a synchronizer stage"
}

# Next stage of a chain behind a net, looking through the buffers and
# inverter pairs that repair puts in: a flop's SI, a bank's scan_in, or the
# chain's own scan_out
proc chain_step { net out_name } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if { [$bterm getName] == $out_name } {
        return [list end "" $current]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" && [string match SDF* [[$inst getMaster] getName]] } {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        return [list block $inst [[$inst findITerm [regsub scan_in $pin scan_out]] getNet]]
      }
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

if { $stage == "placed" } {
  # Each chain from scan_in[i] through SI and QN to scan_out[i], with buffers
  set chained 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in(\[[0-9]+\])?$} [$bterm getName] -> index] } {
      continue
    }
    set out_name "scan_out$index"
    set net [$bterm getNet]
    set length 0
    set roots {}
    set through_block 0
    set seen [dict create]
    while { $net != "NULL" } {
      set step [chain_step $net $out_name]
      if { $step == {} } {
        break
      }
      lassign $step kind inst next
      if { $kind == "flop" } {
        incr length
        dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
      } elseif { $kind == "block" } {
        set through_block 1
      }
      if { $kind == "end" || [dict exists $seen [$next getName]] } {
        set net $next
        break
      }
      dict set seen [$next getName] 1
      set net $next
    }
    set ends [expr { $net == "NULL" ? {} : [lmap b [$net getBTerms] { $b getName }] }]
    if { [lsearch -exact $ends $out_name] < 0 } {
      fail "chain [$bterm getName] does not reach $out_name"
    } elseif { $through_block } {
      pass "chain [$bterm getName] passes through a bank to $out_name"
    } elseif { $length > $chain_limit || [dict size $roots] != 1 } {
      fail "chain [$bterm getName]: $length flops on clocks [dict keys $roots]"
    } else {
      pass "chain [$bterm getName]: $length flops on [dict keys $roots]"
      incr chained $length
    }
    incr chains
  }
  if { $chained != $scan_flops } {
    fail "$chained of $scan_flops scan flops are on the level's own chains"
  } else {
    pass "all $scan_flops scan flops on $chains chains"
  }

  # scan_en reaches every scan enable pin through buffers, with none left bare
  set port_net [[$block findBTerm scan_en] getNet]
  set pending [list $port_net]
  set enables 0
  set bare 0
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr enables
        # an enable pin straight on the port has no buffer ahead of it
        if { $net == $port_net } {
          set bare 1
        }
      }
    }
  }
  set expected 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SE] != "NULL" || [$inst findITerm scan_en] != "NULL" } {
      incr expected
    }
  }
  if { $enables != $expected || $bare } {
    fail "scan_en reaches $enables of $expected enable pins, [expr { $bare ? "unbuffered" : "buffered" }]"
  } else {
    pass "scan_en reaches all $enables enable pins through its buffer tree"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $level $stage FAILED, $failures faults"
  exit 1
}
puts "check_floorplan: $level $stage passed"
