# rdc tclk latency of the hclk and refclk trees, matched to the sclk tree
# In shift and scan capture every register is clocked by tclk through its
# domain's scan clock mux. The sclk tree, with its trunk and gates, is about
# 150 to 190 ps longer than the hclk and refclk trees, so data launched on
# those trees races into sclk registers. Delay cells on the tclk input of the
# hclk and refclk muxes, which only scan mode selects, bring their registers'
# mean arrival to the sclk tree's. Function never passes them.
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner slow
read_db $::env(FLOW_OUT)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set block [ord::get_db_block]
estimate_parasitics -placement

# Registers by scan clock mux
# A register's clock pin is followed up through buffers, inverters and gates
# to the mux that drives its tree.
proc mux_above {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_clocking[./](u_mux_\w+)[./]u_cell$} [$inst getName] -> name]} {
            return $name
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {ENA SE}} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set pins_below [dict create]
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set mux [mux_above $net]
    if {$mux ne ""} {
        dict lappend pins_below $mux $pin
    }
}
foreach mux {u_mux_sclk u_mux_hclk u_mux_refclk} {
    if {![dict exists $pins_below $mux]} {
        error "no registers below $mux"
    }
}

# Midway between the early and the late arrival, as in the clock stage
proc mean_arrival {mux} {
    set total 0.0
    set pins [dict get $::pins_below $mux]
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    expr {$total / [llength $pins]}
}

proc report_means {title} {
    puts "\n$title"
    foreach mux {u_mux_sclk u_mux_hclk u_mux_refclk} {
        puts [format "%-14s %5d registers, mean tclk arrival %6.1f ps" $mux \
            [llength [dict get $::pins_below $mux]] [mean_arrival $mux]]
    }
}
report_means "tclk arrival by tree, before"

# Delay stages
# Each stage goes in front of the mux's tclk input and tries every cell, and
# keeps the one that adds the most without passing the sclk tree's mean by
# more than TCLK_TOLERANCE. The repairs later must not resize or remove them.
set delay_cells $::env(TCLK_DELAY_CELLS)
set tolerance $::env(TCLK_TOLERANCE)
set target [mean_arrival u_mux_sclk]
set added_cells 0
foreach mux {u_mux_hclk u_mux_refclk} {
    set cell_name u_clocking.$mux.u_cell
    set test_pin [get_pins $cell_name/B1]
    set box [[$block findInst $cell_name] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set stage 0
    while {$target - [mean_arrival $mux] > $tolerance && $stage < 24} {
        set before [mean_arrival $mux]
        set deficit [expr {$target - $before}]
        set name tclk_delay_[string range $mux 6 end]_$stage
        insert_buffer -load_pins $test_pin -buffer_cell [lindex $delay_cells 0] -buffer_name $name \
            -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set name [[[[[$block findInst $cell_name] findITerm B1] getNet] getFirstOutput] getInst]
        set name [$name getName]
        set choice ""
        foreach cell $delay_cells {
            replace_cell $name $cell
            estimate_parasitics -placement
            set added [expr {[mean_arrival $mux] - $before}]
            if {$added <= $deficit + $tolerance && ($choice eq "" || $added > $best_added)} {
                set choice $cell
                set best_added $added
            }
        }
        if {$choice eq ""} {
            set inst [$block findInst $name]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            set mux_pin [[$block findInst $cell_name] findITerm B1]
            $mux_pin disconnect
            $mux_pin connect $input_net
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            puts [format "%-14s stage %2d none fits, %.1f ps left" $mux $stage $deficit]
            break
        }
        replace_cell $name $choice
        estimate_parasitics -placement
        puts [format "%-14s stage %2d %-22s adds %5.1f ps, %6.1f ps left" $mux $stage $choice \
            $best_added [expr {$deficit - $best_added}]]
        incr stage
        incr added_cells
    }
}

# Legal places, every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match tclk_delay_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_means "tclk arrival by tree, after $added_cells delay cells"
set worst 0.0
foreach inst [$block getInsts] {
    if {![string match tclk_delay_* [$inst getName]]} continue
    set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
}
puts [format "worst slew at a delay cell output %.1f ps" $worst]

# Held from here on, once their supply pins are connected, since global
# connection skips a cell that is marked do-not-touch
foreach inst [$block getInsts] {
    if {[string match tclk_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(FLOW_OUT)/cts_tclk.odb
