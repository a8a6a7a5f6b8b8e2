# Before the clock tree: clock wire values, macro clock pins off the clock

# The platform estimates clock wires at the M2 to M4 average, which is far
# above the M5 that the tree is routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Slew limit at the register clock pins for the tree builder: sign-off holds
# them to 60 ps at the typical corner, and the tree is built at the slow one
set_max_transition -clock_path $::env(CLOCK_MAX_SLEW) [all_clocks]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and hold repair would then pay for the gap.
# Their clock pins come off the clock here and go onto the register tree
# once it is built (clock_attach.tcl).
set ::detached_clock_pins {}
if {[info exists ::env(CLOCK_LEAF_MACROS)]} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach net [get_nets -quiet -of_objects [get_property $clock sources]] {
      lappend clock_nets [get_full_name $net]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set listed 0
    foreach pattern $::env(CLOCK_LEAF_MACROS) {
      if {[string match $pattern [$master getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $clock_nets} {
        continue
      }
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock pins taken off the clock for the tree: [llength $::detached_clock_pins]"
}
