# Named hold ends: one pad on each listed end's shortest path

# Each line of FILE names an instance pin first; # starts a comment. The
# end gets one CELL on its shortest path at the fast corner, at the pin
# nearest the end through which every path still has SETUP_MIN of setup,
# so that the pad delays the short branch and not the end's latest one.
# Returns the pads placed and the ends left without one.
proc pad_hold_ends {file cell setup_min label} {
  set pads 0
  set left 0
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set end [get_pins -quiet $name]
    if {$end eq ""} {
      puts "$label: named hold end $name is not in this level"
      incr left
      continue
    }
    set path [lindex [find_timing_paths -to $end -path_delay min -scene fast] 0]
    set where ""
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup >= $setup_min} {
        set where $pin
        break
      }
    }
    if {$where eq ""} {
      puts "$label: named hold end $name: no pin on its shortest path with room for a pad"
      incr left
      continue
    }
    puts [format "%s: named hold end %s: pad before %s (setup through it %.1f)" $label $name \
      [get_full_name $where] [get_property $where slack_max]]
    insert_buffer -buffer_cell $cell -load_pins [list $where] -buffer_name hold_end_pad -net_name hold_end_pad
    incr pads
  }
  return [list $pads $left]
}
