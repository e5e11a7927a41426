# rdc ECO 1: global and detailed route of the nets that the ECO changed
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
read_db $::env(ECO1_IN)
set block [ord::get_db_block]

proc changed {object} {
    expr {[odb::dbBoolProperty_find $object eco1_changed] ne "NULL"}
}

# Changed nets and cells, as the clock and scan stage marked them, and the
# cells that an earlier attempt found without pin access
set nets [lmap net [$block getNets] {expr {[changed $net] ? $net : [continue]}}]
set cells [lmap inst [$block getInsts] {expr {[changed $inst] ? $inst : [continue]}}]
set extra_file $::env(ECO1_ROUTE_EXTRA)
if {[file exists $extra_file]} {
    set channel [open $extra_file]
    foreach name [split [string trim [read $channel]] \n] {
        lappend cells [$block findInst $name]
        puts "eco1_route: $name counts as changed (no pin access in an earlier attempt)"
    }
    close $channel
}
puts "eco1_route: [llength $nets] changed nets, [llength $cells] changed cells"

# Global route
# The incremental router routes only the nets that change while it runs. A
# net made by an earlier stage's session has no guides, and moving one of its
# pins off and back did not give it any: the detailed router then left all 57
# new nets without wires, and no marker showed it. So each changed net is
# made again here under its own name, with its type, rule and mark, and its
# pins move onto the new net.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_SIGNAL_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental
set rebuilt {}
foreach net $nets {
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set fresh [odb::dbNet_create $block ${name}__eco1]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    $fresh setSigType $type
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    odb::dbBoolProperty_create $fresh eco1_changed 1
    lappend rebuilt $fresh
}
set nets $rebuilt
global_route -end_incremental

# A base gate whose loads all moved to new cells keeps its output net with
# the driver alone. Such a net gets no guides and needs no wires.
set unguided {}
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco1_route: [llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}
global_connect
check_supply_pins
puts "eco1_route: [eco_destroy_wires $nets] changed nets lose their wires"

# Detailed route
# The nets of the cells beside each changed cell lose their wires too, clock
# nets kept (eco_route.tcl). A pin left without access stops the router
# (DRT-1231), most often on a cell that the ECO did not touch. Its cell is
# then written to ECO1_ROUTE_EXTRA and the session ends with status 3, so
# that the next attempt, in a fresh session, counts that cell as changed and
# routes its own and its neighbours' nets again. A second route in the same
# session starts from the router's state of the first and kept its markers.
set_routing_layers -signal M2-M7 -clock M2-M7

# Non-default rules off the unchanged nets
# On the first route the router moved 13 clock nets whose pins had not
# changed, the trunk among them, each in short segments at its pins, and all
# 13 carry the double-spacing rule. Unchanged nets go without their rule
# while the router runs and get it back after.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![changed $net]} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "eco1_route: [expr {[llength $rules] / 2}] unchanged nets without their non-default rule for the route"

lassign [eco_neighbour_nets $block $cells $::env(ECO1_ROUTE_HALO) 1] beside neighbour_nets
puts [format "eco1_route: %d cells within %.1f um of %d changed cells, %d more nets lose their wires" \
    $beside $::env(ECO1_ROUTE_HALO) [llength $cells] [eco_destroy_wires $neighbour_nets]]
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $::env(ECO1_DRC) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
set output [utl::teeStringEnd]
if {$stopped} {
    puts "eco1_route: detailed route stopped ($message)"
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        exit 1
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] eq "NULL"} {
        puts "eco1_route: no cell $name for pin $pin"
        exit 1
    }
    set channel [open $extra_file a]
    puts $channel $name
    close $channel
    puts "eco1_route: $name has no pin access; it counts as changed in the next attempt"
    exit 3
}

foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}

# A route that leaves markers ends the stage: sign-off would fail it.
set channel [open $::env(ECO1_DRC)]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco1_route: $markers router markers"
if {$markers > 0} {
    error "eco1_route: $markers router markers left (see $::env(ECO1_DRC))"
}

# An unrouted net leaves no marker, so every net with two pins or more must
# have wires.
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
puts "eco1_route: [llength $open] nets without wires"
if {[llength $open]} {
    error "eco1_route: [llength $open] nets without wires: [lrange $open 0 9]"
}
# The hold stages put delay cells beside register pins anywhere in the core,
# and the base's fillers leave them no site. The fill stage puts fillers back.
remove_fillers
write_db $::env(ECO1_OUT)
