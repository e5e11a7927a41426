# rdc ECO 1: the base flow's hold stage, with free sites either side of each delay cell
# On the ECO's filled layout a delay cell legalized against a base register left
# that register's scan enable without pin access (DRT-1231), so the new cells
# get ECO1_PADDING sites of padding, as the ECO's own cells do.
rename detailed_placement eco1_detailed_placement
proc detailed_placement {args} {
    set names [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match eco_hold_fix_* [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left $::env(ECO1_PADDING) -right $::env(ECO1_PADDING)
    }
    eco1_detailed_placement {*}$args
}

source $::env(FLOW_SCRIPTS)/eco_hold.tcl
