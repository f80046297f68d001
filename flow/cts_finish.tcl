# Clock tree stage, after the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Location of an instance's pin or a port, in database units
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a buffer drives anything. The builder's dummy loads are buffers with an open output.
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Nets of a gated branch that drive other clock buffers, with the branch root first. A tap there clocks
# an SRAM one buffer level or more ahead of the registers at the leaves of the same branch.
proc branch_trunk_nets {root} {
  set trunk [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set child [$output getNet]
          set drives_buffer 0
          foreach load [$child getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$load getInst] getMaster] getName]]} {
              set drives_buffer [expr {$drives_buffer || [drives_loads [$load getInst]]}]
            }
          }
          if {$drives_buffer} {
            lappend trunk $child
          }
          lappend queue $child
        }
      }
    }
  }
  return $trunk
}

# Driver of a net, as its output pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts_finish: net [$net getName] has no driver"
}

# Leaf buffers beside their registers
# The builder can leave the last buffer of a small gated tree near the tree's root, and the leaf net then crosses
# the distance on M2 and M3 with many pins. Each buffer that drives only register clock pins moves to the centre
# of its registers when that shortens its longest reach by more than leaf_gain um, so that the one-pin trunk net
# above it carries the distance instead.
set leaf_gain [expr {10.0 * $dbu}]
set leaves_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]] && ![drives_loads [$iterm getInst]]} {
      continue
    }
    if {[$master isBlock] || [regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
      set leaf 0
      break
    }
    lappend points [pin_point $iterm]
  }
  if {!$leaf || $driver eq "" || [llength $points] == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  lassign [pin_point [net_driver $net]] driver_x driver_y
  set reach_before 0
  set reach_after 0
  foreach point $points {
    lassign $point x y
    set reach_before [expr {max($reach_before, abs($x - $driver_x) + abs($y - $driver_y))}]
    set reach_after [expr {max($reach_after, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$reach_before - $reach_after <= $leaf_gain} {
    continue
  }
  set box [$driver getBBox]
  $driver setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
  $driver setPlacementStatus PLACED
  incr leaves_moved
  puts [format "cts_finish: %s moved %.1f um, longest reach from %.1f to %.1f um" [$driver getName] \
    [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}] [expr {$reach_before / double($dbu)}] \
    [expr {$reach_after / double($dbu)}]]
}
puts "cts_finish: $leaves_moved leaf buffers moved to their registers"
detailed_placement

# SRAM clock pins
# Each pin goes on the trunk net of its own gated branch whose driver is nearest. A long connection gets
# a buffer every 50 um, since an ICGx1 or a tree buffer cannot drive a long wire with a sharp edge,
# and a pin on a clock gate's own output gets one beside the gate. The pins in SRAM_EARLY_CLOCK_PINS go on
# the gate's output net itself, ahead of the whole branch (see config.mk).
set chain_spacing [expr {50.0 * $dbu}]
set chain_buffer [lindex [get_lib_cells BUFx12f_ASAP7_75t_L] 0]
set chains {}
if {![info exists ::sram_clock_pins]} {
  set record [open [file join $::env(RESULTS_DIR) 4_sram_clock_pins.txt]]
  set ::sram_clock_pins [split [string trim [read $record]] \n]
  close $record
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [pin_point $iterm] pin_x pin_y

  set best_net $root
  set best_distance -1
  set candidates [branch_trunk_nets $root]
  if {"[string map {\\ {}} $inst_name]/$pin_name" in $::env(SRAM_EARLY_CLOCK_PINS)} {
    set candidates [list $root]
  }
  foreach net $candidates {
    lassign [pin_point [net_driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  $iterm connect $best_net
  lappend chains [list $inst_name $pin_name $best_net $best_distance]
}

# The resizer inserts the chain buffers, so the parasitics must first see the new connections.
estimate_parasitics -placement
set chain_count 0
foreach chain $chains {
  lassign $chain inst_name pin_name best_net best_distance
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_point $iterm] pin_x pin_y
  lassign [pin_point [net_driver $best_net]] driver_x driver_y
  # A clock gate's output gets a buffer beside it as well, because on the frozen-outline run an ICGx1 drove a
  # bank's clock pin over 37 um of wire at 0.434 ns of slew at SS (limit 0.32).
  set stages [expr {int(ceil($best_distance / $chain_spacing))}]
  set last_stage 1
  if {[regexp {^ICG} [[[[net_driver $best_net] getInst] getMaster] getName]]} {
    set stages [expr {max($stages, 1)}]
    set last_stage 0
  }
  set load $iterm
  for {set stage [expr {$stages - 1}]} {$stage >= $last_stage} {incr stage -1} {
    set x [expr {($driver_x + ($pin_x - $driver_x) * $stage / double($stages)) / $dbu}]
    set y [expr {($driver_y + ($pin_y - $driver_y) * $stage / double($stages)) / $dbu}]
    set name "sram_clock_[incr chain_count]"
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set load_pins [get_pins -quiet $load_name]
    if {[llength $load_pins] != 1} {
      error "cts_finish: no pin $load_name for the SRAM clock chain"
    }
    insert_buffer -buffer_cell $chain_buffer -net [$best_net getName] -load_pins $load_pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net

    # the resizer may number the new buffer's name, so the next load is found through the net
    set load [[[net_driver [$load getNet]] getInst] findITerm A]
  }
  puts "cts_finish: $inst_name/$pin_name on [$best_net getName], [expr {$best_distance / $dbu}] um, [expr {max($stages - $last_stage, 0)}] buffers"
}
detailed_placement

# Early port registers get their clock delayed (flow/port_skew.tcl). Port budgets then count from the
# built tree's mean arrival.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Ungated registers that launch into one gated unit
# The tree is not balanced, so a register on the ungated tree reaches its clock about 235 ps before the pipeline's
# registers (run record Run E), and each path from it into the unit needs that much hold delay. The timer's count and
# the units' reset copies feed hundreds of such endpoints, so their own clock pins are delayed instead, until they
# arrive with the unit they feed (CLOCK_SINK_DELAY register:unit).
proc slow_clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found core_clk [lindex $::env(CORNERS) 0]]} {
    return ""
  }
  return [dict get $found core_clk [lindex $::env(CORNERS) 0]]
}

proc mean_unit_arrival {unit} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$unit.*" [string map {\\ {}} [$inst getName]]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [slow_clock_arrival [$inst findITerm CLK]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_finish: no registers of $unit on core_clk"
  }
  return [expr {$sum / $count}]
}

