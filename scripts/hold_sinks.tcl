# Hold buffers of a database and the pins behind the first buffer of each chain (ODB=... openroad -exit)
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
# the sinks of a chain are the loads that are not hold buffers themselves
array set kind {}
set n 0; set a 0.0
proc sinks {net} {
  set out {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      set inst [$it getInst]
      if {[string match "hold*" [$inst getName]]} {
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[sinks [$o getNet]] } }
      } else { lappend out [$it getMTerm] }
    }
  }
  return $out
}
# root hold buffers: those whose input net driver is not a hold buffer
set si 0; set d 0; set other 0; set roots 0
foreach i [$block getInsts] {
  if {![string match "hold*" [$i getName]]} continue
  incr n; set m [$i getMaster]; set a [expr {$a + double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
  set in ""; foreach it [$i getITerms] { if {[$it isInputSignal]} {set in [$it getNet]} }
  set drv [$in getFirstOutput]
  if {$drv ne "NULL" && [string match "hold*" [[$drv getInst] getName]]} continue
  incr roots
  foreach o [$i getITerms] { if {[$o isOutputSignal]} {
    foreach mt [sinks [$o getNet]] { set nm [$mt getName]; if {$nm eq "SI"} {incr si} elseif {$nm eq "D"} {incr d} else {incr other} }
  } }
}
puts [format "HOLD buffers %d area %.1f roots %d sinks: SI %d D %d other %d" $n $a $roots $si $d $other]
