# Hold endpoints that repair_timing leaves short get delay buffers on their own pin

# repair_timing gives up on some scan inputs (RSZ-0064) whose flop sits on a deep gated branch while its chain
# neighbour sits on a shallow one: on the run at commit 3758650 engine.pipeline.events[7]/SI stayed at -72 ps with
# a setup slack of 1,006 ps. Each endpoint with less than HOLD_MEND_MARGIN ps of hold slack gets as many buffers
# as it needs at the fast corner, as long as its setup slack covers twice their delay there, which is about their
# delay at the slow corner.
set hold_margin $::env(HOLD_MEND_MARGIN)
set hold_buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
set buffer_delay 12.0
set mended 0
set refused 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  # The path ends go stale once a buffer goes in, so their pins and slacks are read first
  set shortfalls {}
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      lappend shortfalls [list $pin [expr {$hold_margin - [get_property $path_end slack]}]]
    }
  }
  foreach entry $shortfalls {
    lassign $entry pin short
    set count [expr {int(ceil($short / $buffer_delay))}]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 2.0 * $count * $buffer_delay} {
      if {$short > $hold_margin && $round == 0} {
        incr refused
        puts [format "hold_mend: %s short by %.1f ps, setup slack %.1f ps too small" [get_full_name $pin] $short $setup_slack]
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      set name "hold_mend_[incr mended]"
      insert_buffer -buffer_cell $hold_buffer -net [[$iterm getNet] getName] -load_pins $pin \
        -location $location -buffer_name $name -net_name ${name}_net
    }
  }
}
puts "hold_mend: $mended buffers, $refused violating endpoints left for lack of setup slack"
