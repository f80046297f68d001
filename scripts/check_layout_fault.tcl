# Copy of the routed database FAULT_IN with the fault FAULT (m8_wire, slvt or outline) planted, as FAULT_OUT

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# m8_wire: a signal net given one more segment, on M8
if {$::env(FAULT) eq "m8_wire"} {
  set net [$block findNet rel_valid]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  set x [expr {[$die xMax] / 2}]
  set y [expr {[$die yMax] / 2}]
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 20000}] $y
  $encoder end
  puts "fault: rel_valid has a wire on M8"
}

# slvt: two in five logic cells turned to their SLVT twins
if {$::env(FAULT) eq "slvt"} {
  set db [ord::get_db]
  set turned 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(\w+_ASAP7_75t_)(R|L)$} $name -> stem] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      if {[incr index] % 5 < 2} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr turned
        }
      }
    }
  }
  puts "fault: $turned cells turned SLVT"
}

# outline: the die made 3% wider
if {$::env(FAULT) eq "outline"} {
  set wider [odb::Rect]
  $wider init [$die xMin] [$die yMin] [expr {[$die xMin] + round([$die dx] * 1.03)}] [$die yMax]
  $block setDieArea $wider
  puts "fault: die [$wider dx] wide, was [$die dx]"
}

write_db $::env(FAULT_OUT)
