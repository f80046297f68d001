# Scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# flops
# SDFH has pins that DFFHQN lacks and odb cannot swap the master in place, so each flop is rebuilt under
# its own name with its old connections.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master] || ![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# clock gates, whose test enable synthesis ties low
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "Scan replacement: $replaced flops, $gates clock gates joined to scan_enable"

# Deleting a flop turns an exception that named its pins into one that covers the whole clock, so the
# exceptions are dropped and the constraints are read again.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
}
read_sdc $::env(CONSTRAINTS_SDC)
