# rdc local clock trees below the sclk trunk, hclk and refclk trees, repair at the slow corner
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_slow_corner
read_db $::env(FLOW_OUT)/cts.trunk.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um) in place of the platform's
# 51 ohm/um, which would make every tree twice as deep.
set_wire_rc -clock -layer M5

# Ideal clocks for the tree builder, with the shift enable free
set ::rdc_repair_constraints 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]
set start_count [llength [$block getInsts]]

proc find_endpoint {name} {
    foreach divider {. /} {
        set inst [$::block findInst [join [list u_clocking $name u_cell] $divider]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance u_clocking/$name/u_cell"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of the registers and macros below a net, through the tree's buffers
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[tree_sinks $next]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers of the tree whose outputs reach registers directly
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                set below [leaf_buffers $next]
                lappend found {*}[expr {[llength $below] ? $below : [list $inst]}]
            }
        }
    }
    return $found
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] drives nothing"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take a pad out again, leaving its loads on the net that it drove
proc remove_pad {pad} {
    set input_net [[$pad findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    set net [output_net $pad]
    odb::dbInst_destroy $pad
    $driver disconnect
    odb::dbNet_destroy $input_net
    $driver connect $net
}

# Midway between the early and the late arrival of the rising edge, as the
# port budgets count it
proc arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc mean_register_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [tree_sinks $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set total [expr {$total + [arrival [pin_name $iterm]]}]
        incr count
    }
    expr {$total / $count}
}

set sclk_endpoints {u_gate_fir u_gate_loops u_gate_adapt u_gate_capture u_gate_coef u_buf_port u_buf_ctrl}
set roots {}
foreach name [concat $sclk_endpoints u_mux_hclk u_mux_refclk] {
    lappend roots [[output_net [find_endpoint $name]] getName]
}

# Trunk cells held in place
# The scan mux, trunk buffers, gates and branch buffers stay LOCKED where the
# trunk step put them until the last legalization, since the trunk's balance
# depends on those places and the legalizer would otherwise shift them.
set trunk_cells [list [find_endpoint u_mux_sclk]]
foreach name $sclk_endpoints {
    lappend trunk_cells [find_endpoint $name]
}
foreach inst [$block getInsts] {
    if {[string match sclk_trunk_* [$inst getName]]} {
        lappend trunk_cells $inst
    }
}
set trunk_places {}
foreach inst $trunk_cells {
    set box [$inst getBBox]
    dict set trunk_places [$inst getName] [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus LOCKED
}

# SRAM clock pins off the trees
# The tree builder gives macros a tree of their own, clocked well apart from
# their registers, so the SRAMs are hung on their register trees afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    dict set srams [$inst getName] $driver
    $pin disconnect
}

# Port tree by edge
# The port registers lie along three edges: samples and codes at the west,
# formatter inputs at the north, detector outputs at the east. The port tree is
# built here rather than by the tree builder, in two levels below one strong
# buffer after u_buf_port: a branch buffer at each edge's centroid, and leaf
# buffers for runs of up to CTS_PORT_LEAF_SIZE registers along that edge, so
# that no leaf spans two edges. It comes out shorter than the gated trees and
# is padded up to them with the rest.
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc clock_buffer {name master input_net} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $inst
}

set core [$block getCoreArea]
set port_net [output_net [find_endpoint u_buf_port]]
lassign [pin_center [$port_net getFirstOutput]] x y
insert_buffer -net [$port_net getName] -buffer_cell $::env(TRUNK_HUB_CELL) -buffer_name port_root \
    -net_name port_root_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set port_net [output_net [[first_load [output_net [find_endpoint u_buf_port]]] getInst]]
