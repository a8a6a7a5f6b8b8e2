# rob_bank constraints (ps, fF)

# mode
# Sign-off names func or shift. The layout flow names none and gets the
# functional clocks with scan enable left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rob_bank.sdc: no mode $mode (func, shift or flow)"
}

# The 1.25 GHz revision and trial synthesis give their own period here.
set core_period 833.3
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set shift_period 10000.0


## clk

if {$mode ne "shift"} {
  create_clock -name clk -period $core_period [get_ports clk]
} else {
  create_clock -name clk -period $shift_period [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macro has a typical view only, so its arcs carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable is held low in functional operation and high through shift,
# and it switches only while the clocks are stopped.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# Timing views are written without the drivers, because the view would
# otherwise count the clock port's driving cell into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]


## top-to-bank and bank-to-top ports

# Every path between the top and a bank is a top register, a repeated wire
# and a bank register, so each budget is what the top spends outside the pin.
# Figures are at SS with the top's floorplan (wires about 0.62 ps/um repeated).
set clock_to_q 55
set first_repeater 40
set skew 30
set capture 25
set validation 150
# north band to the farthest bank pin, about 300 um routed
set wire_band 185
# east strip to the south-west bank, about 470 um routed
set wire_east 290

# entry write, accepts and the registered core reset (north band)
set band_in [expr {$clock_to_q + $first_repeater + $wire_band + $skew}]
set_input_delay {*}$outside -max $band_in [get_ports {wr_* take_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {wr_* take_* rst_n}]

# broadcast, validated next to the resolution registers and then wired
set broadcast_in [expr {$clock_to_q + $validation + $wire_east + $skew}]
set_input_delay {*}$outside -max $broadcast_in [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# candidates to the merge's arrival registers (north band)
set band_out [expr {$wire_band + $capture + $skew}]
set_output_delay {*}$outside -max $band_out [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]


## scan

# The top passes scan ports straight to its own pins, which carry half the
# period outside, so the bank sees that share plus the top's wire. Each
# bank's scan pins sit on the top edge nearest to it, and the longest such
# wire runs from the south edge over a bank of the south row to its north
# edge, about 110 um routed.
set wire_scan 70
if {$mode ne "shift"} {
  set scan_budget [expr {0.5 * $core_period + $wire_scan}]
} else {
  set scan_budget [expr {0.5 * $shift_period + $wire_scan}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable and scan inputs are static in functional operation. The flow
# leaves them free so that hold is repaired on the shift paths too, but
# repairs no setup from them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en scan_in*}]
}
