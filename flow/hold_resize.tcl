# Hold buffer resizing on the ECO stage's result, a pass of its own (flow/flow.mk, hold-resize)
#
# The tree stage and global routing's repair put in hold buffers as BUFx2, and the ECO stage's hold repair as
# HB4xp67 delay cells, each the cell that the repair picked for the slack it read then. On the parasitics extracted
# after the ECO stage's routing, each hold buffer takes the smallest cell of the same threshold voltage, among
# HB1xp67, BUFx2, HB2xp67 and HB3xp67, that is smaller than its own and keeps the paths through it at
# HOLD_RESIZE_HOLD ps of hold slack and HOLD_RESIZE_SETUP ps of setup slack, or at the slack that they had where that
# was less, with its output slew under HOLD_RESIZE_SLEW ps. A smaller cell fits in the sites of the larger one, so
# every cell keeps its place, and the two nets of each changed cell are routed again (flow/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_3_eco_input.sdc
set_propagated_clock [all_clocks]
# Each corner reads the parasitics under its own name, for the reason given in flow/eco.tcl.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_input.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Pin slacks and slews read with get_property are in the Liberty's time unit, ps.
set hold_floor $::env(HOLD_RESIZE_HOLD)
set setup_floor $::env(HOLD_RESIZE_SETUP)
set slew_limit $::env(HOLD_RESIZE_SLEW)

set report [file join $::env(REPORTS_DIR) eco.rpt]
set channel [open $report a]
puts $channel "hold buffer resizing, on the parasitics extracted after the ECO stage's routing"
close $channel
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

set kinds {HB1xp67 BUFx2 HB2xp67 HB3xp67 HB4xp67}
global_route -start_incremental
set tried 0
set changed 0
set saved 0.0
set changed_nets [dict create]
array set count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> kind vt] || [lsearch $kinds $kind] < 0} {
    continue
  }
  incr tried
  if {$tried % 500 == 0} {
    puts [format "hold_resize: %d hold buffers tried, %d resized, %.1f um2" $tried $changed $saved]
  }
  set area [master_area $master]
  set out [get_pins $name/Y]
  set need_hold [expr {min($hold_floor, [get_property $out slack_min])}]
  set need_setup [expr {min($setup_floor, [get_property $out slack_max])}]
  # candidates smaller than the cell, smallest first
  set candidates {}
  foreach other $kinds {
    set candidate [$db findMaster ${other}_ASAP7_75t_$vt]
    if {$candidate ne "NULL" && [master_area $candidate] < $area - 1e-6} {
      lappend candidates [list [master_area $candidate] $candidate]
    }
  }
  set taken ""
  foreach pair [lsort -real -index 0 $candidates] {
    set candidate [lindex $pair 1]
    replace_cell $name [$candidate getName]
    set out [get_pins $name/Y]
    if {[get_property $out slack_min] >= $need_hold && [get_property $out slack_max] >= $need_setup
        && [get_property $out slew_max] <= $slew_limit} {
      set taken $candidate
      break
    }
  }
  if {$taken eq ""} {
    replace_cell $name $master_name
    continue
  }
  incr changed
  set saved [expr {$saved + $area - [master_area $taken]}]
  set key "$kind>[regsub {_ASAP7_75t_.*} [$taken getName] {}]"
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set summary [format "hold_resize: %d of %d hold buffers resized, %.1f um2 saved, %d nets to route again" \
  $changed $tried $saved [dict size $changed_nets]]
foreach key [lsort [array names count]] {
  append summary "\n  $key $count($key)"
}
puts $summary
# Read before the changed nets lose their wires and are routed again globally. Read after that, on run R's ECO
# result, this report gave -380.1 ps of setup, where a session of its own on the database written here, with the
# same parasitics, read +5.1 ps.
set channel [open $report a]
puts $channel $summary
puts $channel "after resizing, on the same parasitics, the changed cells' nets with their old wires"
close $channel
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}

dict for {net_name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_placed.sdc
