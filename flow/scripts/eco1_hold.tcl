# rdc ECO 1: the base flow's hold stage on the ECO's layout
# Two commands of the base script are wrapped here, so that the base's own
# stage stays as it is. A delay cell gets ECO1_PADDING free sites on either
# side, as the ECO's own cells do. A pin left without access stops the router
# (DRT-1231), here the scan enable of a base register beside a delay cell; its
# cell is written to ECO1_HOLD_EXTRA and the session ends with status 3, so that
# the next attempt, in a fresh session, strips the wires of that cell's nets and
# its neighbours' too before it routes. Nets that keep their wires go without
# their non-default rule while the router runs, as in ECO 1's route stage,
# since the router otherwise moves clock nets whose pins did not change.
set extra_file $::env(ECO1_HOLD_EXTRA)
set extra {}
if {[file exists $extra_file]} {
    set channel [open $extra_file]
    set extra [split [string trim [read $channel]] \n]
    close $channel
}

rename detailed_placement eco1_detailed_placement
proc detailed_placement {args} {
    set names [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match eco_hold_fix_* [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left $::env(ECO1_PADDING) -right $::env(ECO1_PADDING)
    }
    eco1_detailed_placement {*}$args
}

rename detailed_route eco1_detailed_route
proc detailed_route {args} {
    global extra extra_file
    set block [ord::get_db_block]
    if {[llength $extra]} {
        set cells [lmap name $extra {$block findInst $name}]
        lassign [eco_neighbour_nets $block $cells $::env(ECO1_ROUTE_HALO) 1] beside nets
        puts [format "eco1_hold: %d cells without pin access in an earlier attempt, %d cells beside them, %d more nets lose their wires" \
            [llength $cells] $beside [eco_destroy_wires $nets]]
    }
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "eco1_hold: [expr {[llength $rules] / 2}] routed nets without their non-default rule for the route"
    utl::teeStringBegin
    set stopped [catch {eco1_detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    if {!$stopped} {
        return
    }
    if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[$block findInst $name] ne "NULL"} {
            set channel [open $extra_file a]
            puts $channel $name
            close $channel
            puts "eco1_hold: $name has no pin access; its nets are stripped in the next attempt"
            exit 3
        }
    }
    error $message
}

source $::env(FLOW_SCRIPTS)/eco_hold.tcl
