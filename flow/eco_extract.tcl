# Parasitics of the routed database for the ECO stage, in a session of its own

# Extraction rewrites the session's wires without the router's patches, so the ECO session that routes again
# reads this SPEF and never extracts before it routes. ASAP7 has one set of extraction rules for both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_3_eco_input.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_input.spef
