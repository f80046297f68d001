# Hold buffers that the routed wires no longer need

# Not run by the flow. Sourced in the ECO stage's repair pass, after global_route -start_incremental, its first
# remove_buffers stopped run N's ECO stage at 18ac3b5 with "[ERROR GRT-0703] No segment was found in the routing that
# connects to the pin position" (run record Run N). It runs in a session of its own on a database without incremental
# global routing, as in the trial below.

# The tree stage and global routing repair hold on estimated wires, with a margin of HOLD_SLACK_MARGIN. On run N's
# global routing 1,028 of its 5,445 hold buffers had 40 ps or more of hold slack, while the layout stood 0.05% of the
# core above release 1.1's utilization. A buffer goes when every path through it keeps HOLD_MEND_MARGIN plus 25 ps
# of hold slack, the 25 ps covering the buffer's delay at SS, largest slack first and each read again after the
# buffers before it have gone. On run N's global routing this took out 925 buffers (67.4 um2) and left the worst
# hold slack at +8.1 ps (run record Run N).
set trim_slack [expr {$::env(HOLD_MEND_MARGIN) + 25}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack >= $trim_slack} {
    lappend candidates [list [$inst getName] $slack]
  }
}

set trimmed 0
set area 0.0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $entry 0]
  if {[get_property [get_pins $name/Y] slack_min] < $trim_slack} {
    continue
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  remove_buffers [get_cells $name]
  incr trimmed
}
puts [format "hold_trim: %d of %d candidate hold buffers taken out, %.1f um2, worst hold slack %.1f ps" $trimmed \
  [llength $candidates] $area [expr {[sta::worst_slack_cmd min] * 1e12}]]
