# Hand-off views of the routed block for chip integration: LEF, netlist, SDC, SPEF and one corner's Liberty model

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The views are for functional mode, so the SDC is read again in it.
set ::MODE func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/reorder_engine.spef
read_spef $handoff/reorder_engine.spef

# Views that do not depend on the corner come from the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/reorder_engine.lef
  write_verilog -remove_cells [find_physical_only_masters] $handoff/reorder_engine.v
  file copy -force $::env(PROJECT_SDC) $handoff/reorder_engine.sdc

  # pin order and SRAM placement, in um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [open $handoff/reorder_engine_pins.csv w]
  puts $pins "pin,layer,x_um,y_um"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $pins "[$bterm getName],[[$box getTechLayer] getName],$x,$y"
      }
    }
  }
  close $pins
  set macros [open $handoff/reorder_engine_srams.csv w]
  puts $macros "instance,master,orientation,x_um,y_um"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lassign [$inst getLocation] x y
      puts $macros "[$inst getName],[[$inst getMaster] getName],[$inst getOrient],[expr {$x / double($dbu)}],[expr {$y / double($dbu)}]"
    }
  }
  close $macros
}

# One corner per session, because a session with both corners loaded writes the slow clock-to-output
# into the fast view.
write_timing_model -library_name reorder_engine_$corner $handoff/reorder_engine_$corner.lib
