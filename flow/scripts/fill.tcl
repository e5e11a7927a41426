# rdc fill of every row on the routed design
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(FLOW_OUT)/eco_hold.odb

# Each threshold flavour's rows take that flavour's fillers.
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose

write_db $::env(FLOW_OUT)/fill.odb
