# rdc spare cells: the router's rule check around each island of the spliced
# database, where every net is an ordinary routed net again
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_db $::env(SPARE_IN)
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SPARE_CHECK_HALO_UM)]

# Islands by the names of their cells
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] lx ly ux uy
        dict set islands $island [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
            [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Only markers with a tie net or a spare among their sources count. Read
# straight from the database, where the router has not normalized the wiring
# as it does when it writes it, the check also reports end-of-line and
# spacing markers between base nets alone (174 around the islands of the
# first run), which the routed database of ECO 1 passed in sign-off.
set total 0
set boxes {}
set report [open $::env(SPARE_CHECK_REPORT) w]
dict for {island box} $islands {
    lassign $box lx ly ux uy
    set file $::env(SPARE_CHECK_REPORT).$island
    drt::check_drc -box [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]] \
        -output_file $file -marker_name spare_$island
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set count 0
    set others 0
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {[regexp {srcs:[^\n]*spare_} $marker] \
                && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $marker -> x1 y1 x2 y2 layer]} {
            incr count
            lappend boxes [list $x1 $y1 $x2 $y2 $layer]
            puts -nonewline $report "violation type:$marker"
        } else {
            incr others
        }
    }
    puts $report "$island: $count markers at spares, $others between base nets alone"
    incr total $count
}
close $report
puts "spare_check: $total markers at spares around [dict size $islands] islands"

# Markers send the islands back to placement with their sites barred, and
# the next route keeps off each marker's box on its layer.
if {$total > 0} {
    set avoid [open $::env(SPARE_AVOID) a]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2 layer
        puts $avoid [format "%.3f %.3f %s %.4f %.4f %.4f %.4f" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
            $layer $x1 $y1 $x2 $y2]
    }
    close $avoid
    exit 3
}
