# Hold endpoints that repair_timing leaves short get delay buffers on a data pin of their path

# Each endpoint with less than HOLD_MEND_MARGIN ps of hold slack gets as many buffers as it needs at the fast
# corner, on the last data pin of its short path whose setup slack covers setup_factor times their delay there.
# repair_timing gives up on some scan inputs (RSZ-0064) whose flop sits on a deep gated branch while its chain
# neighbour sits on a shallow one, and where the short path ends on a pin that long paths reach as well, so these get
# buffers here.
set hold_margin $::env(HOLD_MEND_MARGIN)
# Where several short branches meet, as on the bitmap RAM's read address, each round takes up to 16 short paths
# of an endpoint, and the next round finds those that are still short
set rounds 8
set hold_buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
set buffer_delay 12.0
# The factor covers a buffer's larger delay at SS and leaves margin for the routes still to come
set setup_factor 2.5
set mended 0
set refused 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < $rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 16 \
    -unique_paths_to_endpoint -slack_max $hold_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  # Each short path takes its buffers at the last input pin along it whose setup slack covers them, so that a
  # short branch is delayed where it does not share a long one. The path ends go stale once a buffer goes in,
  # so their pins and slacks are read first.
  set shortfalls {}
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    if {![$endpoint is_top_level_port]} {
      set slack [get_property $path_end slack]
      # A path's pins run from its endpoint back to its startpoint and on up the launching clock's tree. Only
      # those ahead of the startpoint are data pins.
      set pins [[$path_end path] pins]
      set start [lsearch -exact $pins [get_property $path_end startpoint]]
      if {$start < 0} {
        error "hold_mend: the startpoint of [get_full_name $endpoint] is not on its path"
      }
      lappend shortfalls [list $endpoint $slack [lrange $pins 0 [expr {$start - 1}]]]
    }
  }

  # Paths are mended one at a time, and each pin's setup slack is read after the buffers already placed, so
  # that a long path through several mended pins keeps its slack. A pin mended earlier in the round counts the
  # buffers it already has.
  set placed [dict create]
  foreach entry $shortfalls {
    lassign $entry endpoint slack pins
    if {[get_property $endpoint slack_min] >= $hold_margin} {
      continue
    }
    set short [expr {$hold_margin - $slack}]
    set count [expr {int(ceil($short / $buffer_delay))}]
    set chosen ""
    set added 0
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set key [get_full_name $pin]
      set have [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
      set added [expr {$count - $have}]
      if {$added <= 0} {
        set chosen $pin
        break
      }
      # A pin whose setup slack cannot be read takes no buffer
      if {[catch {expr {[get_property $pin slack_max] >= $setup_factor * $added * $buffer_delay}} enough]} {
        set enough 0
      }
      if {$enough} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      if {$short > $hold_margin && $round == 0} {
        incr refused
        puts [format "hold_mend: %s short by %.1f ps, no pin on its path with the setup slack for %d buffers" \
          [get_full_name $endpoint] $short $count]
      }
      continue
    }
    if {$added <= 0} {
      continue
    }
    dict set placed [get_full_name $chosen] $count
    puts [format "hold_mend: round %d, %d buffers at %s" $round $added [get_full_name $chosen]]
    set iterm [sta::sta_to_db_pin $chosen]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $added} {incr i} {
      set name "hold_mend_[incr mended]"
      insert_buffer -buffer_cell $hold_buffer -net [[$iterm getNet] getName] -load_pins $chosen \
        -location $location -buffer_name $name -net_name ${name}_net
    }
  }
}
puts "hold_mend: $mended buffers; $refused short paths found no pin with the setup slack for their buffers"
