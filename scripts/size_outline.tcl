# Outline at freeze: a die 4 wide by 5 high whose core holds the routed cells and macros at 52%

read_db $::env(SIZE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set target 0.52
set inset 2.16
set grid 0.288

# routed area of cells, taps, buffers and macros, without fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_now [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Die width 4k and height 5k grid steps. The core is the die less the inset on each side.
set needed [expr {($cell_area + $macro_area) / $target}]
set steps 1
while {(4 * $steps * $grid - 2 * $inset) * (5 * $steps * $grid - 2 * $inset) < $needed} {
  incr steps
}
set width [expr {4 * $steps * $grid}]
set height [expr {5 * $steps * $grid}]
set core_new [expr {($width - 2 * $inset) * ($height - 2 * $inset)}]

puts [format "cells_um2 %.1f macros_um2 %.1f utilization_now_pct %.2f" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_now}]]
puts [format "die_um %.3f x %.3f area_um2 %.1f core_um2 %.1f utilization_pct %.2f" $width $height \
  [expr {$width * $height}] $core_new [expr {100 * ($cell_area + $macro_area) / $core_new}]]
