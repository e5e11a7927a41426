# rdc detailed route of a repair on the routed design, sourced by eco.tcl and
# eco_hold.tcl after the incremental global route has ended.
#
# The router keeps every wire that it is not told to redo and computes pin
# access again only around the cells that changed. In run F08's first repair,
# u_coef_store.sram_wdata[4][42]/SE, a pin of an untouched scan flop beside
# the repair's cells, was left without an access point between the kept wires
# of its neighbours (DRT-1231), 2.5 minutes into the route. Routing every net
# again from the guides, which the repair then did, stalled at 516 markers
# (shorts and end-of-line spacing on M2 to M6) for 60 iterations.
#
# So the nets of the cells beside each changed cell (ECO_ROUTE_HALO um to
# either side, one row above and below) lose their wires too and are routed
# with the changed nets; clock nets keep theirs, so that the tree stays as
# extracted. Should the router still stop on a pin without access, the halo is
# widened ECO_ROUTE_WIDEN times, clock nets included, and the route runs once
# more; a second stop, or markers left after the route, end the stage with an
# error.
proc eco_neighbour_nets {block changed halo_um keep_clocks} {
    set halo [ord::microns_to_dbu $halo_um]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    # Cells by row
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
            dict lappend rows $row [list [$box xMin] [$box xMax] $inst]
        }
    }
    set nets [dict create]
    set neighbours [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set lx [expr {[$box xMin] - $halo}]
        set ux [expr {[$box xMax] + $halo}]
        set first [expr {[$box yMin] / $row_height - 1}]
        set last [expr {([$box yMax] - 1) / $row_height + 1}]
        for {set row $first} {$row <= $last} {incr row} {
            if {![dict exists $rows $row]} continue
            foreach entry [dict get $rows $row] {
                lassign $entry xmin xmax other
                if {$xmax < $lx || $xmin > $ux} continue
                dict set neighbours [$other getName] 1
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    set type [$net getSigType]
                    if {$type in {POWER GROUND} || ($keep_clocks && $type eq "CLOCK")} continue
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    list [dict size $neighbours] [dict values $nets]
}

proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc eco_route {block changed drc_file label} {
    set halo $::env(ECO_ROUTE_HALO)
    set keep_clocks 1
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        lassign [eco_neighbour_nets $block $changed $halo $keep_clocks] cells nets
        puts [format "%s: %d cells within %.1f um of %d changed cells; %d of their nets lose their wires%s" $label \
            $cells $halo [llength $changed] [eco_destroy_wires $nets] [expr {$keep_clocks ? " (clock nets kept)" : ""}]]
        if {![catch {detailed_route -output_drc $drc_file -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]} {
            # A route that leaves markers ends the stage: sign-off would fail it.
            set channel [open $drc_file]
            set markers [regexp -all -line {^violation type:} [read $channel]]
            close $channel
            if {$markers > 0} {
                error "$label: $markers router markers left (see $drc_file)"
            }
            return
        }
        puts "$label: detailed route stopped ($message)"
        set halo [expr {$halo * $::env(ECO_ROUTE_WIDEN)}]
        set keep_clocks 0
    }
    error "$label: detailed route stopped twice; see the log"
}
