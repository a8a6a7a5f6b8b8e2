# Floorplan, threshold and layer targets of one level, on the DEF of a stage
#
# openroad -exit scripts/check_targets.tcl, with TARGETS_LEVEL, TARGETS_STAGE
# (floorplan, placed or routed), TARGETS_DEF, TARGETS_LEFS and TARGETS_SETTINGS.

set failures 0
proc report { ok message } {
  global failures
  if { $ok } {
    puts "check_targets: PASS $message"
  } else {
    puts "check_targets: FAIL $message"
    incr failures
  }
}

set level $::env(TARGETS_LEVEL)
set stage $::env(TARGETS_STAGE)
foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_targets: $level, $stage stage, [file tail $::env(TARGETS_DEF)]"

# Targets of the specification
set utilization_target 56.0
set utilization_window 2.0
set aspect_target 1.5
set channel_limit 12.0
set slvt_limit 25.0
set top_layer [expr { $level == "rob_bank" ? "M6" : "M7" }]


## outline

set die_points 0
set handle [open $::env(TARGETS_DEF)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^DIEAREA(.*);} $line -> points] } {
    set die_points [regexp -all {\(} $points]
    break
  }
}
close $handle
report [expr { $die_points == 2 }] "die outline is a rectangle ($die_points corner points)"

set core [$block getCoreArea]
set width [expr { double([$core dx]) / $dbu }]
set height [expr { double([$core dy]) / $dbu }]

# cells, taps and macros over the core; fill and decap do not count
set area 0.0
set cells 0
set slvt 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    if { $name == "rob_bank" } {
      lappend banks $inst
    }
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
}
set utilization [expr { 100.0 * $area / ($width * $height) }]

if { $level == "rob_bank" } {
  set aspect [expr { $height / $width }]
  report [expr { abs($aspect - $aspect_target) <= 0.01 }] \
    [format "core %.3f x %.3f um, aspect %.3f, target %.1f" $width $height $aspect $aspect_target]
  if { $stage == "floorplan" } {
    report [expr { abs($utilization - $utilization_target) <= $utilization_window }] \
      [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_window]
  } else {
    # Placement adds repair buffers and the scan enable tree, so the outline
    # is judged at the floorplan and this figure only shows the growth.
    puts [format "check_targets: utilization %.1f%% at the %s stage (not judged; the floorplan is)" $utilization $stage]
  }
}


## channels between banks

# Each bank's nearest neighbour to the east and to the south, among the
# banks that share part of its row or column
proc overlap { low_a high_a low_b high_b } {
  return [expr { min($high_a, $high_b) - max($low_a, $low_b) > 0 }]
}

if { $level == "rob_top" } {
  report [expr { [llength $banks] == 8 }] "[llength $banks] bank instances"
  set widest 0.0
  set gaps 0
  foreach bank $banks {
    set box [$bank getBBox]
    set east ""
    set south ""
    foreach other $banks {
      set other_box [$other getBBox]
      if { [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] } {
        set gap [expr { double([$other_box xMin] - [$box xMax]) / $dbu }]
        if { $gap >= 0 && ($east == "" || $gap < $east) } {
          set east $gap
        }
      }
      if { [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] } {
        set gap [expr { double([$box yMin] - [$other_box yMax]) / $dbu }]
        if { $gap >= 0 && ($south == "" || $gap < $south) } {
          set south $gap
        }
      }
    }
    foreach gap [list $east $south] {
      if { $gap != "" } {
        incr gaps
        set widest [expr { max($widest, $gap) }]
      }
    }
  }
  report [expr { $gaps == 10 && $widest <= $channel_limit }] \
    [format "%d channels between banks, widest %.3f um, limit %.0f um" $gaps $widest $channel_limit]
}


## threshold mix

set share [expr { $cells > 0 ? 100.0 * $slvt / $cells : 100.0 }]
report [expr { $cells > 0 && $share <= $slvt_limit }] \
  [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]


## routing layers

# The flow's own setting; wires above it on a routed level are the
# sign-off routing check's to find.
set max_layer ""
set handle [open $::env(TARGETS_SETTINGS)]
foreach line [split [read $handle] \n] {
  regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> max_layer
}
close $handle
report [expr { $max_layer == $top_layer }] "MAX_ROUTING_LAYER is '$max_layer', target $top_layer"

if { $failures > 0 } {
  puts "check_targets: $level $stage FAILED, $failures faults"
  exit 1
}
puts "check_targets: $level $stage passed"
