# EXTRACTION FOR THE ECO STAGE
# The first step of the ECO stage, in a session of its own. OpenRCX rewrites
# the wires that it extracts and drops the router's patch rectangles, so
# eco.tcl must not extract the routed database that it routes again: it
# reads the SPEF written here, and the wires of the nets that it leaves
# alone stay as the router left them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(ECO_SOURCE_DIR) 6_final.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) eco_before.spef]
puts "eco_extract: wrote [file join $::env(RESULTS_DIR) eco_before.spef]"
