# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Instances of a master whose path matches a pattern, and an error unless there are exactly count of them.
# Dictionary order follows the array indices in the path, so channel[1].bank[0] comes after channel[0].bank[7].
proc find_macros_by {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macro_place: [llength $found] instances of $master match $pattern, $count expected"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# A column of macros, top down from y_top, fixed in place and macro_gap apart. place_macro puts the M4
# pins on track, so each macro stands on the 48 nm track grid and never shifts up into the one above.
# Abutting banks left the bottom data pin of each bank 48 nm from the M4 obstruction of the bank below
# in the frozen-outline run, and the router could not reach it within the spacing rule.
set ::macro_gap 0.96
proc place_column {instances x y_top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track 0.048
  set y $y_top
  foreach inst $instances {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($y - $height) / $track + 1e-6) * $track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $::macro_gap}]
  }
}

set banks [find_macros_by fakeram_256x64 {.} 16]
set ways [find_macros_by fakeregfile_64x64 {way} 4]
set bitmap [find_macros_by fakeregfile_64x64 {bitmap} 1]
set park [find_macros_by fakeregfile_64x64 {park} 2]

set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set ram_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]

# Columns from west to east. Bank columns stand on the south edge of the core, four banks high. The
# north strip above them holds the register block, the bridge and the timer.
set ingress_width 14.0
set channel_width $::env(BANK_CHANNEL)
set back_gap 2.0
set pipeline_width 30.4
set field_top [expr {$core_bottom + 4 * $bank_height + 3 * $::macro_gap}]

set x_a0 [expr {$core_left + $ingress_width}]
set x_a1 [expr {$x_a0 + $bank_width + $channel_width}]
set x_h0 [expr {$x_a1 + $bank_width + $back_gap}]
set x_h1 [expr {$x_h0 + $ram_width + $pipeline_width}]
set x_b0 [expr {$x_h1 + $ram_width + $back_gap}]
set x_b1 [expr {$x_b0 + $bank_width + $channel_width}]

# Banks 2r and 2r+1 face each other across their group's channel in row r, counted from the north.
# The pins are on the left edge, so the left column is mirrored.
proc bank_column {banks first} {
  set column {}
  for {set row 0} {$row < 4} {incr row} {
    lappend column [lindex $banks [expr {$first + 2 * $row}]]
  }
  return $column
}
place_column [bank_column $banks 0] $x_a0 $field_top MY
place_column [bank_column $banks 1] $x_a1 $field_top R0
place_column [bank_column $banks 8] $x_b0 $field_top MY
place_column [bank_column $banks 9] $x_b1 $field_top R0

# Hub column: the way RAMs west of the pipeline and the bitmap and park queue RAMs east of it, pins facing it
place_column $ways $x_h0 $field_top MY
place_column [concat $bitmap $park] $x_h1 $field_top R0

# No cell is placed within the row halo of a macro, in global placement as well.
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [concat $banks $ways $bitmap $park] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo * $dbu, [$core xMin]) / double($dbu)}]
  set y0 [expr {max([$box yMin] - $halo * $dbu, [$core yMin]) / double($dbu)}]
  set x1 [expr {min([$box xMax] + $halo * $dbu, [$core xMax]) / double($dbu)}]
  set y1 [expr {min([$box yMax] + $halo * $dbu, [$core yMax]) / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# A strip beyond the halo at each pin edge stays free of logic, so the pin nets can leave the macro. The
# two-port RAMs carry 208 pins in 28 um, the banks 139 in 42 um and leave room for their registers
# in the channel.
proc pin_strip {inst width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo $::env(MACRO_ROWS_HALO_X)
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x_edge [expr {[$box xMax] / double($dbu) + $halo}]
    create_blockage -region [list $x_edge $bottom [expr {$x_edge + $width}] $top] -soft
  } else {
    set x_edge [expr {[$box xMin] / double($dbu) - $halo}]
    create_blockage -region [list [expr {$x_edge - $width}] $bottom $x_edge $top] -soft
  }
}
foreach inst [concat $ways $bitmap $park] {
  pin_strip $inst 2.16
}
foreach inst $banks {
  pin_strip $inst 1.08
}
