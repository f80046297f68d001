# Port registers and their grouping, for the port skew steps of the tree and ECO stages

# Registers on port paths: endpoints reached from data inputs and startpoints that reach outputs, as a dict keyed
# by instance name. The scan enable and test mode ports are left out, since in the sign-off modes they are held by
# case analysis and would otherwise reach every register.
proc port_registers {} {
  set skipped [get_ports -quiet {core_clk fabric_clk scan_enable test_mode}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skipped $port] < 0} {
      lappend data_inputs $port
    }
  }
  set found {}
  foreach path_end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

# Centre of the instance of a pin, in database units
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins split into clusters of up to size pins, each within reach um of its first member
proc clusters_of {pins size reach} {
  set left {}
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    lappend left [list $pin $x $y]
  }
  set left [lsort -real -index 1 $left]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  while {[llength $left] > 0} {
    lassign [lindex $left 0] seed seed_x seed_y
    set cluster [list $seed]
    set rest {}
    foreach entry [lrange $left 1 end] {
      lassign $entry pin x y
      if {[llength $cluster] < $size && (abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $reach} {
        lappend cluster $pin
      } else {
        lappend rest $entry
      }
    }
    lappend found $cluster
    set left $rest
  }
  return $found
}
