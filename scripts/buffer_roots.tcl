# Buffers added by placement and repair, grouped by the net at the root of their buffer tree (ODB=... openroad -exit)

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
proc isrep {name} { return [regexp {^(place|wire|load_slew|split|rebuffer|clone|max_cap|max_length)} $name] }
proc inpin_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isInputSignal]} { return [$it getNet] }
  }
  return NULL
}
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
  return NULL
}
array set area {}; array set cnt {}; array set fo {}
set total 0.0; set tn 0
foreach i [$block getInsts] {
  if {![isrep [$i getName]]} continue
  set m [$i getMaster]
  set ar [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
  set total [expr {$total+$ar}]; incr tn
  set cur $i; set root "?"; set guard 0
  while {$guard < 50} {
    incr guard
    set n [inpin_net $cur]
    if {$n eq "NULL"} { set root "?nonet"; break }
    set d [driver_of $n]
    if {$d eq "NULL"} { set root "port:[$n getName]"; break }
    if {[isrep [$d getName]]} { set cur $d; continue }
    set root "[$n getName]"
    break
  }
  if {![info exists area($root)]} { set area($root) 0.0; set cnt($root) 0 }
  set area($root) [expr {$area($root)+$ar}]; incr cnt($root)
}
puts [format "TOTAL repair buffers %d area %.1f" $tn $total]
set rows {}
foreach k [array names area] { lappend rows [list $k $area($k) $cnt($k)] }
set rows [lsort -real -decreasing -index 1 $rows]
set acc 0.0
foreach r [lrange $rows 0 60] {
  set acc [expr {$acc+[lindex $r 1]}]
  set net [$block findNet [lindex $r 0]]
  set fanout "-"
  if {$net ne "NULL"} { set fanout [llength [$net getITerms]] }
  puts [format "%8.2f %5d fo=%5s %s" [lindex $r 1] [lindex $r 2] $fanout [lindex $r 0]]
}
puts [format "top61 %.1f of %.1f, roots %d" $acc $total [llength $rows]]
