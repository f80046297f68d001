# Clock tree preparation: clock wire estimate, root-level gates at the clock entry, SRAM clock pins off the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M5 to M7, so CTS estimates its wires with M5 rather than the platform's
# averaged clock wire, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The pins come off their gated nets while the tree is built, so that the builder does not balance the
# SRAMs against the registers on a macro tree of its own. cts_finish.tcl hangs them back on the same
# gated nets, ahead of the registers that launch their inputs.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
set record [open [file join $::env(RESULTS_DIR) 4_sram_clock_pins.txt] w]
puts $record [join $::sram_clock_pins \n]
close $record
if {[llength $::sram_clock_pins] != 30} {
  error "cts_prepare: 30 SRAM clock pins expected (16 banks, 7 two-port RAMs with two each)"
}

# Root-level gates
# Every clock gate whose clock pin sits on a port's net and that clocks registers is moved to the point
# where that clock enters, so that the ungated tree only spans the gate cluster and the few free-running
# registers. The gated branches then carry the long wires, and they stop when the links are quiet.
set moved 0
foreach clock_port {core_clk fabric_clk} {
  set bterm [$block findBTerm $clock_port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set entry_x [expr {[$pin_box xMin] / 2 + [$pin_box xMax] / 2}]
  set entry_y [expr {[[$block getCoreArea] yMax] - 4 * $dbu}]
  set index 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }

    # A gate that clocks only an SRAM stays beside it, so that the SRAM clock comes ahead of its registers.
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] < 2} {
      continue
    }

    # twelve gates to a row, 2 um apart, rows 1.08 um apart going south
    set x [expr {$entry_x + round((($index % 12) - 6) * 2.0 * $dbu)}]
    set y [expr {$entry_y - round(($index / 12) * 1.08 * $dbu)}]
    $inst setLocation $x $y
    incr index
    incr moved
  }
}
puts "cts_prepare: $moved root-level clock gates moved to the clock entry points"
detailed_placement
check_placement
