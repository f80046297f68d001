# Port slack of each interface in the flat routed block at one corner, timed as the sign-off times it

foreach lib $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SLACK_SPEF)

set ::MODE func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

source [file dirname [info script]]/port_slack.tcl
write_port_slack $::env(SLACK_FLAT)
