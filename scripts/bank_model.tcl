# Timing model of the synthesized bank, for synthesis of the top before the
# bank is laid out. Ideal clock and no wires, so the arcs are optimistic by
# the bank's own tree and wires.
#   sta -no_init -exit scripts/bank_model.tcl   (BANK_NETLIST, BANK_MODEL, BANK_VT)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(BANK_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(BANK_NETLIST)
link_design rob_bank

set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
source constraints/rob_bank.sdc

write_timing_model -library_name rob_bank_synth -cell_name rob_bank $::env(BANK_MODEL)
