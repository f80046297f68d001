# Hand-off views of the routed block, one session for each corner and mode

set corner [string toupper $::env(CORNERS)]
set name [dict get {SLOW SS TYPICAL TT FAST FF} $corner]
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

source $::env(SCRIPTS_DIR)/util.tcl

# this corner's libraries only
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Each corner's session extracts its own parasitics, and the shift session reads the slow one's.
set spef $handoff/reorder_engine_$name.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# write_timing_model counts the clock ports' driving cell into every arc, and the SDC's output load into
# every clock-to-output table on top of the table's own load, so both are held back until the model is
# written.
set clock_ports [get_ports {core_clk fabric_clk}]
set held {}
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {
  global clock_ports held
  set data {}
  foreach port [lindex $args end] {
    if {$port in $clock_ports} {
      lappend held [list sdc_set_driving_cell {*}[lrange $args 0 end-1] $port]
    } else {
      lappend data $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $data
}
proc set_load {args} {
  global held
  lappend held [list sdc_set_load {*}$args]
}
set ::MODE $mode
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

proc write_mode_sdc {file_name} {
  global held
  foreach call $held {
    {*}$call
  }
  write_sdc -no_timestamp $file_name
}

# Shift mode gives only its SDC.
if {$mode eq "shift"} {
  write_mode_sdc $handoff/reorder_engine_shift.sdc
  exit
}

write_timing_model -library_name reorder_engine_$name $handoff/reorder_engine_$name.lib

# Clock arrival at the registers, midway between early and late, and the register that the port budgets
# count from, early and late. These are without the clock ports' driving cell, as in the model.
set arrival [open $handoff/reorder_engine_$name.arrival w]
puts $arrival "# clock reference_pin reference_early_ps reference_late_ps register_min_ps register_mean_ps register_max_ps registers"
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] clock_name registers means
  set midpoints {}
  dict for {pin corners} $registers {
    lappend midpoints [sta::time_sta_ui [lindex $corners 1]]
  }
  set reference [lindex [at_mean_arrival $clock] end]
  puts $arrival [format "%s %s %.2f %.2f %.2f %.2f %.2f %d" $clock [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [tcl::mathfunc::min {*}$midpoints] [mean_clock_arrival $clock] [tcl::mathfunc::max {*}$midpoints] \
    [llength $midpoints]]
}
close $arrival

if {$name ne "SS"} {
  exit
}

# Views that do not depend on the corner come from the slow session, the SDC with the clock ports' driving
# cell and the output load as the sign-off reads it.
write_mode_sdc $handoff/reorder_engine_func.sdc
write_verilog -remove_cells [find_physical_only_masters] $handoff/reorder_engine.v
source [file dirname $::env(FLOW_SCRIPTS)]/scripts/handoff_tables.tcl

# LEF abstract
# The pins are placed as in the layout and the supply pins on M9. M1 to M7 are blocked over the whole die and M8
# only at its straps.
set lef $handoff/reorder_engine.lef
write_abstract_lef -bloat_occupied_layers $lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT $die_rect ;\n"
}
append obstructions "    LAYER M8 ;\n"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
append obstructions "  END\n"

# The abstract's own obstructions cover only the shapes' extent and reach M9 over the supply pins.
set file [open $lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "handoff: no OBS section in $lef"
}
set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstructions]
set file [open $lef w]
puts -nonewline $file $text
close $file
