# Extraction drops the routed wires' patches from the database in memory, so
# it runs in a session of its own and the ECO reads the routed database fresh.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
file delete $::env(DESIGN_NAME).totCap
