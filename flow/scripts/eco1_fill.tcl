# rdc ECO 1: fill of the sites that the new cells left free
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_db $::env(ECO1_IN)

# The base fillers stay, so only the free sites are filled.
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose

write_db $::env(FLOW_OUT)/fill.odb
