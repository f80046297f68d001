# Used area of a database: every instance but fill and decap, over the core area (ODB=... openroad -exit)
# Prints one line: instances, flops, clock gates, used area, standard-cell area, core area and the share.
set db [odb::dbDatabase_create]
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  puts stderr "FAIL: set ODB to a database"
  exit 1
}
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
if {$block eq "NULL"} {
  puts stderr "FAIL: $::env(ODB) holds no block"
  exit 1
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ca [expr {double([$core dx])*[$core dy]/$dbu/$dbu}]
set a 0.0; set n 0; set ff 0; set icg 0; set mac 0.0
foreach i [$block getInsts] {
  set m [$i getMaster]
  if {[string match "FILL*" [$m getName]] || [string match "DECAP*" [$m getName]]} continue
  set ar [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
  set a [expr {$a+$ar}]; incr n
  if {[$m isBlock]} {set mac [expr {$mac+$ar}]}
  if {[string match "DFF*" [$m getName]] || [string match "SDF*" [$m getName]]} {incr ff}
  if {[string match "ICG*" [$m getName]]} {incr icg}
}
puts [format "UTIL insts %d flops %d ICG %d used %.1f (std %.1f) core %.1f = %.2f%%" $n $ff $icg $a [expr {$a-$mac}] $ca [expr {100*$a/$ca}]]
