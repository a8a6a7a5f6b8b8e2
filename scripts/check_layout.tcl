#!/usr/bin/env tclsh
# Holds a routed level's stage report and logs to what CI allows
#
# tclsh scripts/check_layout.tcl LEVEL REPORT PENDING LOG...
#
# REPORT is the 'name value' file that flow/common/stage_report.tcl writes
# for the routed stage, PENDING is signoff/pending, and each LOG is a stage
# log that read the constraints. Negative slack passes only where PENDING
# lists LEVEL:slack, router violations only where it lists LEVEL:routing.
# Every other fault fails, as does a figure that is missing or unreadable.

if {[llength $argv] < 3} {
  puts stderr "usage: check_layout.tcl LEVEL REPORT PENDING LOG..."
  exit 2
}
set logs [lassign $argv level report_file pending_file]
set failures 0

proc fail {message} {
  global failures level
  puts "check_layout: $level FAIL $message"
  incr failures
}

proc pass {message} {
  global level
  puts "check_layout: $level pass $message"
}

# report figures
set figures [dict create]
if {[catch {open $report_file} handle]} {
  fail "no stage report $report_file"
} else {
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(.*\S)\s*$} $line -> name value] && $name ne "failing"} {
      dict set figures $name $value
    }
  }
  close $handle
}

proc figure {name} {
  global figures
  if {![dict exists $figures $name]} {
    fail "figure $name is missing from the report"
    return ""
  }
  return [dict get $figures $name]
}

proc is_number {value} {
  return [string is double -strict $value]
}

# pending rows: a key with glob characters, then its text
set pending {}
if {[catch {open $pending_file} handle]} {
  fail "no pending list $pending_file"
} else {
  foreach line [split [read $handle] \n] {
    if {[regexp {^([A-Za-z0-9_*?]+:[A-Za-z0-9_*?/]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc listed {check} {
  global pending level
  foreach key $pending {
    if {[string match $key $level:$check]} {
      return 1
    }
  }
  return 0
}

## the routed stage itself

set stage [figure stage]
if {$stage ne "" && $stage ne "5_route"} {
  fail "report is of stage $stage, not the routed one"
}

## faults that nothing excuses

foreach name {unconstrained_endpoints unclocked_register_pins illegal_macros
              unconnected_supply_pins unrouted_nets} {
  set value [figure $name]
  if {$value eq ""} {
    continue
  }
  if {![string is integer -strict $value]} {
    fail "$name reads '$value'"
  } elseif {$value != 0} {
    fail "$name $value"
  } else {
    pass "$name 0"
  }
}

# constraints that match nothing, as the timer reported them while reading
set unmatched 0
foreach log_file $logs {
  if {[catch {open $log_file} handle]} {
    fail "no log $log_file"
    continue
  }
  foreach line [split [read $handle] \n] {
    if {[regexp {\[WARNING STA-[0-9]+\] .* not found} $line]} {
      incr unmatched
      if {$unmatched <= 5} {
        puts "check_layout: $level   $line"
      }
    }
  }
  close $handle
}
if {$unmatched} {
  fail "$unmatched constraint objects match nothing"
} else {
  pass "every constraint object matches"
}

## faults that signoff/pending may list

set violations [figure router_violations]
if {$violations ne ""} {
  if {![string is integer -strict $violations]} {
    fail "router_violations reads '$violations'"
  } elseif {$violations == 0} {
    pass "router_violations 0"
  } elseif {[listed routing]} {
    pass "router_violations $violations, listed in pending"
  } else {
    fail "router_violations $violations, not listed in pending"
  }
}

set negative {}
foreach name [dict keys $figures {*_wns_*}] {
  set value [dict get $figures $name]
  if {![is_number $value]} {
    fail "$name reads '$value'"
  } elseif {$value < 0} {
    lappend negative "$name $value"
  }
}
if {![llength [dict keys $figures {setup_wns_*}]] || ![llength [dict keys $figures {hold_wns_*}]]} {
  fail "no setup or hold figure in the report"
} elseif {![llength $negative]} {
  pass "no negative slack"
} elseif {[listed slack]} {
  pass "negative slack ([join $negative {, }]), listed in pending"
} else {
  fail "negative slack ([join $negative {, }]), not listed in pending"
}

if {$failures} {
  puts "check_layout: $level FAILED ($failures)"
  exit 1
}
puts "check_layout: $level PASSED"
