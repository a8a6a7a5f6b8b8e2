# Flat rob_top with every bank's own netlist and parasitics, for one corner
# and one mode: read by the flat timing and clock reports
#
# FLAT_CORNER, FLAT_MODE (func or shift), FLAT_LIBS, FLAT_TOP_NETLIST,
# FLAT_BANK_NETLIST, FLAT_TOP_SPEF, FLAT_BANK_SPEF, FLAT_SDC and FLAT_CLOCKS
# (ideal before the clock tree, propagated after it)

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rob_top
read_sdc $::env(FLAT_SDC)

# The top's constraints see the bank as a timing view, so the bank's own
# derate on its register files (typical view only) is added here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

if { $::env(FLAT_CLOCKS) == "propagated" } {
  set_propagated_clock [all_clocks]
}

# parasitics: the top's, then each bank's by its instance path
read_spef $::env(FLAT_TOP_SPEF)
set banks [get_cells -filter "ref_name == rob_bank" *]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# Port budgets count from the mean clock arrival at the registers, as at
# sign-off, so once the tree is built the constraints are read again with
# the arrivals known.
if { $::env(FLAT_CLOCKS) == "propagated" } {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
  set_propagated_clock [all_clocks]
}
