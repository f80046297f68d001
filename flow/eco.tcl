# ECO on the routed database: timing repair on extracted parasitics, then incremental routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_3_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from the routed wires, extracted in a session of their own (flow/eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/5_3_eco_input.spef

# Starting point
set report [file join $::env(REPORTS_DIR) eco.rpt]
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_faults [sta::max_slew_violation_count]

# Register clock pins with a slow edge. A leaf clock net is routed on M2 and M3 like a signal, and one that
# reaches a register across a macro detours around it: a flop on the frozen-outline run saw 151 ps at TT
# (limit 60). The threshold is at SS, whose edges are slower than those at TT (the specification derives it).
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    lappend slow_clock_pins $pin
    puts [format "eco: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
  }
}

# Nothing to repair, or repair switched off: the routed database passes unchanged
if {($setup_slack >= 0 && $hold_slack >= 0 && $slew_faults == 0 && [llength $slow_clock_pins] == 0) || !$::env(ECO_REPAIR)} {
  puts "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $slew_faults slew faults and\
    [llength $slow_clock_pins] slow clock pins on extracted parasitics; repair [expr {$::env(ECO_REPAIR) ? "not needed" :\
    "switched off"}]; the database is unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_eco_input.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_3_eco_input.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Repair
# Cells that are already placed stay locked, so that only new and resized cells move when legalised.
# Global routing needs the flow's layer range and adjustments, or new guides may use M1, M8 and M9.
source $::env(FASTROUTE_TCL)
remove_fillers
set existing {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}
global_route -start_incremental

# Each leaf net with a slow pin gets the tree's largest buffer as its driver. The net keeps its pins and the
# level of the tree, so the extracted wires that repair times below still describe it once it is routed again. A
# buffer of its own for each slow pin, as this stage placed before, drove a new net that had no wire when repair
# timed it: on run B's layout those registers were clocked later after routing than repair had assumed, and six
# scan inputs of their neighbours missed hold by 16 ps at FF.
set largest_clock_buffer BUFx12f_ASAP7_75t_L
set resized 0
set slow_nets [dict create]
foreach pin $slow_clock_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slow_nets [$net getName] $net
}
dict for {name net} $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts "eco: leaf net $name has no buffer as its driver and stays as it is"
    continue
  }
  if {[[$driver getMaster] getName] eq $largest_clock_buffer} {
    puts "eco: leaf net $name is driven by $largest_clock_buffer already and stays as it is"
    continue
  }
  replace_cell [get_cells [$driver getName]] $largest_clock_buffer
  incr resized
}
puts "eco: $resized of [dict size $slow_nets] leaf nets with a slow clock pin get $largest_clock_buffer"

repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -verbose
source $::env(FLOW_SCRIPTS)/hold_mend.tcl
foreach inst $existing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new, moved or resized cells lose their old wires, and the router routes only those.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $changed_nets] nets rerouted"
# The router stops after ten passes, since each pass goes over the whole block and takes minutes
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect

# Result. Its timing is reported by flow/eco_report.tcl on parasitics extracted in a session of their own: in
# this session, with both corners loaded, the extracted slack read +1.6 ps of setup and +5.0 ps of hold on run B,
# where sign-off found -7.0 and -16.0 ps.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
