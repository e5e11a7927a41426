# rdc power grid
source $::env(FLOW_SCRIPTS)/flow_setup.tcl
read_db $::env(FLOW_OUT)/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and block pins
# The rails are fed every 5.4 um: M1 and M2 follow the rows, M5 and M6 carry a
# fine mesh, and narrow M7 risers under the M9 straps lift it to M8 and M9.
# M8 runs parallel to the rails, so the M7 risers, not M8, take the mesh up.
set strap_width $::env(STRAP_WIDTH)
set riser_width 0.544

# The first and last M9 pairs sit at the core's west and east edges, since
# pdngen trims each M8 strap after its last crossing. The M8 pairs sit in the
# middle of their pitch.
proc edge_to_edge {length target width} {
    set span [expr {$length - 3 * $width}]
    set count [expr {max(2, round($length / $target) + 1)}]
    set pitch [expr {floor($span / ($count - 1) / 0.16) * 0.16}]
    set offset [expr {round(($span - ($count - 1) * $pitch) / 2 / 0.08) * 0.08}]
    return [list $pitch $offset]
}
proc centered {length target width} {
    set count [expr {max(2, round($length / $target))}]
    set pitch [expr {round($length / $count / 0.16) * 0.16}]
    set offset [expr {round(($pitch - 3 * $width) / 2 / 0.08) * 0.08}]
    return [list $pitch $offset]
}
set core [[ord::get_db_block] getCoreArea]
lassign [edge_to_edge [ord::dbu_to_microns [$core dx]] $::env(STRAP_PITCH) $strap_width] pitch_x offset_x
lassign [centered [ord::dbu_to_microns [$core dy]] [expr {$::env(STRAP_PITCH) / 2.0}] $strap_width] pitch_y offset_y

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MESH_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(MESH_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing [expr {2 * $strap_width - $riser_width}] \
    -pitch $pitch_x -offset [expr {$offset_x + ($strap_width - $riser_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width \
    -pitch $pitch_y -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width \
    -pitch $pitch_x -offset $offset_x -extend_to_boundary

# pdngen's default cut arrays break the V6 and V8 spacing of the kit's deck,
# so connections through them get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# The core mesh runs over the SRAMs, and each SRAM's M4 supply stripes meet its
# M5 stripes. Stacks from M5 straight to M8 over the macros had given M6 pads
# wider than the deck allows.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 resistance
# The platform gives none, so a drop analysis on the database would stop or
# take them as ideal. The values are the extraction rules' per-length figures
# at minimum width, in the Liberty units (kohm/um) that the slow corner sets;
# the specification derives them (Grid resistance).
read_corner slow
foreach {layer resistance} {M8 8.447e-3 M9 8.895e-3} {
    set_layer_rc -layer $layer -resistance $resistance
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set sheet [expr {[$tech_layer getResistance]}]
    if {$sheet < 0.3 || $sheet > 0.4} {
        error "$layer holds [format %.3g $sheet] ohm/sq, not the 0.34 to 0.36 derived"
    }
    puts [format "%s: %.3f ohm/sq" $layer $sheet]
}

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/pdn.odb
