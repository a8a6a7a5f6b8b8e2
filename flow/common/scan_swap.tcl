# Scan swap: every edge-triggered flop becomes its mux-D scan twin

# The kit's scan flops have QN only. A flop with Q gets the twin and an
# inverter after it, so the function is kept and the chain through it inverts.
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFHx\1_ASAP7_75t_\2} 0
  {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFLx\1_ASAP7_75t_\2} 0
  {^DFFHQx4_ASAP7_75t_(L|R|SL)$}        {SDFHx4_ASAP7_75t_\1}  1
  {^DFFLQx4_ASAP7_75t_(L|R|SL)$}        {SDFLx4_ASAP7_75t_\1}  1
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  utl::error FLW 901 "scan swap: no scan_en port with a net"
}
set scan_enable_net [$scan_enable getNet]

# Synchronizer stages stay plain flops
set keep_patterns {}
if { [info exists ::env(SCAN_EXCLUDE_INSTS)] } {
  set keep_patterns $::env(SCAN_EXCLUDE_INSTS)
}

proc scan_twin_of { twins master_name } {
  foreach { pattern twin inverted } $twins {
    if { [regexp $pattern $master_name] } {
      return [list [regsub $pattern $master_name $twin] $inverted]
    }
  }
  return {}
}

proc iterm_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

set swapped 0
set kept {}
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    continue
  }
  set name [$inst getName]

  set excluded 0
  foreach pattern $keep_patterns {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }

  set twin [scan_twin_of $scan_twins $master_name]
  if { $twin == {} } {
    if { ![string match SDF* $master_name] } {
      lappend unswappable "$name ($master_name)"
    }
    continue
  }
  lassign $twin twin_name inverted
  set twin_master [$db findMaster $twin_name]
  if { $twin_master == "NULL" } {
    utl::error FLW 902 "scan swap: $twin_name is not loaded"
  }

  set data_net [iterm_net $inst D]
  set clock_net [iterm_net $inst CLK]
  if { $inverted } {
    set out_net [iterm_net $inst Q]
  } else {
    set out_net [iterm_net $inst QN]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm SE] connect $scan_enable_net

  if { $out_net != "NULL" } {
    if { $inverted } {
      set inverter_master [$db findMaster [regsub {^.*_ASAP7_75t_} $twin_name INVx2_ASAP7_75t_]]
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      set inverter [odb::dbInst_create $block $inverter_master "${name}_qn_inv"]
      [$scan_inst findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $out_net
    } else {
      [$scan_inst findITerm QN] connect $out_net
    }
  }
  incr swapped
}

utl::info FLW 903 "scan swap: $swapped flops swapped, [llength $kept] kept as synchronizer stages"
foreach name $kept {
  utl::info FLW 904 "scan swap: kept $name"
}
if { [llength $unswappable] > 0 } {
  foreach entry $unswappable {
    utl::warn FLW 905 "scan swap: no scan twin for $entry"
  }
  utl::error FLW 906 "scan swap: [llength $unswappable] flops have no scan twin"
}
