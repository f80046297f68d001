# ECO stage on the routed database

# The stage runs this script once for its clock pass and once for each of its three repair passes, each followed by
# routing and extraction (flow/flow.mk). With ECO_PASS=clock it gives slow register clock pins a copy of their net's
# driver and does nothing else. With ECO_PASS=repair it repairs slew, setup and hold on the parasitics extracted after
# the routing of the pass before. In run H a single pass timed the new clock nets without wires: their registers'
# clocks read early, the worst hold endpoint at -93.7 ps against -2.4 ps on the routed database, hold repair met that
# with delay buffers on paths that had setup slack only in that reading, and the worst of them, 144 ps after
# engine.misses.key[240], took the routed result from -18.5 to -26.7 ps (run record Run H).
set pass $::env(ECO_PASS)
if {$pass ni {clock repair}} {
  error "eco: ECO_PASS is '$pass', not clock or repair"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_3_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from the routed wires, extracted in a session of their own (flow/eco_extract.tcl)
# Each corner reads the parasitics under its own name, so that the fast corner's hold is timed on them as in the
# signoff command's one-corner sessions rather than through a read that names no corner.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_input.spef
  }
}
read_extracted

# Starting point
set report [file join $::env(REPORTS_DIR) eco.rpt]
if {$pass eq "clock"} {
  set channel [open $report w]
  puts $channel "routed database, on extracted parasitics"
} else {
  set channel [open $report a]
  puts $channel "after the routing of the pass before, on extracted parasitics"
}
close $channel
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_faults [sta::max_slew_violation_count]

# Register clock pins with a slow edge. A leaf clock net is routed on M2 and M3 like a signal, and one that
# reaches a register across a macro detours around it: a flop on the frozen-outline run saw 151 ps at TT
# (limit 60). The threshold is at SS, whose edges are slower than those at TT. It is 64 ps at SS less a
# margin of 14 ps for the wire that a reroute can add.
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

# Early port registers on the routed wires. The tree stage's port skew step measures estimated wires, and in run N
# link1's head and second registers, within 36 ps of the mean there, came 52 to 62 ps ahead of it on the final
# wires at SS, over the signoff command's limit of 55.6 ps. The clock pass gives each register more than
# ECO_PORT_SKEW_TARGET ps ahead of the mean at SS the count of delay buffers that brings it to 10 ps before the mean,
# one chain for the registers of a net that want the same count, up to 8 of them within 10 um.
set early_registers [dict create]
if {$pass eq "clock"} {
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_SCRIPTS)/port_registers.tcl
  set registers [port_registers]
  set slow_corner [lindex $::env(CORNERS) 0]
  set port_skew_target [expr {$::env(ECO_PORT_SKEW_TARGET) * 1e-12}]
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $slow_corner]} {
      error "eco: no mean arrival for $clock at corner $slow_corner"
    }
    set mean [dict get $means $slow_corner]
    dict for {pin corners} $pins {
      if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set arrival [dict get $corners $slow_corner]
      if {$arrival < $mean - $port_skew_target} {
        set wanted [expr {max(1, int(round(($mean - 10e-12 - $arrival) / 19e-12)))}]
        dict set early_registers $pin $wanted
        puts [format "eco: port register %s at %.1f ps against a mean of %.1f ps, %d buffers" [get_full_name $pin] \
          [expr {$arrival * 1e12}] [expr {$mean * 1e12}] $wanted]
      }
    }
  }
}

