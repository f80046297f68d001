# Timing of the ECO stage's result on its own extracted parasitics (flow/eco_extract.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
# Each corner reads the parasitics under its own name, for the reason given in flow/eco.tcl.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set report [file join $::env(REPORTS_DIR) eco.rpt]
set channel [open $report a]
puts $channel "after routing, on extracted parasitics"
close $channel
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
tee -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}
