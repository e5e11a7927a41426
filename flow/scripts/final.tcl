# rdc final database, DEF, netlist and extracted parasitics
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(FLOW_OUT)/fill.odb

# Database and DEF first, since extraction drops the router's patches
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(FLOW_OUT)/final.v

# Parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
