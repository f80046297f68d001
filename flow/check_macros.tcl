# Stop the flow on a macro that is unplaced, off the core, on an illegal orientation or over another

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is [$inst getOrient], which turns its pins off the channel"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

if {[llength $faults]} {
  error "macro placement: [join $faults {; }]"
}
puts "Macro placement: [llength $macros] macros fixed on legal orientations inside the core"