set sink_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
set sink_step 19e-12

# Gates whose branches the tree leaves ahead of the pipeline's get buffers on their clock input, one for every 19 ps
# between their registers' mean arrival and that of the unit that writes them (CLOCK_GATE_DELAY gate:unit:writer).
# The count is measured on this tree, because the arrivals of the branches move by tens of picoseconds from one
# placement to the next.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $::env(CLOCK_GATE_DELAY) {
  lassign [split $item :] gate unit writer
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "cts_finish: clock gate $gate not found"
  }
  set own [mean_unit_arrival $unit]
  set wanted [mean_unit_arrival $writer]
  set count [expr {max(0, int(round(($wanted - $own) / $sink_step)))}]
  set box [$inst getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name "gate_delay_[string map {. _} $gate]_$i"
    insert_buffer -buffer_cell $sink_buffer -net [[[$inst findITerm CLK] getNet] getName] -load_pins [get_pins $gate/CLK] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
  puts [format "cts_finish: %s clock input delayed by %d buffers, %s at %.1f ps toward %s at %.1f ps" $gate $count \
    $unit [expr {$own * 1e12}] $writer [expr {$wanted * 1e12}]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set sink_groups {}
foreach item $::env(CLOCK_SINK_DELAY) {
  lassign [split $item :] pattern unit
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "cts_finish: no register matches $pattern"
  }
  set own 0.0
  foreach inst $registers {
    set own [expr {$own + [slow_clock_arrival [$inst findITerm CLK]]}]
  }
  set own [expr {$own / [llength $registers]}]
  set wanted [mean_unit_arrival $unit]
  lappend sink_groups [list $pattern $registers [expr {int(round(($wanted - $own) / $sink_step))}] $own $wanted]
}

set sink_chain 0
foreach group $sink_groups {
  lassign $group pattern registers count own wanted
  if {$count < 1} {
    continue
  }

  # one leaf net for the group, then the chain in front of it
  set first [lindex $registers 0]
  set net [[$first findITerm CLK] getNet]
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set pins {}
  foreach inst $registers {
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  set box [$first getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name "sink_delay_[incr sink_chain]"
    insert_buffer -buffer_cell $sink_buffer -net [[[$first findITerm CLK] getNet] getName] -load_pins $pins \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
  puts [format "cts_finish: %s, %d registers at %.1f ps, %d buffers toward %.1f ps" $pattern [llength $registers] \
    [expr {$own * 1e12}] $count [expr {$wanted * 1e12}]]
}

# Registers that launch into many endpoints from late in their branch (CLOCK_SINK_ADVANCE register:ps)
# Each matching register's clock pin moves up its branch, from its net to the input net of that net's driver,
# until it arrives at least the given time ahead of where it was at SS. Only clock buffers are passed, never a
# clock gate. The register's own inputs must have that much setup slack and the paths from it that much hold
# slack, less what repair then mends; the specification's clocking section gives the figures.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $::env(CLOCK_SINK_ADVANCE) {
  lassign [split $item :] pattern advance
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "cts_finish: no register matches $pattern"
  }
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    set own [slow_clock_arrival $iterm]
    if {$own eq ""} {
      error "cts_finish: [$inst getName] has no clock arrival"
    }
    set net [$iterm getNet]
    set arrival $own
    while {$own - $arrival < $advance * 1e-12} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set arrival [slow_clock_arrival $input]
    }
    if {$net eq [$iterm getNet]} {
      error "cts_finish: [$inst getName] has no clock buffer above it"
    }
    if {$own - $arrival < $advance * 1e-12} {
      puts [format "cts_finish: warning: %s reaches only %.1f ps ahead, at the top of its branch" [$inst getName] \
        [expr {($own - $arrival) * 1e12}]]
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "cts_finish: %s clock from %.1f ps to the net %s at %.1f ps" [$inst getName] [expr {$own * 1e12}] \
      [$net getName] [expr {$arrival * 1e12}]]
  }
}

estimate_parasitics -placement
# The port skew step uses the clock_arrival procedures of /opt/signoff/sdc.tcl, sourced above.
source $::env(FLOW_SCRIPTS)/port_skew.tcl
detailed_placement
source $::env(PROJECT_SDC)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_report.tcl

# Repair at both corners, then legalize what repair moved
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
