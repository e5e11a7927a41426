# rdc global route of the clocked design, with repair at the slow and fast corners
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corners
read_db $::env(FLOW_OUT)/cts_shift.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Propagated clocks, with the shift enable free as repair saw it
set ::rdc_repair_constraints 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Routing layers
# Clock nets stay on M5 to M7, where the trees were estimated, and the trunk
# nets keep their double-width rule.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_SIGNAL_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)

proc report_corners {title} {
    puts "\n$title"
    foreach group [sta::path_group_names] {
        puts [report_group_slack $group]
    }
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts [format "%-5s setup WNS %.1f ps  hold WNS %.1f ps" $corner $setup $hold]
    }
    puts [format "hold WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts [format "setup WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Global route
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(FLOW_OUT)/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "func mode, propagated clocks, global-route parasitics, before repair"

# Repair on global-route parasitics
# Cells that repair adds or resizes are legalized, and the design is routed
# again in full with the stage's congestion iterations, which stops the flow
# if any overflow is left. The incremental route that F02 to F06 used here
# once ended congested after legalization packed the repair cells (GRT-0116,
# run F04) and once stopped on a wrapped edge usage (GRT-0229, usage 65533,
# the router's underflow in incremental mode) on the build with own trees.
set repair_start [llength [$block getInsts]]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(FLOW_OUT)/grt_congestion_final.rpt -verbose
set repair_count [expr {[llength [$block getInsts]] - $repair_start}]
global_connect
check_supply_pins
check_placement -verbose
puts "cells added by repair: $repair_count"

estimate_parasitics -global_routing
report_corners "func mode, propagated clocks, global-route parasitics, after repair"
foreach group [sta::path_group_names] {
    puts "\nWorst $group paths"
    report_worst_paths $group [expr {$group eq "sclk" ? 20 : 5}]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Setup as sign-off constrains it, with the shift enable held off
set ::rdc_repair_constraints 0
read_constraints $::env(SDC_FUNC)
report_corners "func mode as sign-off reads it, global-route parasitics"

write_db $::env(FLOW_OUT)/grt.odb
