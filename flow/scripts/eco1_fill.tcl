# rdc ECO 1: fill, taken out by the route stage
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_db $::env(ECO1_IN)

filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose

write_db $::env(FLOW_OUT)/fill.odb
