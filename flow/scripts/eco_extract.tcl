# rdc parasitics of a routed stage, for the timing repair that follows it.
# The database is not written here, since extraction drops the router's patches.
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(ECO_IN).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_IN).spef
