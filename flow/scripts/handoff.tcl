# rdc hand-off views: the Liberty timing model of one corner, or the written
# constraints of one mode with the abstract LEF
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_db $::env(FLOW_OUT)/final.odb
    read_spef $::env(FLOW_OUT)/final.spef

    # The model leaves out the ports' driving cells, which the integrating
    # level supplies, so that no arc carries a driver's delay twice.
    set ::rdc_timing_model 1
    read_constraints $::env(SDC_FUNC)
    write_timing_model -library_name rdc_$corner -cell_name rdc $out/rdc_$corner.lib
} else {
    set mode $::env(HANDOFF_MODE)
    read_corner slow
    read_db $::env(FLOW_OUT)/final.odb
    read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    write_sdc -no_timestamp $out/rdc_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/rdc.lef
    }
}
