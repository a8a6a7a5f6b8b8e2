# Scan stitch by location, after the first global placement

# Each free scan_in/scan_out pair becomes one chain. The flops of a clock
# domain are cut into vertical strips, one for each of its chains, and each
# strip is threaded down its left half and back up its right half in
# serpentine bands, so a chain starts and ends near the same edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $port_buffer_master == "NULL" } {
  utl::error FLW 918 "scan stitch: no cell $::env(SCAN_PORT_BUFFER)"
}
set chain_limit 1500
if { [info exists ::env(SCAN_CHAIN_LIMIT)] } {
  set chain_limit $::env(SCAN_CHAIN_LIMIT)
}

proc scan_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst $iterm]
    }
  }
  return {}
}

# Clock root: walk back through clock gates, buffers and inverters to a port
proc scan_clock_root { net } {
  global scan_root_cache
  set net_name [$net getName]
  if { [info exists scan_root_cache($net_name)] } {
    return $scan_root_cache($net_name)
  }
  set root ""
  set driver [scan_driver $net]
  if { [lindex $driver 0] == "port" } {
    set root [lindex $driver 1]
  } elseif { [lindex $driver 0] == "inst" } {
    set inst [[lindex $driver 1] getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set input [$inst findITerm A]
    } else {
      set input "NULL"
    }
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      set root [scan_clock_root [$input getNet]]
    }
  }
  set scan_root_cache($net_name) $root
  return $root
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine through one half strip; rows of flops run along x in bands
proc scan_serpentine { flops upward } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr { max(1.0, double($x_high - $x_low) * ($y_high - $y_low)) }]
  # Band height near sqrt(3 A / n) keeps the serpentine close to its shortest
  set band [expr { max(1.0, sqrt(3.0 * $area / [llength $flops])) }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if { $upward } {
      set row [expr { int(($y - $y_low) / $band) }]
    } else {
      set row [expr { int(($y_high - $y) / $band) }]
    }
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Remove a net left without loads, with the tie cell or port buffers behind it
proc scan_sweep { net } {
  while { $net != "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver [scan_driver $net]
    set next "NULL"
    if { [lindex $driver 0] == "inst" } {
      set inst [[lindex $driver 1] getInst]
      if { ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# A port buffer with nothing behind it does not make a scan_in busy
proc scan_port_free { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return 0
    }
    set out [[$inst findITerm Y] getNet]
    if { $out != "NULL" && [llength [$out getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

# Free chain ports: scan_in with no load and scan_out with no real driver
set chain_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in(\[([0-9]+)\])?$} [$bterm getName] -> - index] } {
    continue
  }
  if { $index == "" } {
    set index 0
    set out_name scan_out
  } else {
    set out_name "scan_out\[$index\]"
  }
  if { ![scan_port_free $bterm] } {
    continue
  }
  set net [$bterm getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if { $out != "NULL" } {
        odb::dbNet_destroy $out
      }
    }
  }
  set out_bterm [$block findBTerm $out_name]
  if { $out_bterm == "NULL" } {
    utl::error FLW 910 "scan stitch: [$bterm getName] has no $out_name"
  }
  lappend chain_ports [list $index $bterm $out_bterm]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if { [llength $chain_ports] == 0 } {
  utl::error FLW 911 "scan stitch: no free scan ports"
}

# Domain of each free chain, in index order
if { [info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) != "" } {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} else {
  set chain_clocks [lrepeat [llength $chain_ports] clk]
}
if { [llength $chain_clocks] != [llength $chain_ports] } {
  utl::error FLW 912 "scan stitch: [llength $chain_ports] free chains, but SCAN_CHAIN_CLOCKS names [llength $chain_clocks]"
}

# Scan flops by clock domain
array unset domain_flops
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root ""
  if { $clock_net != "NULL" } {
    set root [scan_clock_root $clock_net]
  }
  if { $root == "" } {
    utl::error FLW 913 "scan stitch: no clock port behind [$inst getName]"
  }
  lassign [scan_center $inst] x y
  lappend domain_flops($root) [list $inst $x $y]
}
foreach root [array names domain_flops] {
  if { [lsearch $chain_clocks $root] < 0 } {
    utl::error FLW 914 "scan stitch: [llength $domain_flops($root)] flops on $root, which has no chain"
  }
}

# Cut each domain into strips and thread each strip
set chain_count 0
foreach root [lsort -unique $chain_clocks] {
  set ports {}
  foreach port $chain_ports clock $chain_clocks {
    if { $clock == $root } {
      lappend ports $port
    }
  }
  set flops {}
  if { [info exists domain_flops($root)] } {
    set flops [lsort -integer -index 1 $domain_flops($root)]
  }
  set strips [llength $ports]
  set total [llength $flops]
  if { $total > $strips * $chain_limit } {
    utl::error FLW 915 "scan stitch: $total flops on $root need more than $strips chains of $chain_limit"
  }

  # ports are matched to strips from west to east by their scan_in place
  set ports [lsort -integer -index 0 [lmap port $ports {
    list [lindex [scan_port_center [lindex $port 1]] 0] {*}$port
  }]]

  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $total / $strips }]
    set last [expr { ($strip + 1) * $total / $strips - 1 }]
    set members [lrange $flops $first $last]
    set middle [expr { [llength $members] / 2 }]
    set order [concat \
      [scan_serpentine [lrange $members 0 [expr { $middle - 1 }]] 0] \
      [scan_serpentine [lrange $members $middle end] 1]]

    lassign [lindex $ports $strip] - index in_bterm out_bterm
    set in_place [scan_port_center $in_bterm]
    set out_place [scan_port_center $out_bterm]
    if { [llength $order] > 1 } {
      set head [lrange [lindex $order 0] 1 2]
      set tail [lrange [lindex $order end] 1 2]
      if { [scan_distance $in_place $tail] + [scan_distance $out_place $head] < \
           [scan_distance $in_place $head] + [scan_distance $out_place $tail] } {
        set order [lreverse $order]
      }
    }

    # In functional mode the last flop's output reaches scan_out within the
    # port budget, so of the flops near the end of the chain the one whose
    # output net, with the port added, spans the least ends it
    set tail_start [expr { max(0, [llength $order] - 32) }]
    set best $tail_start
    set best_span ""
    for { set position $tail_start } { $position < [llength $order] } { incr position } {
      set out_net [[[lindex $order $position 0] findITerm QN] getNet]
      set xs [list [lindex $out_place 0] [lindex $order $position 1]]
      set ys [list [lindex $out_place 1] [lindex $order $position 2]]
      if { $out_net != "NULL" } {
        foreach iterm [$out_net getITerms] {
          lassign [scan_center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { $best_span == "" || $span < $best_span } {
        set best $position
        set best_span $span
      }
    }
    set order [concat [lreplace $order $best $best] [list [lindex $order $best]]]

    # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
    set previous [$in_bterm getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $previous
    }
    set wire 0
    set place $in_place
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set out [$inst findITerm QN]
      if { [$out getNet] == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $out connect $net
      }
      set previous [$out getNet]
      set wire [expr { $wire + [scan_distance $place [lrange $flop 1 2]] }]
      set place [lrange $flop 1 2]
    }
    set wire [expr { $wire + [scan_distance $place $out_place] }]

    # drop the constant that held scan_out in the netlist
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    if { $old_net != "NULL" } {
      set old_name [$old_net getName]
      scan_sweep $old_net
      # A constant that synthesis shared with other loads outlives the sweep
      # under the port's name, which a netlist written from the DEF would
      # join to the port again
      set kept [$block findNet $old_name]
      if { $kept != "NULL" && [llength [$kept getBTerms]] == 0 } {
        $kept rename "[regsub -all {[^A-Za-z0-9]+} $old_name _]constant"
      }
    }
    # A port buffer decouples the last flop's functional loads from the
    # port. The chain's port is no constant only from here on, so the stock
    # port buffering passed it by.
    set port_name [regsub -all {[^A-Za-z0-9]+} [$out_bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer_master "${port_name}_buffer"]
    set port_net [odb::dbNet_create $block "${port_name}_port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_bterm connect $port_net
    set core [$block getCoreArea]
    set box [$buffer getBBox]
    set buffer_x [expr { max([$core xMin], min([$core xMax] - [$box getDX], [lindex $out_place 0])) }]
    set buffer_y [expr { max([$core yMin], min([$core yMax] - [$box getDY], [lindex $out_place 1])) }]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED

    utl::info FLW 916 [format "scan chain %d on %s: %d flops, %.0f um by Manhattan distance" \
      $index $root [llength $order] [expr { double($wire) / $dbu }]]
    incr chain_count
  }
}
utl::info FLW 917 "scan stitch: $chain_count chains"
