# rdc hold misses of one mode and corner, sorted by what the two registers' clocks share
# Read on a clock-tree or routed database: HOLD_ODB, HOLD_MODE (func or shift),
# HOLD_CORNER (slow or fast), HOLD_SPEF (optional), HOLD_REPORT.
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_corner $::env(HOLD_CORNER)
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $::env(HOLD_MODE)])
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Clock structure
# A register's leaf is the net on its clock pin; its tree is the clocking cell
# (regional gate, branch buffer or scan clock mux) that the leaf hangs below.
proc leaf_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tree_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {[regexp {u_clocking[./](u_(?:gate|buf|mux)_\w+)[./]u_cell$} [$inst getName] -> name]} {
            return $name
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return unknown
}

set sclk_trees {u_gate_fir u_gate_loops u_gate_adapt u_gate_capture u_gate_coef u_buf_port u_buf_ctrl u_mux_sclk}

proc classify {start_inst end_inst start_port} {
    if {$start_port ne ""} {
        if {[string match scan_in* $start_port]} {
            return "scan-in port"
        }
        return "other input port"
    }
    set launch_leaf [leaf_net $start_inst]
    set capture_leaf [leaf_net $end_inst]
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf net"
    }
    set launch_tree [tree_of $launch_leaf]
    set capture_tree [tree_of $capture_leaf]
    if {$launch_tree eq $capture_tree} {
        return "one local tree, two leaves"
    }
    set launch_sclk [expr {$launch_tree in $::sclk_trees}]
    set capture_sclk [expr {$capture_tree in $::sclk_trees}]
    if {$launch_sclk && $capture_sclk} {
        return "two regional sclk trees"
    }
    if {$launch_sclk != $capture_sclk} {
        return "sclk tree against hclk or refclk tree"
    }
    return "hclk and refclk trees"
}

# Every endpoint below zero slack, its worst path
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers $inst 1
}
set ends [find_timing_paths -path_delay min -slack_max 0 -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
set classes [dict create]
foreach end $ends {
    set end_pin [$end pin]
    set start_port ""
    set start_inst NULL
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {[$pin is_top_level_port]} {
            set start_port [get_full_name $pin]
            break
        }
        if {[$pin is_driver]} {
            set inst [$pin instance]
            if {[dict exists $registers $inst] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                set start_inst [sta::sta_to_db_inst $inst]
                break
            }
        }
    }
    if {$start_port eq "" && $start_inst eq "NULL"} {
        error "no startpoint on the path to [get_full_name $end_pin]"
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {[$end_pin is_top_level_port]} {
        set class "output port"
        set kind [expr {[string match scan_out* [get_full_name $end_pin]] ? "shift" : "capture"}]
    } else {
        set end_inst [sta::sta_to_db_inst [$end_pin instance]]
        set class [classify $start_inst $end_inst $start_port]
        set kind [expr {[[[sta::sta_to_db_pin $end_pin] getMTerm] getName] eq "SI" ? "shift" : "capture"}]
    }
    dict lappend classes "$class|$kind" $slack
    lappend rows [list $slack $class $kind [expr {$start_port ne "" ? $start_port : [$start_inst getName]}] [get_full_name $end_pin]]
}

set file [open $::env(HOLD_REPORT) w]
puts $file "hold misses, mode $::env(HOLD_MODE), corner $::env(HOLD_CORNER), [file tail $::env(HOLD_ODB)]"
puts $file [format "%-40s %-8s %7s %10s %12s" class path count "worst ps" "total ps"]
foreach key [lsort [dict keys $classes]] {
    lassign [split $key |] class kind
    set slacks [dict get $classes $key]
    set total 0.0
    foreach slack $slacks {
        set total [expr {$total + $slack}]
    }
    puts $file [format "%-40s %-8s %7d %10.1f %12.1f" $class $kind [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] $total]
}
puts $file [format "%-40s %-8s %7d" all "" [llength $rows]]
puts $file "\nworst 40"
foreach row [lrange $rows 0 39] {
    lassign $row slack class kind start end
    puts $file [format "%8.1f  %-38s %-7s %s -> %s" $slack $class $kind $start $end]
}
close $file
puts "hold classes written to $::env(HOLD_REPORT): [llength $rows] endpoints below zero"
