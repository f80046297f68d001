# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set fabric_chain 7

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The flop that a flop's output reaches through at most three single-output gates
proc next_flop {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set reached {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached [$output getNet]
          }
        }
      }
    }
    set nets $reached
  }
  error "scan_stitch: no second stage found after synchronizer stage [$flop getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set domain_flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
      error "scan_stitch: [$inst getName] is clocked from '$port', not from core_clk or fabric_clk"
    }
    dict lappend domain_flops $port $inst
  }
}

# A synchronizer's first stage is followed in its chain by its own second stage, so it drives no other
# flop and never ends a chain. Each pair moves as one unit.
proc units_of {flops} {
  set second {}
  foreach flop $flops {
    if {[string match *first_stage* [$flop getName]]} {
      dict set second $flop [next_flop $flop]
    }
  }
  set seconds [dict values $second]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    if {[dict exists $second $flop]} {
      lappend units [list $flop [dict get $second $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Cuts units into count chains of equal length, in stripes from west to east
proc chains_of {units count} {
  set total 0
  set placed {}
  foreach unit $units {
    incr total [llength $unit]
    lappend placed [list {*}[centre [lindex $unit 0]] $unit]
  }
  set placed [lsort -integer -index 0 $placed]
  set chains {}
  set stripe {}
  set length 0
  set done 0
  foreach entry $placed {
    lappend stripe $entry
    incr length [llength [lindex $entry 2]]
    set target [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
    if {$done + $length >= $target && [llength $chains] < $count - 1} {
      lappend chains $stripe
      incr done $length
      set stripe {}
      set length 0
    }
  }
  lappend chains $stripe

  set ordered {}
  foreach stripe $chains {
    lappend ordered [stripe_order $stripe]
  }
  return $ordered
}

# Orders one stripe by clock branch, so that neighbours in a chain mostly share a gated clock net and see
# little skew on their shift path. Branches whose centre lies in the west half run south, the others
# north, so that both ends of the chain are near the north edge, where its scan pins are.
proc stripe_order {stripe} {
  set middle [lindex [lindex $stripe [expr {[llength $stripe] / 2}]] 0]
  set branches [dict create]
  foreach entry $stripe {
    set clock_net [[[lindex [lindex $entry 2] 0] findITerm CLK] getNet]
    dict lappend branches [$clock_net getName] $entry
  }
  set west {}
  set east {}
  dict for {name entries} $branches {
    set x_sum 0
    set y_sum 0
    foreach entry $entries {
      incr x_sum [lindex $entry 0]
      incr y_sum [lindex $entry 1]
    }
    set count [llength $entries]
    set branch [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $entries]
    if {[lindex $branch 0] < $middle} {
      lappend west $branch
    } else {
      lappend east $branch
    }
  }
  set chain {}
  foreach branch [lsort -integer -decreasing -index 1 $west] {
    foreach entry [lsort -integer -decreasing -index 1 [lindex $branch 2]] {
      lappend chain {*}[lindex $entry 2]
    }
  }
  foreach branch [lsort -integer -index 1 $east] {
    foreach entry [lsort -integer -index 1 [lindex $branch 2]] {
      lappend chain {*}[lindex $entry 2]
    }
  }
  return $chain
}

# Removes a cell that drives nothing, and then the cells that drove only it
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Joins one chain between its scan ports. SDFH has only QN, so each flop inverts, and a chain of odd
# length ends in an inverter to keep scan_out equal to scan_in delayed.
proc stitch {index flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, and that tie and its buffers are removed.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    remove_unloaded [$iterm getInst]
  }

  set master [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $master] "scan_out_driver_$index"]
  set last [lindex $flops end]
  $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $old_net
  return [llength $flops]
}

# core_clk chains
set lengths {}
set index 0
foreach chain [chains_of [units_of [dict get $domain_flops core_clk]] $core_chains] {
  lappend lengths [stitch $index $chain]
  incr index
}

# fabric_clk chain
set chain [lindex [chains_of [units_of [dict get $domain_flops fabric_clk]] 1] 0]
lappend lengths [stitch $fabric_chain $chain]

global_connect
puts "Scan chains: lengths $lengths"

source [file join [file dirname [info script]] check_constraints.tcl]
