# Pins in a given order along one stretch of a die edge, on routing tracks

# Expands a list of port patterns into port names, each bus in bit order
proc edge_pin_names { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [regexp "^(${pattern})$" $name] } {
        set index -1
        regexp {\[([0-9]+)\]$} $name -> index
        lappend matched [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      if { [lsearch -exact $names [lindex $entry 2]] < 0 } {
        lappend names [lindex $entry 2]
      }
    }
  }
  return $names
}

# Places names evenly from begin to end (microns along the edge, west to
# east or south to north), each on a track of the layer; tracks within the
# {from to} stretches of skip stay free for other groups
proc edge_pins { edge layer_name names begin end { skip {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if { $edge == "north" || $edge == "south" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr { round($begin * $dbu) }]
  set high [expr { round($end * $dbu) }]
  set usable {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    set free 1
    foreach stretch $skip {
      if { $track >= round([lindex $stretch 0] * $dbu) && $track <= round([lindex $stretch 1] * $dbu) } {
        set free 0
      }
    }
    if { $free } {
      lappend usable $track
    }
  }
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  if { [llength $usable] < $count } {
    utl::error FLW 930 "edge pins: $count pins on $edge need more than [llength $usable] $layer_name tracks"
  }
  set step [expr { double([llength $usable]) / $count }]
  set index 0
  foreach name $names {
    set track [lindex $usable [expr { int(($index + 0.5) * $step) }]]
    set along [expr { double($track) / $dbu }]
    switch $edge {
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      east  { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
      west  { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}
