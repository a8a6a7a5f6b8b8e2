# Global route of a placed level, for its congestion alone

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CONGESTION_DATABASE)
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
