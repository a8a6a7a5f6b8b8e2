# Parasitics of a placed level estimated from placement, written as SPEF, so
# that flat timing reads placed and routed levels the same way

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
