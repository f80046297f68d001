# Parasitics of the routed database for the ECO stage, in a session of its own

# Extraction rewrites the session's wires without the router's patches, so the ECO session that routes again
# reads this SPEF and never extracts before it routes. ASAP7 has one set of extraction rules for both corners.
# The stage's own result is extracted the same way, with ECO_EXTRACT_STEM=5_route, for its report.
set stem 5_3_eco_input
if {[info exists ::env(ECO_EXTRACT_STEM)]} {
  set stem $::env(ECO_EXTRACT_STEM)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