# Nothing to do in this pass, or repair switched off: the database passes unchanged. A clock pin that is still slow
# in the repair pass is reported above and left as it is.
# Registers whose clock the clock pass advances (ECO_CLOCK_ADVANCE, entries pattern:ps). Each register's clock pin
# moves up its branch, net by net through buffers, until it is clocked that many ps earlier at SS, the next net up
# is driven by something other than a buffer (a clock gate's output, whose cell is too weak for more loads), or the
# next step would leave less than 20 ps of setup slack on the register's own inputs.
set advances {}
if {[info exists ::env(ECO_CLOCK_ADVANCE)]} {
  foreach entry $::env(ECO_CLOCK_ADVANCE) {
    if {![regexp {^(.+):([0-9]+)$} $entry -> pattern advance]} {
      error "eco: ECO_CLOCK_ADVANCE entry '$entry' is not pattern:ps"
    }
    lappend advances $pattern $advance
  }
}
if {$pass eq "clock"} {
  set needed [expr {[llength $slow_clock_pins] > 0 || [llength $advances] > 0 || [dict size $early_registers] > 0}]
} else {
  set needed [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_faults > 0}]
}
if {!$needed || !$::env(ECO_REPAIR)} {
  puts "eco: $pass pass, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $slew_faults slew\
    faults and [llength $slow_clock_pins] slow clock pins on extracted parasitics; [expr {$::env(ECO_REPAIR) ?\
    "nothing to do" : "repair switched off"}]; the database is unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_eco_input.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_3_eco_input.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Repair
# Cells that are already placed stay locked, so that only new and resized cells move when legalized.
# Global routing needs the flow's layer range and adjustments, or new guides may use M1, M8 and M9.
source $::env(FASTROUTE_TCL)
remove_fillers
# Each cell's place, master and the net on each of its pins, so that a cell whose pins changed nets is routed again
proc pin_nets {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pairs [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pairs
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [pin_nets $inst]]
}
global_route -start_incremental

# A copy of a slow pin's net driver, fed from the same net as that driver and placed at the centre of the slow
# pins, takes every register clock pin within clone_radius um of that centre. The registers keep their level in the
# tree and the new wires are short. The clock pass routes them, and the repair pass times them on their extracted
# parasitics.
set dbu [$block getDbUnitsPerMicron]
set clone_radius [expr {15.0 * $dbu}]
set count 0
set clock_nets_changed [dict create]
set slow_nets [dict create]
if {$pass ne "clock"} {
  set slow_clock_pins {}
}
foreach pin $slow_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_nets [[$iterm getNet] getName] $iterm
}
dict for {name slow_iterms} $slow_nets {
  set net [[lindex $slow_iterms 0] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts "eco: clock net $name has no buffer as its driver, and its [llength $slow_iterms] slow pins stay as they are"
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $slow_iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $slow_iterms]}]
  set centre_y [expr {$sum_y / [llength $slow_iterms]}]
  set cluster $slow_iterms
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $cluster $iterm] >= 0} {
      continue
    }
    if {![$iterm isInputSignal] || ![$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $clone_radius} {
      lappend cluster $iterm
    }
  }

  # The cluster moves to the driver's input net, and a copy of the driver goes in between. Where that input net is
  # a clock gate's output, the cluster instead gets a buffer of its own on its net, one stage later: in run M2 a copy
  # of the miss table's branch root on its ICGx1's output took that gate's load from 2.4 to 14.4 fF and made the whole
  # branch 75 ps later (run record Run M).
  set input_net [[$driver findITerm A] getNet]
  set input_driver [$input_net getFirstOutput]
  set buffer_cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
  if {$input_driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$input_driver getInst] getMaster] getName]]} {
    set input_net $net
    set buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
  }
  set load_pins {}
  foreach iterm $cluster {
    $iterm disconnect
    $iterm connect $input_net
    lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set clone_name "eco_clock_[incr count]"
  insert_buffer -buffer_cell $buffer_cell -net [$input_net getName] \
    -load_pins $load_pins -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
    -buffer_name $clone_name -net_name ${clone_name}_net
  set clone_net [[lindex $cluster 0] getNet]
  $clone_net setSigType CLOCK
  dict set clock_nets_changed $name $net
  puts "eco: $name, [llength $slow_iterms] slow pins, [llength $cluster] registers moved to [$clone_net getName]"
}
puts "eco: $count clock buffers"

# Port skew chains, grouped by the net that a register's clock pin is on after the copies above
set delay_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set chain_buffers 0
set chains 0
set groups [dict create]
dict for {pin wanted} $early_registers {
  dict lappend groups [list [[[sta::sta_to_db_pin $pin] getNet] getName] $wanted] $pin
}
dict for {key group} $groups {
  lassign $key net_name wanted
  foreach cluster [clusters_of $group 8 10.0] {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $cluster {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin] / double($dbu)}]
      set sum_y [expr {$sum_y + [$box yMin] / double($dbu)}]
    }
    set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set net $net_name
    for {set i 0} {$i < $wanted} {incr i} {
      set name "eco_port_skew_[incr chain_buffers]"
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $cluster -location $location \
        -buffer_name $name -net_name ${name}_net
      set chain_net [[sta::sta_to_db_pin [lindex $cluster 0]] getNet]
      $chain_net setSigType CLOCK
      set net [$chain_net getName]
    }
    incr chains
  }
}
puts "eco: $chains port skew chains, $chain_buffers buffers"

