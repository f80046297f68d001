# Copy of the placed database FAULT_IN with the fault FAULT (rotated, moved_pin or open_halo) planted, as FAULT_OUT

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# rotated: the first slot bank turned R90, so its pins face north
if {$::env(FAULT) eq "rotated"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      puts "fault: [$inst getName] turned R90"
      break
    }
  }
}

# moved_pin: link0_valid taken from the west edge to the east edge
if {$::env(FAULT) eq "moved_pin"} {
  set die [$block getDieArea]
  set bpin [lindex [[$block findBTerm link0_valid] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set layer [$box getTechLayer]
  set y [$box yMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
  puts "fault: link0_valid moved to the east edge"
}

# open_halo: the hard blockage over the first slot bank and its halo removed
if {$::env(FAULT) eq "open_halo"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {![$blockage isSoft] && [$region xMin] <= [$box xMin] && [$region xMax] >= [$box xMax] &&
            [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
          odb::dbBlockage_destroy $blockage
          puts "fault: blockage over [$inst getName] removed"
        }
      }
      break
    }
  }
}

write_db $::env(FAULT_OUT)
