# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M4 to M7. CTS estimates its wires with M5, which the platform gives nearly the same
# resistance and capacitance as M4, rather than the averaged clock wire, which is more than twice as resistive.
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