set port_groups [dict create]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    set edges [list [list west [expr {$x - [$core xMin]}]] [list east [expr {[$core xMax] - $x}]] \
        [list north [expr {[$core yMax] - $y}]] [list south [expr {$y - [$core yMin]}]]]
    dict lappend port_groups [lindex [lsort -integer -index 1 $edges] 0 0] $iterm
}
set buffer_master [[$block getDataBase] findMaster $::env(CTS_BUFFER)]
set leaf_size $::env(CTS_PORT_LEAF_SIZE)
set port_branches {}
dict for {edge iterms} $port_groups {
    set branch [clock_buffer port_branch_$edge $buffer_master $port_net]
    place_at $branch {*}[centroid $iterms]
    lappend port_branches $branch

    # Runs along the edge
    set axis [expr {$edge in {west east} ? 1 : 0}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [pin_center $iterm] $axis] $iterm]
    }
    set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set runs [expr {([llength $ordered] + $leaf_size - 1) / $leaf_size}]
    set per_run [expr {([llength $ordered] + $runs - 1) / $runs}]
    for {set run 0} {$run < $runs} {incr run} {
        set members [lrange $ordered [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
        set leaf [clock_buffer port_leaf_${edge}_$run $buffer_master [output_net $branch]]
        place_at $leaf {*}[centroid $members]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect [output_net $leaf]
        }
    }
    puts [format "port branch %-5s %3d registers in %d leaves, branch at (%.1f, %.1f)" $edge [llength $iterms] $runs \
        {*}[lmap value [centroid $iterms] {ord::dbu_to_microns $value}]]
}
foreach net [list $port_net [output_net [find_endpoint u_buf_port]]] {
    set roots [lsearch -all -inline -not -exact $roots [$net getName]]
}

# Own trees for the widest regions
# The tree builder gives a wide region a deep tree with long wires between its
# levels: the coefficient tree, along the SRAM row, had four buffer levels
# below its gate and came out of routing as the latest tree, 15 to 20 ps
# behind its placement estimate against the others (run F05). Below each gate
# in CTS_OWN_TREES the tree is built here in three levels: a root buffer,
# branch buffers, and leaf buffers for up to
# CTS_OWN_LEAF_SIZE registers. Registers are split into leaves, and leaves into
# groups of up to CTS_OWN_BRANCH_SIZE, by repeated halving across the longer
# side of their bounding box, and halved further while a leaf's registers or a
# branch's leaves span more than CTS_OWN_LEAF_SPAN or CTS_OWN_BRANCH_SPAN (half
# perimeter), so that a register far from the rest gets a leaf of its own
# rather than a long wire. Every buffer sits at the centroid of what it drives.
proc bisect {items count span} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1} {
        if {$dx + $dy <= $span} {
            return [list $items]
        }
        set count 2
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set first_count [expr {$count / 2}]
    set split [expr {round(double([llength $sorted]) * $first_count / $count)}]
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first_count $span] \
        [bisect [lrange $sorted $split end] [expr {$count - $first_count}] $span]
}

