# Shared procedures of the rdc flow stages
set_thread_count $::env(FLOW_THREADS)

proc read_slow_corner {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for repair. Reports of a single corner
# read it alone in a session of its own.
proc read_corners {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc read_corner {name} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env([string toupper $name]_LIBS) {
        read_liberty $lib
    }
}

# A name in the constraints that matches nothing stops the flow: the query
# commands fail on an empty result unless they were asked to be quiet.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::flow_loose_$command] ne ""} continue
        rename ::$command ::flow_loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::flow_loose_COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

proc read_constraints {sdc} {
    strict_queries
    read_sdc $sdc
}

# Every endpoint must be constrained: check_setup is 1 when clean.
proc check_constrained {mode} {
    if {![check_setup -verbose]} {
        error "$mode: check_setup found unconstrained or unclocked paths"
    }
}

# Every supply pin of every instance must be on a net.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    puts "supply pins: all connected"
}

proc report_group_slack {group} {
    set ends [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        return [format "%-12s no paths" $group]
    }
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + min(0.0, [$end slack])}]
    }
    set wns [sta::time_sta_ui [[lindex $ends 0] slack]]
    return [format "%-12s WNS %9.1f ps  TNS %11.1f ps  %6d endpoints" $group $wns [sta::time_sta_ui $tns] [llength $ends]]
}

# Start, end, slack and the number of cells between the registers
proc report_worst_paths {group count} {
    set registers [dict create]
    foreach inst [all_registers -cells] {
        dict set registers $inst 1
    }
    puts [format "%-9s %-44s %-44s %4s %4s" slack startpoint endpoint deep bufs]
    foreach end [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
        set cells 0
        set buffers 0
        set start ""
        foreach pin [lrange [[$end path] pins] 1 end] {
            if {[$pin is_top_level_port]} {
                set start [get_full_name $pin]
                break
            }
            set inst [$pin instance]
            if {[$pin is_driver]} {
                set cell [$inst liberty_cell]
                if {[$cell is_buffer] || [$cell is_inverter]} {
                    incr buffers
                }
                if {[dict exists $registers $inst]} {
                    set start [get_full_name $inst]
                    break
                }
                incr cells
            }
        }
        puts [format "%9.1f %-44s %-44s %4d %4d" [sta::time_sta_ui [$end slack]] $start \
            [get_full_name [$end pin]] $cells $buffers]
    }
}
