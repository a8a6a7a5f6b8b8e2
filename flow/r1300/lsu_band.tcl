# The load-store output registers in the south band (1.30 GHz top, T4)
#
# Ahead of global placement (lsu_band_pre.tcl): each lsu_ output port's
# register, and the buffers and inverters between it and the port, go
# beside the port in the south band's lowest rows, and the registers' clock
# gate (u_merge's u_lsu_gate) to the middle of them, all held in place
# (FIRM) while the placer and its timing-driven buffering run. The long wire
# from the merge's free registers in the north band then ends at a
# register, a full-cycle path, in place of the 40% output budget. After
# global placement (lsu_band_post.tcl) they are released for legalization,
# and the chains are stitched by place as in the released top.

set ::lsu_band_cells {}

proc lsu_band_move {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_top [expr {[$core yMin] + round($::env(TOP_SOUTH_BAND) * $dbu)}]
  set register_y [expr {[$core yMin] + 4 * $row_height}]
  set cell_y [expr {[$core yMin] + 1 * $row_height}]
  if {$register_y + $row_height > $band_top} {
    error "lsu_band: the south band has too few rows"
  }

  set ports 0
  set registers {}
  set moved 0
  set xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match lsu_* $name] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr ports
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$bterm getNet]
    set chain {}
    set register ""
    set walk {}
    # walk from the port to its driver through single-input cells
    for {set step 0} {$step < 8} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "lsu_band: no driver on the way from $name"
      }
      set master [$driver getMaster]
      lappend walk "[$driver getName] ([$master getName]) on [$net getName]"
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set register $driver
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "lsu_band: [$driver getName] ([$master getName]) on the way from $name is not a buffer or inverter"
      }
      lappend chain $driver
      set net [[lindex $inputs 0] getNet]
    }
    if {$register eq ""} {
      error "lsu_band: no register within 8 cells of $name: [join $walk {, }]"
    }
    foreach {inst y} [concat [list $register $register_y] [join [lmap c $chain {list $c $cell_y}]]] {
      set width [[$inst getMaster] getWidth]
      set left [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      lappend ::lsu_band_cells [$inst getName]
      incr moved
    }
    lappend registers [$register getName]
    lappend xs $x
  }
  if {$ports == 0} {
    error "lsu_band: no lsu_ output ports"
  }

  # the clock gate of the gated load-store registers
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match *u_lsu_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set middle [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      $inst setLocation $middle [expr {$register_y + 2 * $row_height}]
      $inst setPlacementStatus FIRM
      lappend ::lsu_band_cells [$inst getName]
      incr gates
    }
  }
  if {$gates != 1} {
    error "lsu_band: $gates clock gates named u_lsu_gate, one expected"
  }
  puts [format "lsu_band: %d ports, %d registers, %d cells moved to the south band (rows below %.2f um), clock gate moved" \
    $ports [llength [lsort -unique $registers]] $moved [expr {double($band_top) / $dbu}]]
}

# The cells held, by name, for the hook after global placement
proc lsu_band_release {} {
  set block [ord::get_db_block]
  set released 0
  foreach name $::lsu_band_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "lsu_band: $name is gone after global placement"
    }
    $inst setPlacementStatus PLACED
    incr released
  }
  if {$released == 0} {
    error "lsu_band: no cells were held"
  }
  puts "lsu_band: $released cells released for legalization"
}
