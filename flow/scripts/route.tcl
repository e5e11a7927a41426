# rdc detailed route and antenna check
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(FLOW_OUT)/grt.odb

# Detailed route on the global route's guides, M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# Antennas
# The technology LEF of the kit holds no antenna rules, so check_antennas is
# run for the record and no diode is inserted.
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

write_db $::env(FLOW_OUT)/route.odb
