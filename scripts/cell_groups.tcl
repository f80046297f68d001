# Instances by name prefix and, for cells added by the flow, by master (ODB=... openroad -exit)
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
set dbu [$block getDbUnitsPerMicron]
array set c {}; array set a {}
foreach i [$block getInsts] {
  regsub {[0-9_]+$} [$i getName] "" p
  if {[string match "_*" [$i getName]]} {set p synth}
  if {[string match "*.*" [$i getName]]} {set p named}
  set m [$i getMaster]
  set k "$p [regsub {_ASAP7.*} [$m getName] {}]"
  if {![regexp {^(place|wire|load_slew|split|rebuffer|clone|input|output|hold|clkbuf)} $p]} {set k $p}
  if {![info exists c($k)]} {set c($k) 0; set a($k) 0.0}
  incr c($k); set a($k) [expr {$a($k)+double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
}
foreach k [lsort [array names c]] { puts [format "%-40s %6d %8.1f" $k $c($k) $a($k)] }
