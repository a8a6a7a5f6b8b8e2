# Figures of a saved stage, one 'name value' line each, then the worst paths

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# wire estimate of the stage
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
} elseif {[string match "5_1*" $stage]} {
  estimate_parasitics -global_routing
} else {
  # timing takes extracted parasitics through SPEF
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

set report [open $::env(REPORT_FILE) w]
proc figure {name value} {
  upvar report report
  puts $report [format "%-32s %s" $name $value]
}
figure stage $stage
figure wire_estimate [expr {$stage eq "4_cts" ? "placement" : [string match "5_1*" $stage] ? "global_route" : "extracted"}]

## slack at each corner (ps)

foreach corner $::env(CORNERS) {
  figure setup_wns_$corner [format %.1f [worst_slack -max -scene $corner]]
  figure setup_tns_$corner [format %.1f [total_negative_slack -max -scene $corner]]
  figure hold_wns_$corner [format %.1f [worst_slack -min -scene $corner]]
  figure hold_tns_$corner [format %.1f [total_negative_slack -min -scene $corner]]
}

# failing endpoints by name, setup and hold, for the pending list
set failing {}
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max -0.0001 -digits 1
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> pin required arrival slack]} {
      dict set failing $pin,$side $slack
    }
  }
}
figure failing_endpoints [dict size $failing]

## clock tree at each corner: earliest and latest register clock arrival (ps)

# With the blocks' own tree delays from their timing views as well, where
# a hardened block is a sink
foreach corner $::env(CORNERS) {
  foreach {kind option} {latency {} latency_with_blocks -include_internal_latency} {
    with_output_to_variable text {
      report_clock_latency -scenes $corner -digits 1 {*}$option
    }
    set clock ""
    set edge ""
    foreach line [split $text \n] {
      regexp {^Clock (\S+)} $line -> clock
      regexp {^(rise|fall) ->} $line -> edge
      if {$edge ne "rise"} {
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        figure ${kind}_${clock}_$corner "$early $late"
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
        figure ${kind}_spread_${clock}_$corner $skew
      }
    }
  }
}

## slew and load limits

with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators
}
set limit_violations 0
foreach line [split $text \n] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr limit_violations
  }
}
figure slew_load_violations $limit_violations

## constraints

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set unconstrained 0
set unclocked 0
set section ""
foreach line [split $text \n] {
  if {[regexp -nocase {unconstrained} $line]} {
    set section unconstrained
  } elseif {[regexp -nocase {no clock|unclocked} $line]} {
    set section unclocked
  } elseif {[regexp {^\s+\S} $line] && $section ne ""} {
    incr $section
  }
}
figure unconstrained_endpoints $unconstrained
figure unclocked_register_pins $unclocked

## cells, macros and supplies

set cells 0
set area 0.0
set macros_outside 0
set unsupplied 0
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr macros_outside
    }
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  foreach iterm [$inst getITerms] {
    if {[$master isFiller]} {
      break
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
figure cells $cells
figure cell_area_um2 [format %.1f $area]
figure illegal_macros $macros_outside
figure unconnected_supply_pins $unsupplied

## wiring

if {[string match "5_1*" $stage] || $stage eq "4_cts"} {
  figure unrouted_nets n/a
} else {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  figure unrouted_nets $unrouted
  # the router's count after its last iteration, from the route and the
  # repair on the routed database, in that order
  set violations missing
  foreach log_name {5_2_route 5_4_route_eco} {
    set log_file $::env(LOG_DIR)/$log_name.log
    if {![file exists $log_file]} {
      continue
    }
    set handle [open $log_file]
    foreach line [split [read $handle] \n] {
      regexp {Number of violations = ([0-9]+)} $line -> violations
    }
    close $handle
  }
  figure router_violations $violations
}

foreach {key slack} $failing {
  puts $report [format "failing %-60s %.1f" $key $slack]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
