# Early port registers clocked later, after the tree and before the SDC is read again

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
set delay_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set most_buffers 8

# Corner names of the flow, slow first
set ::slow_corner [lindex $::env(CORNERS) 0]

source $::env(FLOW_SCRIPTS)/port_registers.tcl
set port_registers [port_registers]

# Arrival of a register's clock pin at the slow corner for one clock, in seconds, or empty when the clock does not
# reach it
proc slow_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  sta::worst_slack_cmd max
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $found $clock $::slow_corner]} {
    return ""
  }
  return [dict get $found $clock $::slow_corner]
}

# Arrival of a clock buffer's output at the slow corner, in seconds, or empty when the clock does not reach it
proc driver_arrival {iterm clock} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $::slow_corner]} {
    return ""
  }
  return [dict get $found $clock $::slow_corner]
}

# Arrival at the slow corner on a clock net: the latest of its register clock pins, or its driver's output
proc net_arrival {net driver clock} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set arrival [slow_arrival $pin $clock]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    return [driver_arrival $driver $clock]
  }
  return $latest
}

# Driving pin of a net, or empty
proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a gated branch below its root net, through buffers and inverters but not through other clock gates
proc branch_nets {root} {
  set found [list $root]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

set most_reach 30.0
set moved 0
set reverted 0
# Each net takes at most four moved registers. On run C's tree 54 late registers went onto one net that fed leaf
# buffers, and its load made them later still (order_reads[20] from 438.3 to 486.4 ps, against a mean of 386.4).
set most_moved_to_net 4
# A late register that no net of its branch reaches within most_reach um takes a clock buffer of its own, fed from a
# net up to twice that far, because the nearest suitable net of a late register can be a trunk further away.
set late_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
set late_buffer_delay 25e-12

# Early port registers get buffers on their clock pins until they are within PORT_SKEW_TARGET ps of the mean at SS,
# because registers on the ungated tree arrive ahead of the mean while most registers sit behind a clock gate. Each
# gets the count that brings it to 10 ps before the mean, then one more in each later round while it is still early.
# Registers of one net that want the same count and lie within cluster_reach um share one chain, up to cluster_size
# of them: run M3's 808 delayed registers sat on 94 nets in groups of 6 to 21 with equal counts, and their chains of
# their own took 2,468 buffers (0.42% of the core). The parasitics are estimated once a round.
set buffer_delay 19e-12
set cluster_size 8
set cluster_reach 10.0
set added 0

foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $::slow_corner]} {
    error "port_skew: no mean arrival for $clock at corner $::slow_corner"
  }
  set mean [dict get $means $::slow_corner]
  set early {}
  set late {}
  set offsets_before {}
  dict for {pin corners} $pins {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $inst_name] || ![dict exists $corners $::slow_corner]} {
      continue
    }
    set arrival [dict get $corners $::slow_corner]
    lappend offsets_before [expr {$arrival - $mean}]
    if {$arrival > $mean + $target} {
      dict set late $pin [list $arrival $arrival 0]
    } elseif {$arrival < $mean - $target} {
      dict set early $pin [list $arrival $arrival 0]
    }
  }

  set chains 0
  for {set round 0} {$round < 3 && [dict size $early] > 0} {incr round} {
    # registers still early, grouped by clock net and count wanted
    set groups {}
    dict for {pin entry} $early {
      lassign $entry before arrival count
      if {$arrival >= $mean - $target || $count >= $most_buffers} {
        continue
      }
      set wanted [expr {$round == 0 ? max(1, int(round(($mean - 10e-12 - $arrival) / $buffer_delay))) : 1}]
      set wanted [expr {min($wanted, $most_buffers - $count)}]
      dict lappend groups [list [[[sta::sta_to_db_pin $pin] getNet] getName] $wanted] $pin
    }
    dict for {key group} $groups {
      lassign $key net_name wanted
      foreach cluster [clusters_of $group $cluster_size $cluster_reach] {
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
          set name "port_skew_[incr added]"
          insert_buffer -buffer_cell $delay_cell -net $net -load_pins $cluster -location $location \
            -buffer_name $name -net_name ${name}_net
          set net ${name}_net
        }
        incr chains
        foreach pin $cluster {
          lassign [dict get $early $pin] before arrival count
          dict set early $pin [list $before $arrival [expr {$count + $wanted}]]
        }
      }
    }
    estimate_parasitics -placement
    dict for {pin entry} $early {
      lassign $entry before arrival count
      dict set early $pin [list $before [slow_arrival $pin $clock] $count]
    }
  }
  puts "port_skew: $clock, [dict size $early] early port registers on $chains chains"

  # Late registers: each moves to the nearest net of its own gated branch whose driver's arrival at SS lies within
  # the target of the mean, reached within most_reach um, and onto no net that most_moved_to_net moved registers
  # already reach. Moving it up to the input net of its own buffer instead would load those nets.
  set moved_to {}
  set origin {}
  dict for {pin entry} $late {
    lassign $entry before arrival count
    set iterm [sta::sta_to_db_pin $pin]
    set root [$iterm getNet]
    while {1} {
      set driver [branch_driver $root]
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    lassign [pin_location $iterm] pin_x pin_y
    set direct ""
    set direct_reach $most_reach
    set buffered ""
    set buffered_reach [expr {2 * $most_reach}]
    foreach net [branch_nets $root] {
      set driver [branch_driver $net]
      if {$driver eq "" || $net eq [$iterm getNet]} {
        continue
      }
      if {[dict exists $moved_to [$net getName]] && [dict get $moved_to [$net getName]] >= $most_moved_to_net} {
        continue
      }
      set net_arrival [net_arrival $net $driver $clock]
      if {$net_arrival eq ""} {
        continue
      }
      set fits [expr {abs($net_arrival - $mean) <= $target}]
      set fits_buffered [expr {abs($net_arrival + $late_buffer_delay - $mean) <= $target}]
      foreach other [$net getITerms] {
        lassign [pin_location $other] x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$fits && $reach < $direct_reach} {
          set direct $net
          set direct_reach $reach
        }
        if {$fits_buffered && $reach < $buffered_reach} {
          set buffered $net
          set buffered_reach $reach
        }
      }
    }

    # hung on the net itself, or else through a clock buffer of its own beside the register
    if {$direct ne ""} {
      set best $direct
      set best_reach $direct_reach
      set buffers 0
    } elseif {$buffered ne ""} {
      set best $buffered
      set best_reach $buffered_reach
      set buffers 1
    } else {
      continue
    }
    dict set origin $pin [list [$iterm getNet] ""]
    dict incr moved_to [$best getName]
    $iterm disconnect
    $iterm connect $best
    if {$buffers} {
      # the resizer must see the new connection before it inserts the buffer (EST-0104 otherwise)
      estimate_parasitics -placement
      set box [[$iterm getInst] getBBox]
      set name "port_skew_[incr added]"
      insert_buffer -buffer_cell $late_buffer -net [$best getName] -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      dict set origin $pin [list [lindex [dict get $origin $pin] 0] $name]
    }
    puts [format "port_skew: %s moved to %s, %.1f um away, %d buffers" [get_full_name $pin] [$best getName] \
      $best_reach $buffers]
    incr moved
    dict set late $pin [list $before $arrival $buffers]
  }
  if {[dict size $late] > 0} {
    estimate_parasitics -placement
    dict for {pin entry} $late {
      lassign $entry before arrival count
      dict set late $pin [list $before [slow_arrival $pin $clock] $count]
    }
    # A move that left its register further from the mean than before, or than the target, goes back to its own
    # net, and its buffer is removed
    dict for {pin entry} $late {
      lassign $entry before arrival count
      if {![dict exists $origin $pin] || $arrival eq ""
          || abs($arrival - $mean) <= max(abs($before - $mean), $target)} {
        continue
      }
      lassign [dict get $origin $pin] net buffer
      set iterm [sta::sta_to_db_pin $pin]
      set buffer_net [$iterm getNet]
      set buffer_driver [branch_driver $buffer_net]
      $iterm disconnect
      $iterm connect $net
      if {$buffer ne "" && $buffer_driver ne "" && [llength [$buffer_net getITerms]] == 1} {
        odb::dbInst_destroy [$buffer_driver getInst]
        odb::dbNet_destroy $buffer_net
      }
      puts [format "port_skew: %s moved back, %.1f ps against %.1f ps before" [get_full_name $pin] \
        [expr {$arrival * 1e12}] [expr {$before * 1e12}]]
      incr reverted
      incr moved -1
      dict set late $pin [list $before $arrival -1]
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
      dict for {pin entry} $late {
        lassign $entry before arrival count
        dict set late $pin [list $before [slow_arrival $pin $clock] $count]
      }
    }
  }

  dict for {pin entry} [dict merge $early $late] {
    lassign $entry before arrival count
    puts [format "port_skew: %s %s from %.1f to %.1f ps against a mean of %.1f ps, %d steps" $clock \
      [get_full_name $pin] [expr {$before * 1e12}] [expr {$arrival * 1e12}] [expr {$mean * 1e12}] $count]
  }
  puts "port_skew: $clock, [dict size $early] early and [dict size $late] late port registers"

  # spread of the clock's port registers about the mean, before and after the step
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins_after means_after
  set mean_after [dict get $means_after $::slow_corner]
  set offsets_after {}
  dict for {pin corners} $pins_after {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] && [dict exists $corners $::slow_corner]} {
      lappend offsets_after [expr {[dict get $corners $::slow_corner] - $mean_after}]
    }
  }
  if {[llength $offsets_before] > 0 && [llength $offsets_after] > 0} {
    puts [format "port_skew: %s, %d port registers from %+.1f to %+.1f ps of the mean before, %+.1f to %+.1f ps after" \
      $clock [llength $offsets_after] [expr {[tcl::mathfunc::min {*}$offsets_before] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$offsets_before] * 1e12}] [expr {[tcl::mathfunc::min {*}$offsets_after] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$offsets_after] * 1e12}]]
  }
}
puts "port_skew: [dict size $port_registers] port registers in all, $added buffers added, $moved late registers moved,\
  $reverted moved back"
