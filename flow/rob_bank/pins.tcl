# Bank pins, all on the north edge between the two SRAM keep-outs

source [file join [file dirname [info script]] .. common edge_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# span between the SRAM keep-outs
set sram_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_width [expr { max($sram_width, double([[$inst getMaster] getWidth]) / $dbu) }]
  }
}
set begin [expr { double([$core xMin]) / $dbu + $sram_width + $::env(MACRO_ROWS_HALO_X) }]
set end [expr { double([$core xMax]) / $dbu - $sram_width - $::env(MACRO_ROWS_HALO_X) }]
set middle [expr { ($begin + $end) / 2 }]

# even candidate and entry writes west of the clock, toward the even SRAM
set west [edge_pin_names {
  {cand_valid\[0\]} {cand_entry\[[0-5]\]} {cand_killed\[0\]}
  {cand_record\[([0-9]|[12][0-9]|3[0-3])\]}
  {take_accept\[0\]} {take_hold\[0\]} {take_late\[0\]}
  wr_valid {wr_entry.*} {wr_record.*} {wr_branch_mask.*} {wr_load_mask.*}
  rst_n
}]

# broadcast, scan and the odd candidate east of it, toward the odd SRAM
set east [edge_pin_names {
  scan_en {scan_in.*} {scan_out.*}
  {bc_kill.*} {bc_br.*} {bc_ld.*}
  {take_accept\[1\]} {take_hold\[1\]} {take_late\[1\]}
  {cand_valid\[1\]} {cand_entry\[([6-9]|1[01])\]} {cand_killed\[1\]}
  {cand_record\[(3[4-9]|[45][0-9]|6[0-7])\]}
}]

set layer $::env(PIN_LAYER_NORTH_SOUTH)
edge_pins north $layer $west $begin [expr { $middle - 0.5 }]
edge_pins north $layer clk [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
edge_pins north $layer $east [expr { $middle + 0.5 }] $end

# every port must have a place
set placed [concat $west $east clk]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 931 "bank pins: [$bterm getName] matches no group"
  }
}