proc items_centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# A root buffer drives every branch of its tree at the full clock rate, and
# the SRAMs already hold the row's supply near its limit: in run F07 the
# coefficient root, legalized into the 16 um channel between two SRAMs, was
# sign-off's worst static-drop spot (VSS 2.54% against 2.5%, the channel
# about 1.9% without it), while 10 um above the row the drop was 1.0 to 1.3%.
# A point within CTS_OWN_ROOT_KEEPOUT of a macro goes to the nearest point on
# the edge of a keep-out box that lies in the core and in no other keep-out;
# keep-outs of neighbouring macros overlap across channels narrower than
# twice the keep-out, so a channel is no way out.
proc outside_macros {x y} {
    set keepout [ord::microns_to_dbu $::env(CTS_OWN_ROOT_KEEPOUT)]
    set core [$::block getCoreArea]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
    set inside {{x y boxes} {
        foreach box $boxes {
            lassign $box lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                return 1
            }
        }
        return 0
    }}
    if {![apply $inside $x $y $boxes]} {
        return [list $x $y]
    }
    set best {}
    foreach box $boxes {
        lassign $box lx ly ux uy
        set cx [expr {min(max($x, $lx), $ux)}]
        set cy [expr {min(max($y, $ly), $uy)}]
        foreach point [list [list $lx $cy] [list $ux $cy] [list $cx $ly] [list $cx $uy]] {
            lassign $point px py
            if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} continue
            if {[apply $inside $px $py $boxes]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best eq {}} {
        error "no point outside the macros' keep-out near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    lrange $best 1 2
}

proc own_tree {name} {
    set gate [find_endpoint $name]
    set net [output_net $gate]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} {
            error "own tree below $name: [pin_name $iterm] is not a register clock pin"
        }
        lappend items [list {*}[pin_center $iterm] $iterm]
    }
    set leaf_count [expr {([llength $items] + $::env(CTS_OWN_LEAF_SIZE) - 1) / $::env(CTS_OWN_LEAF_SIZE)}]
    set leaf_items {}
    set clusters [bisect $items $leaf_count [ord::microns_to_dbu $::env(CTS_OWN_LEAF_SPAN)]]
    foreach cluster $clusters {
        lappend leaf_items [list {*}[items_centroid $cluster] $cluster]
    }
    set branch_count [expr {([llength $clusters] + $::env(CTS_OWN_BRANCH_SIZE) - 1) / $::env(CTS_OWN_BRANCH_SIZE)}]
    set groups [bisect $leaf_items $branch_count [ord::microns_to_dbu $::env(CTS_OWN_BRANCH_SPAN)]]

    set db [$::block getDataBase]
    set label [string range $name 2 end]
    set root [clock_buffer ${label}_root [$db findMaster $::env(TRUNK_HUB_CELL)] $net]
    set branch_master [$db findMaster $::env(CTS_BUFFER)]
    set leaf_index 0
    set branch_index 0
    foreach group $groups {
        set branch [clock_buffer ${label}_branch_$branch_index $branch_master [output_net $root]]
        place_at $branch {*}[items_centroid $group]
        foreach leaf_item $group {
            lassign $leaf_item x y cluster
            set leaf [clock_buffer ${label}_leaf_$leaf_index $branch_master [output_net $branch]]
            place_at $leaf $x $y
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect [output_net $leaf]
            }
            incr leaf_index
        }
        lappend ::own_branches($name) $branch
        incr branch_index
    }

    # The root goes where its farthest branch is nearest: the centre of the
    # branches' bounding box turned by 45 degrees, as wires run in x and y.
    set us {}
    set vs {}
    foreach branch $::own_branches($name) {
        lassign [pin_center [$branch findITerm A]] x y
        lappend us [expr {$x + $y}]
        lappend vs [expr {$x - $y}]
    }
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    set x [expr {($u + $v) / 2}]
    set y [expr {($u - $v) / 2}]
    lassign [outside_macros $x $y] root_x root_y
    place_at $root $root_x $root_y
    puts [format "own tree %-14s %4d registers in %d leaves below %d branches, root at (%.1f, %.1f)%s" $name \
        [llength $items] $leaf_index $branch_index [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] \
        [expr {$root_x == $x && $root_y == $y ? "" : [format ", moved from (%.1f, %.1f) out of the macros' keep-out" \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]}]]
    set ::roots [lsearch -all -inline -not -exact $::roots [$net getName]]
}
foreach name $::env(CTS_OWN_TREES) {
    own_tree $name
}
detailed_placement

# Local trees
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -clk_nets $roots -root_buf $buffer -buf_list $buffer -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets
set tree_count [expr {[llength [$block getInsts]] - $start_count}]

