# rdc last hold misses on the routed design, in one mode
# The repair stages judge the cells they add on estimated parasitics, and a
# hold path can come out of their reroute below zero (F07: one shift path,
# hclk_rst_n into u_rst_hclk.meta, at -7.8 ps at SS after a repair that read
# +5.1 ps). This stage reads the extracted parasitics of the stage before at
# the slow and fast corners with the constraints that sign-off reads, puts a
# delay cell in front of every register pin whose hold slack is below
# ECO_HOLD_MARGIN, choosing the smallest of ECO_HOLD_CELLS that lifts it to
# the margin at both corners, and routes only the changed nets.
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corners
read_db $::env(ECO_IN).odb
read_spef -corner slow $::env(ECO_IN).spef
read_spef -corner fast $::env(ECO_IN).spef
# The nets that the new cells split carry no parasitics until they are
# routed, which understates the cells' delay and so errs on the side of hold.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

proc hold_slack {name} {
    set worst ""
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner] 0]
        if {$path eq ""} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc setup_slack {name} {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
    expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}
}

# Register pins below the margin
set ends [dict create]
foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        dict set ends [get_full_name $pin] 1
    }
}
puts "eco_hold: $mode mode, [dict size $ends] register pins below $margin ps of hold"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_SIGNAL_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental

set index 0
set left 0
foreach name [dict keys $ends] {
    set slack [hold_slack $name]
    set setup [setup_slack $name]
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $::env(ECO_HOLD_CELLS) 0] \
        -buffer_name eco_hold_fix_$index -net_name eco_hold_fix_${index}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cell [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
    set choice ""
    foreach master $::env(ECO_HOLD_CELLS) {
        replace_cell [$cell getName] $master
        if {[hold_slack $name] >= $margin && [setup_slack $name] >= 0} {
            set choice $master
            break
        }
    }
    if {$choice eq ""} {
        set choice [lindex $::env(ECO_HOLD_CELLS) end]
        replace_cell [$cell getName] $choice
        incr left
    }
    puts [format "eco_hold: %s, hold %.1f ps, setup %.1f ps at SS: %s, then hold %.1f ps, setup %.1f ps" $name \
        $slack $setup $choice [hold_slack $name] [setup_slack $name]]
    incr index
}

if {$index == 0} {
    global_route -end_incremental
    write_db $::env(ECO_OUT).odb
    exit
}

# Only the new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
global_connect
check_supply_pins

# Nets of the new cells and of the cells beside them, routed; the rest keep
# their wires (eco_route.tcl).
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set changed [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
eco_route $block $changed $::env(ECO_OUT)_drc.rpt eco_hold
puts "eco_hold: $index delay cells, $left of them short of the margin at the largest cell"
write_db $::env(ECO_OUT).odb
