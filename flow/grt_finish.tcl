# Global routing, after its repair: hold trim and a fresh route

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/hold_trim.tcl

# The incremental router cannot take a removed buffer: in run N's ECO stage the first remove_buffers inside
# global_route -start_incremental stopped with GRT-0703, since a load moved onto the buffer's input net has no
# segment there. The whole design is routed again instead.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_trim.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A trimmed buffer's loads move onto its driver, which can slow the driver's other paths. Setup is repaired by
# resizing alone, and the resized cells are legalized and routed again. On run N's global routing the trim and the
# route left 9 endpoints at up to -23.0 ps, two threshold voltage swaps mended them (+1.2 ps), and the whole took 289 s.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_trim.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
