# Clock tree report at every corner

set clock_report [file join $::env(REPORTS_DIR) clock_tree.rpt]
set channel [open $clock_report w]
foreach corner {slow fast} {
  foreach clock {core_clk fabric_clk} {
    puts $channel "clock $clock corner $corner mean_arrival_ps [format %.1f [mean_clock_arrival $clock $corner]]"
  }
}
close $channel

# insertion delay, then skew for setup and hold
tee -append -file $clock_report {report_clock_latency -clocks {core_clk fabric_clk} -include_internal_latency -digits 1}
tee -append -file $clock_report {report_clock_skew -setup -include_internal_latency -digits 1}
tee -append -file $clock_report {report_clock_skew -hold -include_internal_latency -digits 1}
