# rdc hand-off views: the Liberty timing model of one corner, the written
# constraints of one mode with the abstract LEF, or a copy of a flow view
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# Every view names its generator and its build, the content hash of the final
# database that all of them come from.
set build [string range [lindex [exec sha256sum $::env(FLOW_OUT)/final.odb] 0] 0 11]
set made "made by flow/scripts/handoff.tcl with OpenROAD [ord::openroad_version], build $build"

proc copy_with_header {source target header} {
    set from [open $source]
    set to [open $target.tmp w]
    puts $to $header
    fcopy $from $to
    close $from
    close $to
    file rename -force $target.tmp $target
}

if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_db $::env(FLOW_OUT)/final.odb
    read_spef $::env(FLOW_OUT)/final.spef

    # The model leaves out the ports' driving cells, which the integrating
    # level supplies, so that no arc carries a driver's delay twice. The
    # writer sets the derates aside and keeps one arc per output, so this is
    # only the tables' shape: scripts/handoff_model.py moves every arc onto
    # the flat design's late and early port timing.
    set ::rdc_timing_model 1
    read_constraints $::env(SDC_FUNC)
    set tables $out/rdc_${corner}_writer.lib
    write_timing_model -library_name rdc_$corner -cell_name rdc $tables

    # Liberty's own comment attribute carries the header.
    set channel [open $tables]
    set text [read $channel]
    close $channel
    regsub {comment\s*: "";} $text "comment : \"rdc $corner tables, $made\";" text
    set channel [open $tables w]
    puts -nonewline $channel $text
    close $channel
} elseif {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    read_corner slow
    read_db $::env(FLOW_OUT)/final.odb
    read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    write_sdc -no_timestamp $out/rdc_$mode.sdc.raw
    copy_with_header $out/rdc_$mode.sdc.raw $out/rdc_$mode.sdc "# rdc $mode constraints, $made"
    file delete $out/rdc_$mode.sdc.raw
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/rdc.lef.raw
        copy_with_header $out/rdc.lef.raw $out/rdc.lef "# rdc abstract, $made"
        file delete $out/rdc.lef.raw
    }
} elseif {$::env(HANDOFF_COPY) eq "rdc.gds"} {
    # GDS has no comment record, so the library name carries the build.
    set from [open $::env(FLOW_OUT)/final.gds rb]
    set to [open $out/rdc.gds.tmp wb]
    while {[binary scan [read $from 4] SuSu length type] == 2} {
        set data [read $from [expr {$length - 4}]]
        if {$type == 0x0206} {
            set data [binary format a* "rdc_klayout_$build"]
            if {[string length $data] % 2} {
                append data \0
            }
            puts -nonewline $to [binary format SS [expr {[string length $data] + 4}] $type]$data
            break
        }
        puts -nonewline $to [binary format SS $length $type]$data
    }
    fcopy $from $to
    close $from
    close $to
    file rename -force $out/rdc.gds.tmp $out/rdc.gds
} else {
    set view $::env(HANDOFF_COPY)
    set source [dict get {rdc.v final.v rdc.spef final.spef trunk_report.txt trunk_report_final.txt} $view]
    set comment [dict get {rdc.v // rdc.spef // trunk_report.txt #} $view]
    copy_with_header $::env(FLOW_OUT)/$source $out/$view "$comment $view, $made"
}
