# Hold buffer resizing and area recovery on the ECO stage's result, a pass of its own (flow/flow.mk, hold-resize)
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
set summary [format "hold_resize: %d of %d hold buffers resized, %.1f um2 saved" $changed $tried $saved]
foreach key [lsort [array names count]] {
  append summary "\n  $key $count($key)"
}
puts $summary

# Area recovery
# The repairs of placement, the tree stage, global routing and the ECO stage sized many buffers and gates up for
# paths that later repairs or moves left with slack. Each logic cell that is not the smallest of its kind and
# threshold voltage takes the smallest one of lower drive, outside the platform's dont-use cells, that keeps the
# paths through its output at 15 ps of setup slack and at the hold slack that they had or HOLD_RESIZE_HOLD ps, with
# the output slew under HOLD_RESIZE_SLEW ps. A cell with less setup slack than that is not tried. Cells on clock
# nets, the tree's and the port skew step's buffers, and cells whose output times no path are left alone. On run S's
# tree stage result, with placement parasitics, the rounds below resized 1,083 of 2,492 cells for 47.6 um2 in 8
# minutes, and a session of its own on the result read the same worst setup and hold slack as before.
set area_setup 15.0
array set smallest {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set master_name [$master getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive vt]} {
      continue
    }
    if {[$master isSequential] || [regexp {^(ICG|HB|TAP|FILL|DECAP|TIE|CKINV)} $kind]} {
      continue
    }
    lappend smallest($kind,$vt) [list [master_area $master] $master [string trim $drive xf]]
  }
}
foreach key [array names smallest] {
  set smallest($key) [lsort -real -index 0 $smallest($key)]
}

# every net of a clock's network, as the timer traces it, so that no cell between a clock source and its registers
# is resized and no resize retimes the clock tree
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# Cells are resized in rounds, since a single resize on a net with a wide fanout cone took up to 10 s of incremental
# timing in trials on the tree stage's result. Each round gives every candidate its next smaller cell, reads the
# timing once, and puts back the cells that miss a bound until none does. A cell put back tries its next larger
# option in the next round.
set area_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] || [string match *clk* $name] || [string match *clock* $name]
      || [string match *port_skew* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^([A-Z][A-Za-z0-9]*?)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive vt]
      || ![info exists smallest($kind,$vt)]} {
    continue
  }
  set area [master_area $master]
  set strength [string trim $drive xf]
  set options {}
  foreach pair $smallest($kind,$vt) {
    if {[lindex $pair 0] < $area - 1e-6 && [lindex $pair 2] < $strength} {
      lappend options [[lindex $pair 1] getName]
    }
  }
  if {$options eq ""} {
    continue
  }
  set outputs {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]])} {
      set clocked 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend outputs [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    }
  }
  if {$clocked || [llength $outputs] != 1 || [llength [lindex $outputs 0]] != 1} {
    continue
  }
  set out [lindex $outputs 0]
  set slack_setup [get_property $out slack_max]
  if {![string is double -strict $slack_setup] || $slack_setup < $area_setup || $slack_setup > 1e6} {
    continue
  }
  set need_hold [expr {min($hold_floor, [get_property $out slack_min])}]
  lappend area_candidates [list $inst $name [get_full_name $out] $master_name $area $need_hold $options]
}

proc area_misses {entry} {
  lassign $entry inst name out_name master_name area need_hold options
  set out [get_pins $out_name]
  return [expr {[get_property $out slack_max] < $::area_setup || [get_property $out slack_min] < $need_hold
                || [get_property $out slew_max] > $::slew_limit}]
}

set area_tried [llength $area_candidates]
set pending {}
foreach entry $area_candidates {
  lappend pending [list $entry 0]
}
set resized {}
for {set round 1} {$pending ne "" && $round <= 4} {incr round} {
  set trial {}
  foreach item $pending {
    lassign $item entry option
    set options [lindex $entry 6]
    if {$option < [llength $options]} {
      replace_cell [lindex $entry 1] [lindex $options $option]
      lappend trial $item
    }
  }
  set next {}
  while {$trial ne ""} {
    set kept {}
    set misses {}
    foreach item $trial {
      if {[area_misses [lindex $item 0]]} {
        lappend misses $item
      } else {
        lappend kept $item
      }
    }
    foreach item $misses {
      set entry [lindex $item 0]
      replace_cell [lindex $entry 1] [lindex $entry 3]
      lappend next [list $entry [expr {[lindex $item 1] + 1}]]
    }
    set missed [llength $misses]
    set trial $kept
    puts "hold_resize: area round $round, [llength $kept] kept, $missed put back"
    if {$missed == 0} {
      break
    }
  }
  lappend resized {*}$trial
  set pending $next
}

# cells kept in earlier rounds, read again after the later rounds' changes
set late_misses {}
foreach item $resized {
  if {[area_misses [lindex $item 0]]} {
    lappend late_misses [lindex $item 0]
  }
}
foreach entry $late_misses {
  replace_cell [lindex $entry 1] [lindex $entry 3]
}
puts "hold_resize: area recovery put back [llength $late_misses] cells after the last round"
set area_changed 0
set area_saved 0.0
array set area_count {}
foreach item $resized {
  set entry [lindex $item 0]
  lassign $entry inst name out_name master_name area need_hold options
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  set taken [[$inst getMaster] getName]
  incr area_changed
  set area_saved [expr {$area_saved + $area - [master_area [$inst getMaster]]}]
  set key "[regsub {_ASAP7_75t_.*} $master_name {}]>[regsub {_ASAP7_75t_.*} $taken {}]"
  if {![info exists area_count($key)]} {
    set area_count($key) 0
  }
  incr area_count($key)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set area_summary [format "hold_resize: area recovery resized %d of %d cells, %.1f um2 saved, %d nets to route again" \
  $area_changed $area_tried $area_saved [dict size $changed_nets]]
foreach key [lsort [array names area_count]] {
  append area_summary "\n  $key $area_count($key)"
}
puts $area_summary
append summary "\n$area_summary"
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
