# Hand-off port timing in OpenSTA, one corner: a Liberty model pair in a
# one-instance wrapper, or the flat routed design
set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set label $::env(READBACK_LABEL)
set handoff $::env(HANDOFF_DIR)
set out $::env(READBACK_DIR)

suppress_msg 1212
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

# Constraints of the functional mode
# The port budgets count from a register clock pin inside the block
# (-reference_pin), which the model does not have, so here they count from
# the clock port on both sides. The drivers of rdc_func.sdc stay on both
# sides alike, a BUFx4 on each clock port and a BUFx2 on each other input.
set channel [open $handoff/rdc_func.sdc]
set sdc [read $channel]
close $channel
regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $sdc {} sdc
regsub -line {^current_design .*$} $sdc {} sdc
set adapted $out/rdc_func_${label}_$corner.sdc
set channel [open $adapted w]
puts $channel $sdc
close $channel

if {$side eq "flat"} {
    read_verilog $::env(FLOW_DIR)/final.v
    link_design rdc
    read_spef $::env(FLOW_DIR)/final.spef
    read_sdc $adapted
} else {
    # Wrapper with the netlist's ports
    set channel [open $handoff/rdc.v]
    set netlist [read $channel]
    close $channel
    set names {}
    set declarations {}
    foreach {line direction name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);} $netlist] {
        lappend names $name
        lappend declarations "  [string trim $line]"
    }
    set wrapper $out/rdc_top_${label}_$corner.v
    set channel [open $wrapper w]
    puts $channel "module rdc_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  rdc u_rdc ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    # The late model serves setup and the latest output change, the early
    # model hold and the earliest output change.
    set late $::env(READBACK_MODEL_LATE)
    set early $::env(READBACK_MODEL_EARLY)
    set messages {}
    sta::redirect_string_begin
    set failed [catch {
        if {$late eq $early} {
            read_liberty $late
        } else {
            read_liberty -max $late
            read_liberty -min $early
        }
        read_verilog $wrapper
        link_design rdc_top
        read_sdc $adapted
    } error]
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend messages $line
        }
    }
    if {$failed} {
        lappend messages $error
    }

    # The models carry the block's derated figures, so the block's instance
    # takes no derate of its own at the integrating level.
    if {!$failed} {
        set_timing_derate -early -cell_delay 1.0 [get_cells u_rdc]
        set_timing_derate -late -cell_delay 1.0 [get_cells u_rdc]
    }

    set models [lsort -unique [list [file tail $late] [file tail $early]]]
    set lines [list [format "%-28s %s" "read and link" [expr {[llength $messages] ? [join $messages "; "] : "no warning or error"}]]]
    set misses {}
    if {[llength $messages]} {
        lappend misses "read and link"
    }
    set report $out/lib_$corner.txt
    set title "[join $models { and }] in a one-instance wrapper, under rdc_func.sdc with its port delays counted from the clock ports"
    if {$failed} {
        if {$label eq "model"} {
            set channel [open $report w]
            puts $channel "$title\n\n[join $lines \n]\n\nresult: FAIL read and link"
            close $channel
        }
        puts stderr "read and link failed: $error"
        exit 1
    }

    # Ports and arcs of each model
    set netlist_ports [lmap port [get_ports *] {get_full_name $port}]
    set all_arcs {}
    foreach model [lsort -unique [list $late $early]] {
        set channel [open $model]
        regexp {library\s*\(\s*"?([^")]+)"?\s*\)} [read $channel 200] -> library
        close $channel
        set arcs {}
        foreach arc_set [[get_lib_cells $library/rdc] timing_arc_sets] {
            dict lappend arcs [[$arc_set to] name] [$arc_set role]
            dict lappend all_arcs [[$arc_set to] name] [$arc_set role]
        }
        set model_ports {}
        foreach pin [get_lib_pins $library/rdc/*] {
            if {![$pin is_bus]} {
                lappend model_ports [get_name $pin]
            }
        }
        set untimed {}
        set unexpected {}
        foreach port $model_ports {
            if {[dict exists $arcs $port]} continue
            set listed 0
            foreach pattern $::env(HANDOFF_UNTIMED) {
                if {$port eq $pattern || [string match $pattern $port]} {
                    set listed 1
                }
            }
            if {$listed} {
                lappend untimed $port
            } else {
                lappend unexpected $port
            }
        }
        set only_model {}
        foreach port $model_ports {
            if {$port ni $netlist_ports} {
                lappend only_model "$port ([get_property [get_lib_pins $library/rdc/$port] direction])"
            }
        }
        set missing {}
        foreach port $netlist_ports {
            if {$port ni $model_ports} {
                lappend missing $port
            }
        }
        lappend lines "" "$library"
        lappend lines [format "%-28s %d model pins, %d netlist port bits, only in the model: %s, missing: %s" ports \
            [llength $model_ports] [llength $netlist_ports] [expr {[llength $only_model] ? [join $only_model] : "none"}] \
            [expr {[llength $missing] ? [join [lrange $missing 0 9]] : "none"}]]
        if {[llength $missing]} {
            lappend misses "$library ports"
        }
        lappend lines [format "%-28s %d ports with arcs, %d documented without: %s" arcs \
            [expr {[llength $model_ports] - [llength $untimed] - [llength $unexpected]}] [llength $untimed] [join $untimed]]
        if {[llength $unexpected]} {
            lappend lines [format "%-28s %s" "no arcs, not documented" [join $unexpected]]
            lappend misses "$library arcs"
        }
    }

    # Slack of every timed port, against the budgets counted from the clock port
    set worst {max {} min {}}
    set infinite {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $all_arcs $name]} continue
        set roles [dict get $all_arcs $name]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach delay {max min} role {setup hold} {
            if {$input && $role ni $roles || !$input && "Reg Clk to Q" ni $roles} continue
            set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay]
            set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : ""}]
            if {$slack eq "" || abs($slack) > 1e20} {
                lappend infinite "$name ($role)"
            } elseif {![llength [dict get $worst $delay]] || $slack < [lindex [dict get $worst $delay] 0]} {
                dict set worst $delay [list $slack $name]
            }
        }
    }
    lappend lines ""
    foreach delay {max min} label_text {setup hold} {
        lassign [dict get $worst $delay] slack name
        lappend lines [format "%-28s %s" "worst $label_text slack" [expr {$slack eq "" ? "none" : [format "%.1f ps at %s" $slack $name]}]]
    }
    lappend lines [format "%-28s %s" "finite slacks" [expr {[llength $infinite] ? "none at [join $infinite]" : "at every timed port"}]]
    if {[llength $infinite] || ![llength [dict get $worst max]]} {
        lappend misses slacks
    }

    if {$label eq "model"} {
        set channel [open $report w]
        puts $channel "$title\n"
        puts $channel [join $lines \n]
        puts $channel "\nresult: [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]"
        close $channel
    }
}

# Port timing
# Every port delay goes to 0 ps and the clock uncertainty to 0 ps, so that
# setup and hold requirements and clock-to-output times read off the paths,
# for each edge of the data at the port.
foreach {line command clock port} [regexp -all -inline -line \
        {^(set_(?:input|output)_delay) \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $sdc] {
    $command 0 -clock $clock [get_ports $port]
}
set_clock_uncertainty 0 [all_clocks]

set channel [open $out/timing_${label}_$corner.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
        foreach edge {rise fall} {
            set worst {}
            set ends [find_timing_paths [expr {$input ? "-${edge}_from" : "-${edge}_to"}] $port -path_delay $delay \
                -group_path_count 100 -endpoint_path_count 4]
            foreach end $ends {
                set clock [get_name [$end target_clk]]
                set kind [expr {[$end is_path_delay] ? "max_delay" : "check"}]
                set arrival [$end data_arrival_time]
                if {$input && $delay eq "max"} {
                    set quantity setup
                    set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
                } elseif {$input} {
                    set quantity hold
                    set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}]
                } else {
                    set quantity output_$delay
                    set value $arrival
                }
                set key "$quantity $clock $kind"
                if {![dict exists $worst $key] || ($quantity eq "output_min" ? $value < [dict get $worst $key] \
                        : $value > [dict get $worst $key])} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                puts $channel [format "%s %s %s %.3f" $name $key $edge [sta::time_sta_ui $value]]
            }
        }
    }
}
close $channel
