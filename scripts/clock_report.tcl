# Clock insertion and skew of rob_top across both levels, on the flat design
#
# The variables of scripts/flat_timing_load.tcl, with FLAT_CLOCKS set to
# propagated, and CLOCK_BANK_SKEW_PS: the budget for the offset between the
# top's registers and the banks' (the bank port budgets).

source [file join [file dirname [info script]] flat_timing_load.tcl]

set failures 0
proc report { ok message } {
  global failures corner
  set verdict [expr { $ok ? "PASS" : "FAIL" }]
  if { !$ok } {
    incr failures
  }
  puts "clock_report: $verdict $corner $message"
}

# Sinks on a net other than clock buffers and inverters
proc direct_sinks { net } {
  set sinks 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    if { ![regexp {^(BUF|CKINV|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      incr sinks
    }
  }
  return $sinks
}

proc stats { values } {
  set count [llength $values]
  if { $count == 0 } {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [list $count [lindex $sorted 0] [expr { $total / $count }] [lindex $sorted end]]
}

foreach clock { clk ring_clk } {

  ## tree

  # Before the tree is built every register hangs on the port's net, or on
  # a bank's clock net behind its pin.
  set port_net [get_nets -of_objects [get_ports $clock]]
  set hanging [direct_sinks $port_net]
  if { $clock == "clk" } {
    foreach bank $banks {
      incr hanging [direct_sinks [get_nets [get_full_name $bank]/clk]]
    }
  }
  if { $hanging > 0 } {
    report 0 "$clock: no clock tree, $hanging sinks hang on the clock port's nets"
    continue
  }
  report 1 "$clock: clock tree built, no sink on the clock port's nets"

  ## insertion delay and skew

  set top_latency {}
  set bank_latency {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if { [string match u_bank_* [get_full_name $pin]] } {
      lappend bank_latency $latency
    } else {
      lappend top_latency $latency
    }
  }
  foreach { group values } [list "top registers" $top_latency "bank registers" $bank_latency \
                               "all registers" [concat $top_latency $bank_latency]] {
    lassign [stats $values] count low mean high
    if { $count > 0 } {
      puts [format "clock_report: %s %s: %s %d, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $corner $clock $group $count $low $mean $high [expr { $high - $low }]]
    }
  }

  if { $clock == "clk" } {
    foreach bank $banks {
      set pin [get_pins [get_full_name $bank]/clk]
      puts [format "clock_report: %s clk: %s/clk at %.1f ps" $corner [get_full_name $bank] \
        [get_property $pin arrival_max_rise]]
    }
    lassign [stats $top_latency] top_count low top_mean high
    lassign [stats $bank_latency] bank_count low bank_mean high
    set offset [expr { $bank_mean - $top_mean }]
    report [expr { abs($offset) <= $::env(CLOCK_BANK_SKEW_PS) }] \
      [format "clk: bank registers %.1f ps from the top's on average, budget %s ps" $offset $::env(CLOCK_BANK_SKEW_PS)]
  }
}

if { $failures > 0 } {
  exit 1
}
