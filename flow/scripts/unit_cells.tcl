# rdc cells per unit, from the flow's synthesis with the top's units kept as modules
yosys -import

set out $::env(FLOW_OUT)
file delete $out/unit_cells.txt
set top $::env(DESIGN_TOP)
set libs $::env(SYNTH_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# Kit cells and SRAMs as black boxes
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# read_slang elaborates into one module unless told to keep the hierarchy.
read_slang --keep-hierarchy -D SYNTHESIS --top $top -G FIR_TAPS=$::env(FIR_TAPS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

select -set kit_cells A:liberty_cell %C
setattr -set keep 1 @kit_cells

# Units stay, their own submodules are flattened into them
select -set unit_modules $top/c:* %M A:blackbox %d
setattr -mod -set keep_hierarchy 1 @unit_modules

# Generic synthesis, as in the flat flow
synth -flatten -top $top -booth -run :fine
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
opt -purge

splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Logic
set constraints $out/unit_cells_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}
abc -script $::env(FLOW_SCRIPTS)/abc_delay.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

check -assert -mapped
tee -q -o $out/unit_cells_stat.txt stat {*}$liberty
tee -q -o $out/unit_cells_top.il dump $top/c:*

# Module sizes from the stat report
# Every module must give a cell count equal to the sum of its cell types and
# a chip area, so a line the parser misses stops the run.
proc read_stat {path} {
    set sizes [dict create]
    set module {}
    set listing 0
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^=== (\S+) ===$} $line -> name]} {
            set module $name
            set listing 0
            dict set sizes $module [dict create cells {} listed 0 area {} flops 0 srams 0 submodules 0]
        } elseif {$module eq {}} {
            continue
        } elseif {[regexp {^\s+(\d+)\s+\S+ cells$} $line -> count]} {
            dict set sizes $module cells $count
            set listing 1
        } elseif {$listing && [regexp {^\s+(\d+)\s+\S+\s{3}(\S+)$} $line -> count type]} {
            dict with sizes $module {
                incr listed $count
                if {[regexp {DFF|^SDF} $type]} {
                    incr flops $count
                }
                if {[regexp {^fakeram} $type]} {
                    incr srams $count
                }
            }
        } elseif {[regexp {^\s+(\d+)\s+-\s+submodules$} $line -> count]} {
            dict set sizes $module submodules $count
            set listing 0
        } elseif {[regexp {^\s+Chip area for module '\\?(\S+)': (\S+)$} $line -> name area]} {
            if {$name ne $module} {
                error "$path: area of $name found in the section of $module"
            }
            dict set sizes $module area $area
            set module {}
        } else {
            set listing 0
        }
    }
    close $channel
    if {[dict size $sizes] == 0} {
        error "$path: no module sections"
    }
    dict for {module size} $sizes {
        if {[dict get $size cells] eq {} || [dict get $size area] eq {}} {
            error "$path: no cell count or chip area for $module"
        }
        if {[dict get $size cells] != [dict get $size listed]} {
            error "$path: $module lists [dict get $size listed] of its [dict get $size cells] cells"
        }
    }
    return $sizes
}

set sizes [read_stat $out/unit_cells_stat.txt]

# Units of the top, by instance
set units [dict create]
set top_cells 0
set channel [open $out/unit_cells_top.il r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*cell \\?(\S+) \\?(\S+)$} $line -> type name]} {
        if {[dict exists $sizes $type]} {
            dict set units $name $type
        } else {
            incr top_cells
        }
    }
}
close $channel

set expected $::env(UNIT_INSTANCES)
foreach name $expected {
    if {![dict exists $units $name]} {
        error "unit $name is not an instance of $top"
    }
}
dict for {name module} $units {
    if {$name ni $expected} {
        error "$top instance $name ($module) is not in the unit list"
    }
    if {[dict get $sizes $module submodules] != 0} {
        error "unit $name ($module) still holds submodules"
    }
}
if {$top_cells != [dict get $sizes $top cells]} {
    error "$top holds $top_cells cells besides its units, stat counts [dict get $sizes $top cells]"
}
if {[dict size $sizes] != [dict size $units] + 1} {
    error "modules besides $top and its units are left: [dict keys $sizes]"
}

# Table
set row_format "%-18s %-20s %8s %11s %7s %6s"
set lines {}
lappend lines "Cells per unit of $top (FIR_TAPS=$::env(FIR_TAPS)), synthesized with the flow's settings at SS"
lappend lines "Each unit is synthesized as a module of its own, with no optimization across unit boundaries,"
lappend lines "so the total differs from the flat synthesis of the flow. ABC recovers area only against the"
lappend lines "worst path of the logic it maps, which here is each unit's own and in the flat synthesis the"
lappend lines "longest path of the whole block, so the units get more and faster cells than the flat netlist."
lappend lines "Cells include the SRAM macros and clock gates, and area is in um2."
lappend lines ""
lappend lines [format $row_format unit module cells area_um2 flops srams]

set total [dict create cells 0 area 0.0 flops 0 srams 0]
foreach name $expected {
    set module [dict get $units $name]
    set size [dict get $sizes $module]
    regsub {\$.*} $module {} rtl_module
    lappend lines [format $row_format $name $rtl_module [dict get $size cells] \
        [format %.1f [dict get $size area]] [dict get $size flops] [dict get $size srams]]
    foreach key {cells area flops srams} {
        dict set total $key [expr {[dict get $total $key] + [dict get $size $key]}]
    }
}
set size [dict get $sizes $top]
lappend lines [format $row_format "(top level)" $top [dict get $size cells] \
    [format %.1f [dict get $size area]] [dict get $size flops] [dict get $size srams]]
foreach key {cells area flops srams} {
    dict set total $key [expr {[dict get $total $key] + [dict get $size $key]}]
}
lappend lines [format $row_format total {} [dict get $total cells] \
    [format %.1f [dict get $total area]] [dict get $total flops] [dict get $total srams]]

# Flat synthesis of the flow for comparison
set flat_path $::env(FLAT_STAT)
if {[file exists $flat_path]} {
    set flat_sizes [read_stat $flat_path]
    if {[dict keys $flat_sizes] ne [list $top]} {
        error "$flat_path: expected the one module $top, found [dict keys $flat_sizes]"
    }
    set flat [dict get $flat_sizes $top]
    lappend lines [format $row_format "flat synthesis" $top [dict get $flat cells] \
        [format %.1f [dict get $flat area]] [dict get $flat flops] [dict get $flat srams]]
    lappend lines ""
    lappend lines [format "Per unit against flat: %+.1f%% cells, %+.1f%% area (%s)" \
        [expr {100.0 * ([dict get $total cells] - [dict get $flat cells]) / [dict get $flat cells]}] \
        [expr {100.0 * ([dict get $total area] - [dict get $flat area]) / [dict get $flat area]}] \
        $flat_path]
} else {
    lappend lines ""
    lappend lines "No flat synthesis to compare with ($flat_path not found)."
}

set file [open $out/unit_cells.txt w]
puts $file [join $lines "\n"]
close $file
