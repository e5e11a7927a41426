# rdc hold repair in scan shift, on the clock-tree database
# In shift every register is clocked by tclk, so paths that cross between the
# sclk, hclk and refclk trees in function become paths of one clock here. The
# trees' tclk latencies were matched in the step before, so what is left here
# is the scan-in ports and the few chain links between leaves.
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corners
read_db $::env(FLOW_OUT)/cts_tclk.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
estimate_parasitics -placement

proc report_shift {title} {
    puts "\n$title"
    foreach corner {slow fast} {
        puts [format "%-5s setup WNS %.1f ps  hold WNS %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}
report_shift "shift mode, propagated clocks, placement parasitics, before repair"

# Repair, with only the new cells moving in legalization
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
set start [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
puts "cells added by repair: [expr {[llength [$block getInsts]] - $start}]"
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_shift "shift mode, after repair"
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(FLOW_OUT)/cts_shift.odb
