# Clock tree figures of the routed database CLOCK_ODB with the parasitics CLOCK_SPEF at one corner, into CLOCK_OUT

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
report_parasitic_annotation

set ::MODE func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner"

# Tree cells reached from the clock port: buffers and inverters, clock gates, the builder's dummy loads (an
# inverter or buffer whose output is left open) and the deepest level
proc tree_cells {net} {
  set buffers 0
  set gates 0
  set dummies 0
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        if {![llength $outputs]} {
          incr dummies
        } elseif {[string match ICG* $master]} {
          incr gates
        } else {
          incr buffers
        }
        lappend next {*}$outputs
      }
    }
    if {[llength $next]} {
      incr level
    }
    set nets $next
  }
  return [list $buffers $gates $dummies $level]
}

# min, mean and max of a list of seconds, in ps
proc spread {times} {
  if {![llength $times]} {
    return "0 - - -"
  }
  set sum [tcl::mathop::+ {*}$times]
  format "%d %.1f %.1f %.1f" [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
    [expr {$sum / [llength $times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
}

# Registers on port paths, as the flow's port skew step finds them: endpoints reached from data inputs and
# startpoints that reach outputs, with the scan enable and test mode left out.
set skipped [get_ports {core_clk fabric_clk scan_enable test_mode}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100] {
  set pin [get_property $path_end startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# SRAM clock pins, the LEF's clock pins of every macro (the two-port RAMs have a read and a write clock)
set macro_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
puts $out "srams $macro_count clock_pins [llength $macro_pins]"

# Arrivals come from the procedures that the SDC's port budgets use (/opt/signoff/sdc.tcl): each register's
# clock latency midway between early and late, clock gates left out.
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "clock_tree: no arrival for $clock at $corner"
  }
  set mean [dict get $means $corner]

  set registers {}
  set ports {}
  dict for {pin corners} $pins {
    set arrival [dict get $corners $corner]
    lappend registers $arrival
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $arrival
    }
  }
  # Every SRAM view of the platform clocks on the rising edge.
  set srams {}
  foreach pin $macro_pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found $clock $corner]} {
      lappend srams [dict get $found $clock $corner]
    }
  }
  set offset 0.0
  foreach arrival $ports {
    set offset [expr {max($offset, abs($arrival - $mean))}]
  }

  puts $out "clock $clock tree [tree_cells [[$block findBTerm $clock] getNet]]"
  puts $out "clock $clock registers [spread $registers]"
  puts $out "clock $clock srams [spread $srams]"
  puts $out "clock $clock port_registers [spread $ports] [format %.1f [expr {$offset * 1e12}]]"
}

puts $out "end $corner"
close $out
