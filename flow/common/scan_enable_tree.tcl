# Scan enable tree

# The loads are cut along the longer side, in proportion to the buffers each
# part needs, until each group is small enough for one buffer at its centre.
# The buffer inputs are then grouped the same way, level by level, and one
# root buffer next to the port drives the last level.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SCAN_EN_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 920 "scan enable tree: no cell $::env(SCAN_EN_BUFFER)"
}
set leaf_fanout $::env(SCAN_EN_FANOUT)

proc tree_split { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr { ([llength $sorted] + $limit - 1) / $limit }]
  set middle [expr { [llength $sorted] * ($groups / 2) / $groups }]
  return [concat \
    [tree_split [lrange $sorted 0 [expr { $middle - 1 }]] $limit] \
    [tree_split [lrange $sorted $middle end] $limit]]
}

proc tree_load { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc tree_buffer { master name net group x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  foreach load $group {
    [lindex $load 0] connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$buffer getBBox]
  $buffer setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers and inverter pairs that port buffering and early repair put on
# scan_en are taken out first, so the tree is built over the scan enable
# pins themselves
proc tree_leaves { net inverted } {
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master_name] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" && [llength [$out getBTerms]] == 0 } {
        set flips [string match INV* $master_name]
        lappend leaves {*}[tree_leaves $out [expr { $inverted ^ $flips }]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        continue
      }
    }
    if { $inverted } {
      utl::error FLW 922 "scan enable tree: [$inst getName] sees scan_en inverted"
    }
    lappend leaves $iterm
  }
  return $leaves
}

set port [$block findBTerm scan_en]
set net [$port getNet]
set loads {}
foreach iterm [tree_leaves $net 0] {
  $iterm connect $net
  lappend loads [tree_load $iterm]
}
set load_count [llength $loads]

set level 0
set buffers {}
while { [llength $loads] > $leaf_fanout || $level == 0 } {
  set index 0
  set next {}
  foreach group [tree_split $loads $leaf_fanout] {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set buffer [tree_buffer $buffer_master "scan_en_tree_${level}_$index" $net $group $x $y]
    lappend buffers $buffer
    lappend next [tree_load [$buffer findITerm A]]
    incr index
  }
  set loads $next
  incr level
}

# root buffer beside the port
set port_box [$port getBBox]
set core [$block getCoreArea]
set x [expr { min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
set y [expr { min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
lappend buffers [tree_buffer $buffer_master scan_en_tree_root $net $loads $x $y]

# Where SCAN_EN_KEEP_LEAVES is 1, the leaf level is kept from repair. The
# upper levels span hundreds of microns at the top, and repair must be free
# to put repeaters on them, as on the top's leaves, whose groups mix bank
# pins with registers of the band.
set keep_leaves [expr { [info exists ::env(SCAN_EN_KEEP_LEAVES)] && $::env(SCAN_EN_KEEP_LEAVES) }]
foreach buffer $buffers {
  if { !$keep_leaves || ![string match "scan_en_tree_0_*" [$buffer getName]] } {
    continue
  }
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
utl::info FLW 921 "scan enable tree: $load_count loads, $level levels, [llength $buffers] buffers"
