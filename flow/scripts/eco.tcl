# rdc timing repair on the routed design in one mode, at the slow and fast
# corners, routed again if anything changed
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corners
read_db $::env(ECO_IN).odb
read_spef -corner slow $::env(ECO_IN).spef
read_spef -corner fast $::env(ECO_IN).spef
source $::env(PLATFORM_DIR)/setRC.tcl

# Nets that the repair changes lose their extracted parasitics and are
# estimated; the rest keep them. On F07's routed design the platform's signal
# wire resistance (32.3 ohm/um, 0.173 fF/um) estimated the worst FIR paths 40
# to 50 ps faster than extracted, and paths repaired to +25.2 ps came out of
# routing at -16.8 ps. At ECO_WIRE_R_SCALE times that resistance the estimate
# met extraction on those paths (worst -27.1 ps estimated, -26.5 ps extracted),
# so the repair estimates changed nets with it.
set_wire_rc -signal -resistance [expr {3.23151e-2 * $::env(ECO_WIRE_R_SCALE)}] -capacitance 1.73323e-1
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
set ::rdc_repair_constraints 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

proc report_mode {title} {
    puts "\n$title"
    foreach group [sta::path_group_names] {
        puts [report_group_slack $group]
    }
    foreach corner {slow fast} {
        puts [format "%-5s setup WNS %.1f ps  hold WNS %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}
report_mode "$mode mode, extracted parasitics, before repair"

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, inside an incremental global route with the stage's own layers
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_SIGNAL_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
if {$mode eq "func"} {
    repair_timing -setup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Endpoints that hold repair leaves get a buffer of their own in front of the
# register pin.
set index 0
foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name $pin]
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] \
            -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
        puts "eco: hold buffer before $name ([format %.1f [sta::time_sta_ui [$end slack]]] ps at $corner)"
        incr index
    }
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells new, resized or moved, and their nets
set changed {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
puts "eco: [llength $changed] cells new, resized or moved"
if {[llength $changed] == 0} {
    write_db $::env(ECO_OUT).odb
    exit
}
global_route -end_incremental
global_connect
check_supply_pins

# Detailed route of what changed
# Only the nets of new, resized or moved cells and of the cells beside them
# lose their wires (eco_route.tcl); the rest keep the routing that was
# extracted and timed. Routing every net again from the guides, as F02 to F06
# did, moved the worst setup slack by up to 15.6 ps and a repaired hold slack
# by 13.9 ps (run F06), more than the repair's margins.
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts "eco: [eco_destroy_wires [dict values $changed_nets]] changed nets routed again"
eco_route $block $changed $::env(ECO_OUT)_drc.rpt eco
write_db $::env(ECO_OUT).odb