# Leaf buffers beside their registers
# The builder can leave a leaf buffer far from its cluster, and the long wire
# to its registers then sets the clock-pin slew. A leaf buffer more than
# CTS_LEAF_DISTANCE from the centroid of its loads moves onto it.
set leaf_limit [ord::microns_to_dbu $::env(CTS_LEAF_DISTANCE)]
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match port_leaf_* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set leaf 0
        }
        lappend loads $iterm
    }
    if {!$leaf || ![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    lassign [pin_center [$inst findITerm Y]] x y
    if {abs($x - $center_x) + abs($y - $center_y) > $leaf_limit} {
        set master [$inst getMaster]
        $inst setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
        incr moved_leaves
    }
}
puts "leaf buffers moved onto their registers: $moved_leaves"
detailed_placement

# SRAMs on their register trees
# Each SRAM gets a buffer of its own beside the clock pin, fed from the input
# of the nearest leaf buffer, so that it sits at the leaf level of the tree.
set index 0
dict for {name driver} $srams {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    foreach leaf [leaf_buffers [output_net $driver]] {
        lassign [pin_center [$leaf findITerm A]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer below [$driver getName] for $name"
    }
    set sram_buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buf_$index]
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect [[$best findITerm A] getNet]
    [$sram_buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set box [$sram getBBox]
    set width [[$sram_buffer getMaster] getWidth]
    set gap [ord::microns_to_dbu 2.0]
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $gap - $width : $pin_x + $gap}]
    $sram_buffer setLocation $x [expr {$pin_y - [[$sram_buffer getMaster] getHeight] / 2}]
    $sram_buffer setPlacementStatus PLACED
    puts [format "sram %s clocked beside leaf %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
}
detailed_placement

# Common target below every endpoint
# The faster trees get buffers between the endpoint and the tree, one stage at
# a time. Each stage tries every size and keeps the one that adds the most
# delay without passing the slowest tree's mean register arrival, and is taken
# out again if even the smallest passes it. Each size is judged on the tree's
# own mean, since a weak pad also slows the edge into the tree's first buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tolerance $::env(CTS_PAD_TOLERANCE)
set pad_cells $::env(CTS_PAD_CELLS)
set pad_count 0

proc pad_to_target {driver label target} {
    set deficit [expr {$target - [mean_register_arrival [output_net $driver]]}]
    set stage 0
    while {$deficit > $::tolerance && $stage < 6} {
        set net [output_net $driver]
        set before [mean_register_arrival $net]
        lassign [pin_center [$net getFirstOutput]] x y
        set pad_name pad_${label}_$stage
        insert_buffer -net [$net getName] -buffer_cell [lindex $::pad_cells 0] -buffer_name $pad_name \
            -net_name ${pad_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set pad [[first_load [output_net $driver]] getInst]
        set pad_name [$pad getName]
        set choice ""
        foreach cell $::pad_cells {
            replace_cell $pad_name $cell
            estimate_parasitics -placement
            set added [expr {[mean_register_arrival [output_net $driver]] - $before}]
            if {$added <= $deficit && ($choice eq "" || $added > $best_added)} {
                set choice $cell
                set best_added $added
            }
        }
        if {$choice eq ""} {
            remove_pad $pad
            estimate_parasitics -placement
            puts [format "%-16s pad %d none fits, %.1f ps left" $label $stage $deficit]
            break
        }
        replace_cell $pad_name $choice
        estimate_parasitics -placement
        set deficit [expr {$deficit - $best_added}]
        puts [format "%-16s pad %d %s adds %.1f ps, %.1f ps left" $label $stage $choice $best_added $deficit]
        incr stage
        incr ::pad_count
    }
}

# The port branches first, to the latest of the three
set means {}
foreach branch $port_branches {
    dict set means [$branch getName] [mean_register_arrival [output_net $branch]]
}
set port_target [tcl::mathfunc::max {*}[dict values $means]]
foreach branch $port_branches {
    pad_to_target $branch [$branch getName] $port_target
}

# Then every endpoint below the trunk, to the latest endpoint
set means {}
foreach name $sclk_endpoints {
    dict set means $name [mean_register_arrival [output_net [find_endpoint $name]]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "target mean %.1f ps" $target]

# A tree's target can sit lower than the common one by a stated amount
# (CTS_TARGET_OFFSETS, name and ps). None is set: run F05 set the coefficient
# tree 10 ps lower from one run's gap between estimate and routing, and its
# SRAM clock pins were still the latest sinks after routing.
set offsets $::env(CTS_TARGET_OFFSETS)
# An own tree is padded branch by branch rather than above its root, so that
# its far branches, which the root's long wires make late, take no pad and
# the near ones catch up with them: the tree's skew shrinks and its latest
# register stays where the wires put it.
foreach name $sclk_endpoints {
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
    if {$name in $::env(CTS_OWN_TREES)} {
        foreach branch $::own_branches($name) {
            pad_to_target $branch [$branch getName] [expr {$target - $offset}]
        }
    } else {
        pad_to_target [find_endpoint $name] $name [expr {$target - $offset}]
    }
}
detailed_placement
estimate_parasitics -placement

# SRAM clock taps at their trees' mean
# Fed from the input of the nearest leaf, an SRAM clock pin was the latest sink
# of the whole design in runs F03 and F05: the SRAM buffer drives a larger pin
# than a leaf's registers, and the nearest leaf could hang at the far end of a
# long branch. Each SRAM buffer now tries every net of its tree that drives a
# buffer and keeps the one whose SRAM clock-pin arrival lies nearest the mean
# arrival of the tree's registers, once the trees are padded.
proc tree_buffer_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![string match sram_clock_buf_* [$inst getName]]} {
            set next [output_net $inst]
            if {$next ne "NULL" && [llength [leaf_buffers $next]]} {
                lappend found {*}[tree_buffer_nets $next]
            }
        }
    }
    return $found
}

