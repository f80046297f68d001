# Hold buffers that the global routes no longer need

# The tree stage repairs hold on estimated wires with a margin of HOLD_SLACK_MARGIN, and global routing's repair adds
# more. On run N's global routing 1,028 of its 5,445 hold buffers had 40 ps or more of hold slack. A buffer goes when
# every path through it keeps HOLD_MEND_MARGIN plus 20 ps of hold slack, largest slack first and each read again after
# the buffers before it have gone. The 20 ps cover the buffer's own delay, about 10 ps at FF, and what a fresh route
# moves. On run N's global routing this took out 1,442 buffers (105.1 um2), and after the route the worst hold slack
# was -14.9 ps, which the ECO stage repairs on extracted parasitics.
set trim_slack [expr {$::env(HOLD_MEND_MARGIN) + 20}]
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
