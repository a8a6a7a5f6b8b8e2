# Banks in four columns and two rows, u_bank_0..3 in the north row from the west

# The array sits on the west strip and the south band, with channels of at
# most the given width. Every bank origin lands on the M5 and M6 track grids,
# so the bank's M5 pins and M6 supply straps line up with the top's tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]

proc track_step { layer_name axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  return [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
}
set x_step [track_step M5 x]
set y_step [track_step M6 y]

set banks {}
foreach inst [$block getInsts] {
  if { [regexp {^u_bank_([0-7])$} [$inst getName] -> index] } {
    lappend banks [list $index $inst]
  }
}
if { [llength $banks] != 8 } {
  utl::error FLW 950 "top macros: [llength $banks] banks, eight expected"
}

set master [[lindex $banks 0 1] getMaster]
set channel [expr { round($::env(TOP_CHANNEL) * $dbu) }]
set x_pitch [expr { ([$master getWidth] + $channel) / $x_step * $x_step }]
set y_pitch [expr { ([$master getHeight] + $channel) / $y_step * $y_step }]
set x_first [expr { ([$die xMin] + round($::env(TOP_WEST_STRIP) * $dbu) + $x_step - 1) / $x_step * $x_step }]
set y_first [expr { ([$die yMin] + round($::env(TOP_SOUTH_BAND) * $dbu) + $y_step - 1) / $y_step * $y_step }]

foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set column [expr { $index % 4 }]
  set row [expr { $index < 4 ? 1 : 0 }]
  set x [expr { double($x_first + $column * $x_pitch) / $dbu }]
  set y [expr { double($y_first + $row * $y_pitch) / $dbu }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

utl::info FLW 951 [format "top macros: channels %.3f um across and %.3f um between the rows" \
  [expr { double($x_pitch - [$master getWidth]) / $dbu }] \
  [expr { double($y_pitch - [$master getHeight]) / $dbu }]]


# Soft blockages keep the global placer out of the channels, the south
# band, the west strip and the east strip beside the banks, while repair may
# still buffer there. The strips and the south band hold too little logic to
# draw the placer, and left open they took most of the merge, which they
# cannot route. The east strip stays open for 40 um below the band, next to
# the resolution pins.
set core [$block getCoreArea]
set array_east [expr { $x_first + 3 * $x_pitch + [$master getWidth] }]
set array_north [expr { $y_first + $y_pitch + [$master getHeight] }]
set row_channel [expr { $y_first + [$master getHeight] }]
set east_open [expr { $array_north - round(40.0 * $dbu) }]
set boxes [list \
  [list [$core xMin] [$core yMin] [$core xMax] $y_first] \
  [list [$core xMin] $y_first $x_first $array_north] \
  [list $array_east $y_first [$core xMax] $east_open] \
  [list $x_first $row_channel $array_east [expr { $y_first + $y_pitch }]]]
for { set column 0 } { $column < 3 } { incr column } {
  set x [expr { $x_first + $column * $x_pitch + [$master getWidth] }]
  lappend boxes [list $x $y_first [expr { $x + $x_pitch - [$master getWidth] }] $array_north]
}
foreach box $boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
