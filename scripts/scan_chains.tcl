# Scan chains of a routed level, followed through the flops' SI pins

# openroad -exit -no_init scripts/scan_chains.tcl, with CHAIN_LEFS, CHAIN_DEF
# and CHAIN_OUT set. At the top, CHAIN_BLOCKS names each hardened block's own
# chain file (rob_bank=FILE), whose chains count into the top's.

foreach lef $::env(CHAIN_LEFS) {
  read_lef $lef
}
read_def $::env(CHAIN_DEF)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "scan_chains: $message"
  exit 1
}


## chains of the hardened blocks

# {master {chain {in out clock edge length polarity}}}
set block_chains [dict create]
if {[info exists ::env(CHAIN_BLOCKS)]} {
  foreach entry $::env(CHAIN_BLOCKS) {
    lassign [split $entry =] master path
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain (\d+) in (\S+) out (\S+) clock (\S+) edge (\S+) length (\d+) polarity (\S+)$} $line \
             -> chain in out clock edge length polarity]} {
        dict set block_chains $master $chain [list $in $out $clock $edge $length $polarity]
      }
    }
    close $handle
    if {![dict exists $block_chains $master]} {
      fail "$path lists no chain of $master"
    }
  }
}


## cells on the way

# Buffers and inverters pass a scan or clock signal on, and the repair
# stages may have put any of them on a chain
proc passing {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Where a net leads through buffers and inverters: {kind object inversions}
# for each scan input, block scan_in pin and scan_out port that it reaches
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [list $inst $pin] $inversions]
      } else {
        set kind [passing $inst]
        if {$kind ne ""} {
          lappend queue [list [output_net $inst] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# The input port behind a net, through buffers, inverters and clock gates:
# {port inversions}, or an empty port
proc root_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [pin_net $driver CLK]
    } elseif {[passing $driver] ne ""} {
      if {[passing $driver] eq "inverter"} {
        incr inversions
      }
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

proc flop_edge {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    return rising
  }
  if {[string match SDFL* $name]} {
    return falling
  }
  fail "[$inst getName]: no edge known for $name"
}

# Scan enable of a flop or a block's scan pins, which must be the scan_en port
# without inversion
proc check_enable {inst pin} {
  lassign [root_port [pin_net $inst $pin]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    fail "[$inst getName]/$pin is driven from '$port' with $inversions inversions, not from scan_en"
  }
}


## each chain from its scan_in

set chains {}
set chained [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
    continue
  }
  if {$index eq ""} {
    set index 0
  }
  set in [$bterm getName]
  set members {}
  set length 0
  set inversions 0
  set clocks {}
  set edges {}
  set net [$bterm getNet]
  set out ""
  while {$out eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { lindex $load 0 }]
      fail "chain $index: a net after [expr {[llength $members] ? [lindex $members end 0] : $in}] reaches [llength $loads] scan loads ($names)"
    }
    lassign [lindex $loads 0] kind object hops
    incr inversions $hops
    switch $kind {
      port {
        set out $object
      }
      flop {
        set name [$object getName]
        if {[dict exists $chained $name]} {
          fail "chain $index passes $name twice"
        }
        dict set chained $name $index
        check_enable $object SE
        lappend clocks [lindex [root_port [pin_net $object CLK]] 0]
        lappend edges [flop_edge $object]
        lappend members [list [string map {\\ ""} $name] [[$object getMaster] getName] 1]
        incr length
        incr inversions
        set net [pin_net $object QN]
        if {$net eq "NULL"} {
          set net [pin_net $object Q]
        }
      }
      block {
        lassign $object inst pin
        set master [[$inst getMaster] getName]
        set inner 0
        regexp {\[(\d+)\]} $pin -> inner
        if {![dict exists $block_chains $master $inner]} {
          fail "chain $index enters [$inst getName]/$pin, and no chain file of $master lists its chain $inner"
        }
        lassign [dict get $block_chains $master $inner] inner_in inner_out inner_clock inner_edge inner_length polarity
        check_enable $inst scan_en
        lappend clocks [lindex [root_port [pin_net $inst $inner_clock]] 0]
        lappend edges $inner_edge
        lappend members [list "[$inst getName] chain $inner" $master $inner_length]
        incr length $inner_length
        if {$polarity eq "inverting"} {
          incr inversions
        }
        set net [pin_net $inst $inner_out]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  set edges [lsort -unique $edges]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fail "chain $index is clocked from '$clocks'"
  }
  if {[llength $edges] != 1} {
    fail "chain $index mixes edges ($edges)"
  }
  set expected_out [string map {scan_in scan_out} $in]
  if {$out ne $expected_out} {
    fail "chain $index from $in ends at $out"
  }
  lappend chains [list $index $in $out [lindex $clocks 0] [lindex $edges 0] $length \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}] $members]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
  fail "no scan_in port"
}


## every scan flop on a chain

set flops 0
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops are on no chain, such as [lrange $loose 0 4]"
}


## description

set handle [open $::env(CHAIN_OUT) w]
puts $handle "# Scan chains of [$block getName], followed through SI from each scan_in in $::env(CHAIN_DEF)"
puts $handle "# A chain's polarity is that of scan_out against the bit shifted in at scan_in."
puts $handle "design [$block getName]"
puts $handle "scan_enable scan_en high"
puts $handle "own_flops $flops"
puts $handle "flops_on_chains [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 5 }]]"
puts $handle "chains [llength $chains]"
foreach chain $chains {
  lassign $chain index in out clock edge length polarity
  puts $handle "chain $index in $in out $out clock $clock edge $edge length $length polarity $polarity"
}
foreach chain $chains {
  lassign $chain index in out clock edge length polarity members
  puts $handle ""
  puts $handle "order $index"
  set position 0
  foreach member $members {
    lassign $member name master count
    incr position
    puts $handle [format "  %5d  %s  %s%s" $position $name $master [expr {$count > 1 ? "  ($count flops)" : ""}]]
  }
}
close $handle

foreach chain $chains {
  lassign $chain index in out clock edge length polarity
  puts "scan_chains: chain $index $in to $out on $clock ($edge): $length flops, $polarity"
}
puts "scan_chains: [$block getName] has $flops scan flops of its own, all on [llength $chains] chains"