# Clock advances of the clock pass. In run K's routed database 568 of the 646 endpoints that missed setup started at
# the park queue's current pointer, whose five registers sit behind the park queue's gate and its four delay
# buffers and were clocked 164 ps after the link registers that they steer (run record "Run K").
if {$pass eq "clock" && [llength $advances] > 0} {
  source /opt/signoff/sdc.tcl
  proc slow_clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found core_clk [lindex $::env(CORNERS) 0]]} {
      error "eco: [$iterm getName] has no core_clk arrival"
    }
    return [dict get $found core_clk [lindex $::env(CORNERS) 0]]
  }
  foreach {pattern advance} $advances {
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] == 0} {
      error "eco: no register matches the clock advance pattern $pattern"
    }
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      set own [slow_clock_arrival $iterm]
      # An earlier clock takes its time from the paths into the register, so the walk keeps 20 ps of their setup slack.
      set room ""
      foreach input_pin {D SI} {
        set pin [get_pins -quiet "[$inst getName]/$input_pin"]
        if {$pin ne ""} {
          set slack [expr {[get_property $pin slack_max] - 20.0}]
          if {$room eq "" || $slack < $room} {
            set room $slack
          }
        }
      }
      if {$room eq ""} {
        error "eco: [$inst getName] has neither a D nor an SI pin"
      }
      set old_net [$iterm getNet]
      set net $old_net
      set arrival $own
      while {$own - $arrival < $advance * 1e-12} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set input [[$driver getInst] findITerm A]
        set up [$input getNet]
        set up_driver [$up getFirstOutput]
        if {$up_driver eq "NULL" || ![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]} {
          break
        }
        set up_arrival [slow_clock_arrival $input]
        if {($own - $up_arrival) * 1e12 > $room} {
          break
        }
        set net $up
        set arrival $up_arrival
      }
      if {$net eq $old_net} {
        puts "eco: [$inst getName] has no buffered net above its clock pin and keeps its clock"
        continue
      }
      $iterm disconnect
      $iterm connect $net
      dict set clock_nets_changed [$old_net getName] $old_net
      dict set clock_nets_changed [$net getName] $net
      puts [format "eco: %s clock from %.1f ps to the net %s at %.1f ps" [$inst getName] [expr {$own * 1e12}] \
        [$net getName] [expr {$arrival * 1e12}]]
    }
  }
}

if {$pass eq "repair"} {
  repair_design

  # Setup repair only resizes cells and swaps pins and threshold voltages, because a new net has no extracted
  # parasitics here and is timed as if it had no wire. In run F a gate clone put 148 ps of wire and delay on a path
  # that repair read as met, and the routed result missed by 70.1 ps. Repair also times a resized cell's nets without
  # their wires, so each round ends by reading the extracted parasitics again, which still hold every net, and the next
  # round starts from the true slack. On run F's routed database the first round claimed +5.6 ps and read -25.6 ps.
  # Pin swaps are left out as well: the extracted parasitics name each net's old pins (STA-1651), so a swapped pin is
  # timed without its wire. In run H3's second repair pass two swaps read +5.2 ps and the routed result -2.5 ps.
  # With ECO_SETUP_SEQUENCE set (for example vt_swap), repair makes only those moves.
  set setup_moves {}
  if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
    set setup_moves [list -sequence $::env(ECO_SETUP_SEQUENCE)]
  }
  for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
      {*}$setup_moves
    read_extracted
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts "eco: setup repair round $round, [format %.1f $setup_slack] ps on the extracted parasitics"
    if {$setup_slack >= 0} {
      break
    }
  }
  repair_timing -hold -hold_margin 5 -verbose
  source $::env(FLOW_SCRIPTS)/hold_mend.tcl
}
# Only cells that kept their master are locked, since a resized cell can overlap its locked neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells lose their old wires, and the router routes only those. A cell that only
# changed its threshold voltage in place keeps its nets' wires, since the flavors of a cell share one layout of
# pins and differ only in their implant layers.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed_nets [dict create]
set vt_only 0
set pins_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pairs [pin_nets $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] $master $pairs]} {
    continue
  }
  # A cell in its old place with the same layout whose pins changed nets: only the nets of those pins lose their wires.
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
      && [vt_base [lindex [dict get $before $name] 1]] eq [vt_base $master]} {
    set old_pairs [lindex [dict get $before $name] 2]
    if {$old_pairs eq $pairs} {
      incr vt_only
      continue
    }
    incr pins_moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && ![$net isSpecial]
          && (![dict exists $old_pairs $pin] || [dict get $old_pairs $pin] ne [$net getName])} {
        dict set changed_nets [$net getName] $net
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set changed_nets [dict merge $changed_nets $clock_nets_changed]
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $changed_nets] nets to route again, $vt_only cells changed only their threshold voltage and\
  $pins_moved kept their place and layout with pins on other nets"

# Detailed routing runs in a session of its own (flow/eco_route.tcl), so that the stage can route the whole block
# again from this database if the incremental routing stops.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_placed.sdc
