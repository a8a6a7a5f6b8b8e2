# Timing of a synthesized level by logic depth: wide nets are buffered first,
# as the placer would, so that fan-out does not hide the slack of the logic.
#   openroad -exit -no_init scripts/synth_depth.tcl   (LEVEL, DEPTH_REPORT)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set level $::env(LEVEL)

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

# The top needs the bank's abstract from its layout, timed by the model of
# the bank's synthesized netlist.
if {$level eq "rob_top"} {
  read_liberty build/rob_bank/synth_model.lib
  read_lef build/rob_bank/rob_bank.lef
}
read_verilog build/$level/synth.v
link_design $level

set ::env(SIGNOFF_MODE) func
set ::env(CORE_PERIOD_PS) 800
source constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# buffer nets of more than 64 pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*}
set_max_fanout 64 [current_design]
repair_design -max_wire_length 1000000

report_wns > $::env(DEPTH_REPORT)
report_tns >> $::env(DEPTH_REPORT)
report_checks -group_path_count 5 -format end >> $::env(DEPTH_REPORT)
report_checks -group_path_count 1 >> $::env(DEPTH_REPORT)
