# Parasitics of the routed database for eco.tcl, extracted in a session of
# its own. The extractor reorders the database's wires, and a database
# written after it streams to a GDS with wires missing (run S7).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
