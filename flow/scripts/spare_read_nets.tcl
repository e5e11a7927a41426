# rdc spare cells: the nets of the read paths into s_rsp_rdata that are
# within SPARE_READ_SLACK_PS of failing at SS, for the tie-wire check
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(SPARE_IN)
read_spef $::env(SPARE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

set nets [dict create]
set paths 0
foreach end [find_timing_paths -to [get_pins $::env(SPARE_READ_REGISTER)*/D] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 20 -slack_max $::env(SPARE_READ_SLACK_PS)] {
    incr paths
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set nets [get_full_name $net] 1
        }
    }
}
set channel [open $::env(SPARE_READ_NETS) w]
puts $channel [join [dict keys $nets] \n]
close $channel
puts "spare_read_nets: $paths paths within $::env(SPARE_READ_SLACK_PS) ps of failing, [dict size $nets] nets"
