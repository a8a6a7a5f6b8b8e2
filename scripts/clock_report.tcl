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

    ## register-file clock pins

    # The register files are sinks of each bank's tree, behind a clock gate
    # of their own in release 1.2 or on a leaf buffer before it. Each clock
    # pin must be reached, and is listed with its distance from the bank
    # registers' mean.
    set macro_pins {}
    foreach cell [get_cells -hierarchical -quiet -filter "is_memory == 1"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        lappend macro_pins $pin
      }
    }
    lassign [stats $bank_latency] bank_count low bank_mean high
    set unreached 0
    set macro_latency {}
    foreach pin $macro_pins {
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        incr unreached
        continue
      }
      lappend macro_latency $arrival
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      puts [format "clock_report: %s clk: %s at %.1f ps, %+.1f ps from the bank registers' mean, driven by %s" \
        $corner [get_full_name $pin] $arrival [expr { $arrival - $bank_mean }] [get_property $driver ref_name]]
    }
    lassign [stats $macro_latency] macro_count low mean high
    report [expr { $macro_count > 0 && $unreached == 0 }] \
      [format "clk: %d register-file clock pins reached, %d not, at %.1f to %.1f ps" $macro_count $unreached $low $high]

    ## bank interfaces

    # For each bank and port group, the top's registers at one end and the
    # bank's at the other, clock gates left out; the skew is the capture
    # side's mean minus the launch side's.
    foreach bank $banks {
      set name [get_full_name $bank]
      foreach { group direction } { wr_ out take_ out bc_ out cand_ in } {
        set pins [get_pins -quiet $name/${group}*]
        if { [llength $pins] == 0 } {
          report 0 "clk: $name has no ${group} pins"
          continue
        }
        if { $direction == "out" } {
          set top_ends [get_fanin -to $pins -startpoints_only -flat]
          set bank_ends [get_fanout -from $pins -endpoints_only -flat]
        } else {
          set bank_ends [get_fanin -to $pins -startpoints_only -flat]
          set top_ends [get_fanout -from $pins -endpoints_only -flat]
        }
        set sides {}
        foreach ends [list $top_ends $bank_ends] {
          set arrivals {}
          set names {}
          foreach cell [get_cells -quiet -of_objects $ends] {
            if { ![string match ICG* [get_property $cell ref_name]] } {
              lappend names [get_full_name $cell]
            }
          }
          foreach cell [lsort -unique $names] {
            foreach pin [get_pins -quiet $cell/* -filter "is_clock == 1"] {
              lappend arrivals [get_property $pin arrival_max_rise]
            }
          }
          lappend sides [stats $arrivals]
        }
        lassign [lindex $sides 0] top_count top_low top_mean top_high
        lassign [lindex $sides 1] bank_count bank_low bank_mean bank_high
        if { $top_count == 0 || $bank_count == 0 } {
          report 0 "clk: $name ${group}: no registers found on one side ($top_count top, $bank_count bank)"
          continue
        }
        if { $direction == "out" } {
          set skew [expr { $bank_mean - $top_mean }]
        } else {
          set skew [expr { $top_mean - $bank_mean }]
        }
        puts [format "clock_report: %s clk: %s %-5s %-3s top %4d at %.1f-%.1f, bank %5d at %.1f-%.1f ps, skew %+.1f ps" \
          $corner $name $group $direction $top_count $top_low $top_high $bank_count $bank_low $bank_high $skew]
      }
    }
  }
}

if { $failures > 0 } {
  exit 1
}
