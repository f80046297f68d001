# Detailed routing of the ECO stage's legalized database (flow/eco.tcl), then fill

# With ECO_ROUTE_FULL unset the router keeps every wire that the repair left and routes the nets that lost theirs.
# That incremental routing stopped once on DRT-1231, a pin of a cell whose placement and nets the repair had not
# changed (run record Run E). With ECO_ROUTE_FULL=1 every signal and clock wire is removed and the whole block is
# routed again on the global routes that the database holds, the nets of new cells included.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set full [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)}]
if {$full} {
  set cleared 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "eco_route: wires of $cleared nets removed; $unguided nets with two pins or more have no global route"
  # A net without a global route would stop the router, so then the whole block is routed globally again.
  if {$unguided > 0} {
    source $::env(FASTROUTE_TCL)
    set route_args {}
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
      set route_args $::env(GLOBAL_ROUTE_ARGS)
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$route_args
  }
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
} else {
  # Each pass goes over the whole block and takes minutes, so incremental routing stops after ten.
  set end_iteration 10
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect

# result
# Extraction in this session, with both corners loaded, misreads slack, so flow/eco_report.tcl reports the timing on
# parasitics extracted in a session of its own.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
