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

# Repeaters on the tclk run to the hclk and refclk muxes
# The tclk port buffer drives the sclk mux at the west edge and the hclk and
# refclk muxes beside the AHB logic, about 180 um from the port. Unbuffered,
# that far end came out of routing at 364.5 ps of slew at SS against Liberty's
# 320 ps (run F05). A repeater beside the two muxes takes their branch, and
# further repeaters split the run back to the port buffer into pieces of at
# most TCLK_REPEATER_DISTANCE. They are in place before the delay stages, so
# that the balance counts their delay.
proc driver_center {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [$driver getBBox]
    } else {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "[$net getName] has no single driver"
        }
        set box [[lindex $bterms 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set repeater_cell $::env(TCLK_REPEATER_CELL)
set repeater_limit [ord::microns_to_dbu $::env(TCLK_REPEATER_DISTANCE)]
set mux_pins {}
set mux_x 0
set mux_y 0
foreach mux {u_mux_hclk u_mux_refclk} {
    set iterm [[$block findInst u_clocking.$mux.u_cell] findITerm B1]
    lappend mux_pins $iterm
    lassign [iterm_center $iterm] x y
    incr mux_x $x
    incr mux_y $y
}
if {[[lindex $mux_pins 0] getNet] ne [[lindex $mux_pins 1] getNet]} {
    error "the hclk and refclk muxes take tclk from different nets"
}
set mux_x [expr {$mux_x / 2}]
set mux_y [expr {$mux_y / 2}]
insert_buffer -load_pins [lmap iterm $mux_pins {get_pins [[$iterm getInst] getName]/B1}] \
    -buffer_cell $repeater_cell -buffer_name tclk_repeater_0 -net_name tclk_repeater_0_net \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set repeater [[[[lindex $mux_pins 0] getNet] getFirstOutput] getInst]
set input [$repeater findITerm A]
lassign [iterm_center $input] x y
lassign [driver_center [$input getNet]] driver_x driver_y
set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
set pieces [expr {max(1, int(ceil(double($distance) / $repeater_limit)))}]
puts [format "tclk repeater run of %.1f um from the port buffer in %d pieces" [ord::dbu_to_microns $distance] $pieces]
for {set index 1} {$index < $pieces} {incr index} {
    set share [expr {double($index) / $pieces}]
    set new_x [expr {round($x + ($driver_x - $x) * $share)}]
    set new_y [expr {round($y + ($driver_y - $y) * $share)}]
    insert_buffer -load_pins [get_pins [$repeater getName]/A] -buffer_cell $repeater_cell \
        -buffer_name tclk_repeater_$index -net_name tclk_repeater_${index}_net \
        -location [list [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
    set repeater [[[[$repeater findITerm A] getNet] getFirstOutput] getInst]
}
foreach inst [$block getInsts] {
    if {![string match tclk_repeater_* [$inst getName]]} continue
    set input [$inst findITerm A]
    lassign [iterm_center $input] x y
    lassign [driver_center [$input getNet]] driver_x driver_y
    puts [format "tclk repeater %s (%s) at (%.1f, %.1f), %.1f um from its driver" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
}
estimate_parasitics -placement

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
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match tclk_delay_* [$inst getName]] &&
        ![string match tclk_repeater_* [$inst getName]]} {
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
set worst_input 0.0
foreach inst [$block getInsts] {
    if {![string match tclk_delay_* [$inst getName]] && ![string match tclk_repeater_* [$inst getName]]} continue
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/Y] slew_max_rise])}]
    set worst_input [expr {max($worst_input, [get_property [get_pins [$inst getName]/A] slew_max_rise])}]
}
puts [format "worst slew at a delay cell or repeater output %.1f ps, input %.1f ps (SS, placement parasitics)" \
    $worst $worst_input]

# Held from here on, once their supply pins are connected, since global
# connection skips a cell that is marked do-not-touch
foreach inst [$block getInsts] {
    if {[string match tclk_delay_* [$inst getName]] || [string match tclk_repeater_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(FLOW_OUT)/cts_tclk.odb
