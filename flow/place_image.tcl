# Placement picture of the database IMAGE_ODB as IMAGE_PNG, with the cells of each unit in a colour of their own

if {[catch {

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# units by instance name, each a highlight group
set units {
  0 pipeline {engine.pipeline engine.ways engine.bitmaps engine.arbiter}
  1 tables {engine.misses engine.parking engine.park_high engine.park_low engine.flushes engine.frames}
  2 links {link0 link1 link2}
  3 releases {releases.release_unit}
  4 crossbar {releases.crossbar}
  5 spill {releases.spill_unit}
  6 AXI {axi}
  7 AHB {bridge registers timer}
}

# Synthesis keeps the names of registers only, so a gate joins the unit that most of its neighbours belong
# to. Nets with more than 32 pins (clocks, resets, enables) are left out, and a few rounds reach most gates.
set unit_of [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set found ""
  foreach {group label prefixes} $units {
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name] || [string match "$prefix\\\[*" $name]} {
        set found $group
      }
    }
  }
  if {$found eq ""} {
    lappend free $inst
  } else {
    dict set unit_of $inst $found
  }
}

for {set round 0} {$round < 8 && [llength $free]} {incr round} {
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
      dict set unit_of $inst [lindex $ranked 0]
    } else {
      lappend left $inst
    }
  }
  set free $left
}
puts "place_image: [dict size $unit_of] cells in units, [llength $free] left grey"

# Highlights and labels need the GUI, which runs this procedure and closes again.
proc draw_units {} {
  global unit_of units block
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  dict for {inst group} $unit_of {
    gui::highlight_inst [$inst getName] $group
  }

  # Each unit's name goes on the 10 um square that holds most of its cells, since some units are spread.
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  dict for {inst group} $unit_of {
    lassign [$inst getLocation] x y
    dict incr bins [list $group [expr {$x / (10 * $dbu)}] [expr {$y / (10 * $dbu)}]]
  }
  set best [dict create]
  dict for {key count} $bins {
    set group [lindex $key 0]
    if {![dict exists $best $group] || $count > [lindex [dict get $best $group] 0]} {
      dict set best $group [list $count {*}[lrange $key 1 2]]
    }
  }
  set placed {}
  foreach {group label prefixes} $units {
    if {![dict exists $best $group]} {
      continue
    }
    lassign [dict get $best $group] count column row
    set x [expr {min(max(10 * $column + 5, 20), [ord::dbu_to_microns [[$block getDieArea] xMax]] - 20)}]
    set y [expr {10 * $row + 5}]
    foreach other $placed {
      if {abs([lindex $other 0] - $x) < 45 && abs([lindex $other 1] - $y) < 10} {
        set y [expr {[lindex $other 1] - 12}]
      }
    }
    lappend placed [list $x $y]
    gui::add_label $x $y $label center white 14
  }
  save_image -width 480 $::env(IMAGE_PNG)
}
gui::show draw_units false

} message]} {
  puts "place_image: $message"
  exit 1
}
if {![file exists $::env(IMAGE_PNG)]} {
  puts "place_image: no image written"
  exit 1
}