set index 0
dict for {name driver} $srams {
    set sram_buffer [$block findInst sram_clock_buf_$index]
    set input [$sram_buffer findITerm A]
    set tree_net [output_net $driver]
    set best_net [$input getNet]
    set best_gap ""
    foreach net [tree_buffer_nets $tree_net] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set gap [expr {abs([arrival $name/clk] - [mean_register_arrival $tree_net])}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best_gap $gap
            set best_net $net
        }
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    puts [format "sram %s clock tap on %s, %.1f ps from its tree's mean" $name [$best_net getName] \
        [expr {[arrival $name/clk] - [mean_register_arrival $tree_net]}]]
    incr index
}

# Local trees as built
estimate_parasitics -placement
puts [format "%-16s %10s %10s" endpoint "mean (ps)" "to target"]
foreach name $sclk_endpoints {
    set mean [mean_register_arrival [output_net [find_endpoint $name]]]
    puts [format "%-16s %10.1f %10.1f" $name $mean [expr {$mean - $target}]]
}
foreach branch $port_branches {
    set mean [mean_register_arrival [output_net $branch]]
    puts [format "%-16s %10.1f %10.1f" [$branch getName] $mean [expr {$mean - $target}]]
}

# Clock-pin slew and the widest leaf
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "worst register clock-pin slew %.1f ps at %s (SS, placement parasitics)" $worst_slew $worst_pin]
set widest 0
set widest_net ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span > $widest} {
        set widest $span
        set widest_net [$net getName]
    }
}
puts [format "widest clock net %s, %.1f um half perimeter" $widest_net [ord::dbu_to_microns $widest]]

# Propagated clocks and port budgets from the built trees
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Timing repair at the slow corner
set repair_start [llength [$block getInsts]]
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set repair_count [expr {[llength [$block getInsts]] - $repair_start}]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Trunk cells released, each checked against its place from the trunk step
set moved 0.0
foreach inst $trunk_cells {
    lassign [dict get $trunk_places [$inst getName]] x y
    set box [$inst getBBox]
    set new_x [$box xMin]
    set new_y [$box yMin]
    set moved [expr {max($moved, [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
    $inst setPlacementStatus PLACED
}
puts [format "trunk cells: %d held, largest move %.2f um" [llength $trunk_cells] $moved]
global_connect
check_supply_pins
estimate_parasitics -placement

# Summary
puts "func mode, slow corner (SS), propagated clocks"
foreach group [sta::path_group_names] {
    puts [report_group_slack $group]
}
puts [format "hold WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "setup WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts "cells added: $tree_count by the tree builder, $index SRAM clock buffers, $pad_count pads, $repair_count by repair"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(FLOW_OUT)/cts.odb
