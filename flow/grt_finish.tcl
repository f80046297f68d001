# Global routing, after its repair: hold trim and a fresh route

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/hold_trim.tcl

# The incremental router cannot take a removed buffer: in run N's ECO stage the first remove_buffers inside
# global_route -start_incremental stopped with GRT-0703, since a load moved onto the buffer's input net has no
# segment there. The whole design is routed again instead, which took 38 s on run N's global routing.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_trim.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
