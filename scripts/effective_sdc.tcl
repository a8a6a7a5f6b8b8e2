# One mode's constraints as the timer holds them on a routed level

# openroad -exit -no_init scripts/effective_sdc.tcl, with SDC_LEFS, SDC_DEF,
# SDC_SPEF, SDC_FILE and SDC_OUT, and SDC_LIBS_SS, _TT and _FF. SIGNOFF_MODE
# and CORE_PERIOD_PS in the environment select the mode and the period.

foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}

# All three corners are loaded, so that the port budgets count from the
# register nearest the mean clock arrival at every corner at once.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(SDC_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF)
}

# The constraints are read behind the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
foreach clock [all_clocks] {
  puts [format "effective_sdc: %s %s, period %.1f ps" $::env(SIGNOFF_MODE) [get_name $clock] \
    [sta::time_sta_ui [$clock period]]]
}
