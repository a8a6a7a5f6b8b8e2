# SRAMs in the two north corners, pins facing the middle of the bank

# Even-entry records sit in the north-west corner and odd ones in the
# north-east. The macro's pins are on one side edge on M4; the macro that
# would face the core edge is mirrored about its vertical axis, and both are
# lowered onto the nearest position that puts every pin on an M4 track, which
# leaves less than one track pitch between the macro and the core's top edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc sram_pin_side { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
    return [expr { $center < [$master getWidth] / 2 ? "west" : "east" }]
  }
}

proc sram_pin_layer_y { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        return [list [[$box getTechLayer] getName] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
}

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
if { [llength $srams] != 2 } {
  utl::error FLW 940 "bank macros: [llength $srams] macros, two expected"
}

foreach inst $srams {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match *even* $name] } {
    set corner west
  } elseif { [string match *odd* $name] } {
    set corner east
  } else {
    utl::error FLW 941 "bank macros: $name is neither the even nor the odd SRAM"
  }

  # pins toward the middle
  set orientation R0
  if { [sram_pin_side $master] == $corner } {
    set orientation MY
  }

  # flush with the top edge, then down to the nearest pin-on-track place
  lassign [sram_pin_layer_y $master] pin_layer pin_y
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
  set top_limit [expr { [$core yMax] - [$master getHeight] }]
  set y ""
  foreach track [lsort -integer -decreasing $tracks] {
    if { $track - $pin_y <= $top_limit } {
      set y [expr { $track - $pin_y }]
      break
    }
  }
  if { $corner == "west" } {
    set x [$core xMin]
  } else {
    set x [expr { [$core xMax] - [$master getWidth] }]
  }

  place_macro -macro_name $name -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 942 [format "bank macros: %s at (%.3f, %.3f) %s, %.3f um below the core top" \
    $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orientation \
    [expr { double($top_limit - $y) / $dbu }]]
}
