# Picture of a layout from its DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The grid hides the cells, so a placement picture leaves it out. Display
# controls need the interactive window, hence the wires are dropped from this
# session's copy instead.
if { !$::env(PICTURE_GRID) } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
}

set die [$block getDieArea]
set size [expr { max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]]) }]
save_image -resolution [expr { $size / $::env(PICTURE_PIXELS) }] $::env(PICTURE_PNG)
