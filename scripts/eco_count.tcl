#!/usr/bin/env tclsh
# Counts the instances that an ECO round changed, from its DEF and its start's
#
# tclsh scripts/eco_count.tcl START.def ROUND.def LIMIT UNCOUNTED RECORD LABEL
#
# LIMIT is the share of the start's instances, in percent, that the round
# may add or move. UNCOUNTED lists master patterns (fill, taps) that are
# neither counted nor compared. The record gets one line, which is also
# printed, and the exit status is 1 above the limit.

if {[llength $argv] != 6} {
  puts stderr "usage: eco_count.tcl START.def ROUND.def LIMIT UNCOUNTED RECORD LABEL"
  exit 2
}
lassign $argv start_def round_def limit uncounted record_file label

# Placed instances of a DEF: name -> {master x y orient}
proc read_components {path uncounted} {
  set handle [open $path]
  set components [dict create]
  set inside 0
  set statement ""
  set expected -1
  set total 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> expected]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" [string trimleft $line]]} {
      set inside 2
      break
    }
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} {
      continue
    }
    # Split on blanks, not by a regular expression, which is slow on large DEFs
    set tokens [lsearch -all -inline -not -exact [split $statement] {}]
    set statement ""
    if {[lindex $tokens 0] ne "-" || [llength $tokens] < 4} {
      close $handle
      error "$path: unreadable component: [join $tokens]"
    }
    lassign $tokens dash name master
    incr total
    set skip 0
    foreach pattern $uncounted {
      if {[string match $pattern $master]} {
        set skip 1
        break
      }
    }
    if {$skip} {
      continue
    }
    dict set components $name [list $master {} {} {}]
    foreach status {PLACED FIXED COVER} {
      set place [lsearch -exact $tokens $status]
      if {$place >= 0} {
        lassign [lrange $tokens $place+2 $place+5] x y bracket orient
        dict set components $name [list $master $x $y $orient]
        break
      }
    }
  }
  close $handle
  if {$inside != 2} {
    error "$path: no complete COMPONENTS section"
  }
  if {$total != $expected} {
    error "$path: COMPONENTS gives $expected, the section holds $total"
  }
  return $components
}

# Masters of one function and size at another threshold share the name up
# to the threshold suffix
proc threshold_stem {master} {
  regsub {_(R|L|SL)$} $master "" stem
  return $stem
}

if {[catch {
  set start [read_components $start_def $uncounted]
  set round [read_components $round_def $uncounted]
} message]} {
  puts stderr "eco_count: $message"
  exit 2
}

set instances [dict size $start]
if {$instances == 0} {
  puts stderr "eco_count: $start_def has no counted instances"
  exit 2
}

set added 0
set removed 0
set moved 0
set resized 0
set swapped 0
dict for {name now} $round {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  lassign $now new_master new_x new_y new_orient
  if {$x ne $new_x || $y ne $new_y || $orient ne $new_orient} {
    incr moved
  }
  if {$master ne $new_master} {
    if {[threshold_stem $master] eq [threshold_stem $new_master]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
dict for {name was} $start {
  if {![dict exists $round $name]} {
    incr removed
  }
}

set changed [expr {$added + $moved}]
set share [expr {100.0 * $changed / $instances}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
set line [format "%s: %d instances at the start, %d added, %d removed, %d moved, %d resized, %d threshold swaps; added or moved %d (%.2f%%, limit %s%%): %s" \
  $label $instances $added $removed $moved $resized $swapped $changed $share $limit $verdict]

set handle [open $record_file w]
puts $handle $line
close $handle
puts "eco_count: $line"
exit [expr {$verdict eq "pass" ? 0 : 1}]
