# rob_top constraints (ps, fF)

# mode
# Sign-off names func or shift. The layout flow names none and gets the
# functional clocks with scan enable left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rob_top.sdc: no mode $mode (func, shift or flow)"
}

# The 1.25 GHz revision and trial synthesis give their own period here.
set core_period 833.3
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set ring_period 10000.0
set shift_period 10000.0


## clocks

if {$mode ne "shift"} {
  create_clock -name clk -period $core_period [get_ports clk]
} else {
  create_clock -name clk -period $shift_period [get_ports clk]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is held low in functional operation and high through shift,
# and it switches only while the clocks are stopped.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# A bank's even candidate always has an even entry index and its odd
# candidate an odd one, so the lowest index bit of each is tied in the bank
# and its view has no arc to it.
set_case_analysis 0 [get_pins {u_bank_*/cand_entry[0]}]
set_case_analysis 1 [get_pins {u_bank_*/cand_entry[6]}]

# drivers and loads
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Shares of the period spent outside the block. In shift every port but
# the ring's carries half the shift period.
if {$mode ne "shift"} {
  set clk_period $core_period
  set share {resolve 0.65 disp_in 0.45 disp_out 0.50 free_in 0.45 free_out 0.50 lsu 0.40 scan 0.50}
} else {
  set clk_period $shift_period
  set share {resolve 0.50 disp_in 0.50 disp_out 0.50 free_in 0.50 free_out 0.50 lsu 0.50 scan 0.50}
}


## clk interfaces

# resolution and kill in, tag allocation out (east edge)
set resolve_in [get_ports {res_br_* res_ld_* res_kill_*}]
set resolve_out [get_ports res_alloc_*]
set_input_delay {*}$core_outside -max [expr {[dict get $share resolve] * $clk_period}] $resolve_in
set_input_delay {*}$core_outside -min 0 $resolve_in
set_output_delay {*}$core_outside -max [expr {[dict get $share resolve] * $clk_period}] $resolve_out
set_output_delay {*}$core_outside -min 0 $resolve_out

# dispatch from rename, ready and entry numbers back (north edge)
set dispatch_in [get_ports {disp_valid* disp_branch* disp_load* disp_rel_valid* disp_rel_preg* disp_lsq* disp_exc*}]
set dispatch_out [get_ports {disp_ready disp_entry_valid* disp_entry*}]
set_input_delay {*}$core_outside -max [expr {[dict get $share disp_in] * $clk_period}] $dispatch_in
set_input_delay {*}$core_outside -min 0 $dispatch_in
set_output_delay {*}$core_outside -max [expr {[dict get $share disp_out] * $clk_period}] $dispatch_out
set_output_delay {*}$core_outside -min 0 $dispatch_out

# free return and credits (north edge)
set free_in [get_ports free_credit*]
set free_out [get_ports {free_valid* free_entry* free_rel_valid* free_rel_preg* free_killed*}]
set_input_delay {*}$core_outside -max [expr {[dict get $share free_in] * $clk_period}] $free_in
set_input_delay {*}$core_outside -min 0 $free_in
set_output_delay {*}$core_outside -max [expr {[dict get $share free_out] * $clk_period}] $free_out
set_output_delay {*}$core_outside -min 0 $free_out

# commit records to the load-store unit (south edge)
set lsu_out [get_ports lsu_*]
set_output_delay {*}$core_outside -max [expr {[dict get $share lsu] * $clk_period}] $lsu_out
set_output_delay {*}$core_outside -min 0 $lsu_out


## scan

# The last scan chain is the ring's and shifts on ring_clk, and every other
# chain shifts on clk. Scan enable serves both and carries its budget on clk.
set chains 0
while {[llength [get_ports -quiet scan_in\[$chains\]]]} {
  incr chains
}
set last_chain [expr {$chains - 1}]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  set core_scan_in [concat $core_scan_in [get_ports scan_in\[$chain\]]]
  set core_scan_out [concat $core_scan_out [get_ports scan_out\[$chain\]]]
}
set scan_core [expr {[dict get $share scan] * $clk_period}]
set_input_delay {*}$core_outside -max $scan_core $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_core $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set ring_scan_in [get_ports scan_in\[$last_chain\]]
set ring_scan_out [get_ports scan_out\[$last_chain\]]
set scan_ring [expr {0.5 * $ring_period}]
set_input_delay {*}$ring_outside -max $scan_ring $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_ring $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Scan enable is static in functional operation. The flow leaves it free,
# so that hold is repaired on the shift paths too, but repairs no setup from
# it. Scan inputs keep their setup, which sign-off times in the functional
# mode against the same budget.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}


## ring_clk interfaces

# configuration ring (west edge), 4 ns each way in both modes
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out


## crossings and resets

# clk and ring_clk are asynchronous. Every crossing goes through a rob_sync
# handshake, so the data only needs to settle within one core period ahead
# of the synchronized request: bound it and drop the hold check. The bound
# is 800 ps, or the core period where that is shorter (the 1.30 GHz bin's
# 769.2 ps), so that it stays within one core period in every bin.
set crossing_max_delay 800
if {$core_period < $crossing_max_delay} {
  set crossing_max_delay $core_period
}
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# rst_n and ring_rst_n are asynchronous and reach only reset synchronizers,
# which assert at once and release on their own clock: bound the wire only.
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
