# rdc timing of a routed stage in one mode at one corner, on extracted parasitics
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
read_corner $corner
read_db $::env(FLOW_OUT)/$stage.odb
read_spef $::env(FLOW_OUT)/$stage.spef

set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

puts "$stage: $mode mode, $corner corner, propagated clocks, extracted parasitics"
foreach group [sta::path_group_names] {
    puts [report_group_slack $group]
}
puts [format "hold WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "setup WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach group [sta::path_group_names] {
    puts "\nWorst $group paths"
    report_worst_paths $group 10
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
