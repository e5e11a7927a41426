# rdc placement at the slow corner
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_slow_corner
read_db $::env(FLOW_OUT)/pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as repair sees them, with the shift enable free
set ::rdc_repair_constraints 1
read_constraints $::env(SDC_FUNC)
check_constrained func
set_dont_use $::env(PLACE_DONT_USE)

# Port buffers
# buffer_ports leaves out the inputs that case analysis holds in every mode
# and the scan clock, so those get theirs by name.
buffer_ports
foreach port {scan_mode tclk} {
    insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical repair
# Slew and capacitance keep a fifth of their limits in hand for routing.
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
global_connect
check_supply_pins

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(FLOW_OUT)/place.odb
