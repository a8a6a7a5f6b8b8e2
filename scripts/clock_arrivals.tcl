# Clock arrival at every register and macro clock pin of a routed level, one corner

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# One line a clock pin: kind, pin, latest and earliest rising arrival (ps).
# Macros' pins are those on clock nets. Clock gates' enables follow with
# their setup and hold slack, since a gate samples its enable against its
# own clock pin.
proc arrival_line {out kind pin} {
  puts $out [format "%s\t%s\t%.3f\t%.3f" $kind [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set out [open $::env(ARRIVAL_OUT) w]
set registers 0
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    arrival_line $out register $pin
    incr registers
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      arrival_line $out macro [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      incr macro_pins
    }
  }
}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate]} {
    continue
  }
  arrival_line $out gate_clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  puts $out [format "gate_enable_slack\t%s\t%.3f\t%.3f" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
puts "clock_arrivals: $registers register and $macro_pins macro clock pins, corner $::env(ARRIVAL_CORNER)"
if {$registers == 0 || $macro_pins == 0} {
  error "clock_arrivals: no clock pins found"
}
