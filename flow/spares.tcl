# Spare cells: islands of tied-off gates, a flop and tie cells, fixed before placement, for
# fixes that change metal alone

source flow/settings.tcl
source flow/sites.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $result_dir/floorplan/${design}_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

# macro band
set band_bottom $core_y1
set band_top $core_y0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band_bottom [expr {min($band_bottom, double([$box yMin]) / $micron)}]
        set band_top [expr {max($band_top, double([$box yMax]) / $micron)}]
    }
}

# island places
# Two staggered lines of islands run along each row band. Inside the macro band, every stretch
# of rows between macros, outside their halos and pin rooms, holds one line of islands for
# each spare_pitch of its width.
set islands {}
set band_height [expr {$band_bottom - $core_y0}]
set band_lines [list \
    [expr {$core_y0 + $band_height / 4}] 0 \
    [expr {$core_y0 + 3 * $band_height / 4}] 1 \
    [expr {$band_top + $band_height / 4}] 1 \
    [expr {$band_top + 3 * $band_height / 4}] 0]
foreach {y shifted} $band_lines {
    set x [expr {$core_x0 + $spare_edge_clearance + $shifted * $spare_pitch / 2}]
    while {$x <= $core_x1 - $spare_edge_clearance} {
        lappend islands [list $x $y]
        set x [expr {$x + $spare_pitch}]
    }
}

set middle [expr {round(($band_bottom + $band_top) / 2 * $micron)}]
set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $middle && $middle < [$box yMax]} {
        lappend stretches [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] > $middle || [$box yMax] <= $middle} {
        continue
    }
    set cut {}
    foreach stretch $stretches {
        lassign $stretch x0 x1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
            lappend cut $stretch
            continue
        }
        if {[$box xMin] > $x0} {
            lappend cut [list $x0 [$box xMin]]
        }
        if {[$box xMax] < $x1} {
            lappend cut [list [$box xMax] $x1]
        }
    }
    set stretches $cut
}
set column_count 0
set line_count [expr {max(1, int(round(($band_top - $band_bottom) / $spare_pitch)))}]
foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch x0 x1
    set width [expr {double($x1 - $x0) / $micron}]
    if {$width < $spare_column_min} {
        continue
    }
    set columns [expr {max(1, int(round($width / $spare_pitch)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {double($x0) / $micron + ($column + 0.5) * $width / $columns}]
        for {set line 0} {$line < $line_count} {incr line} {
            set y [expr {$band_bottom + ($line + 0.5) * ($band_top - $band_bottom) / $line_count}]
            lappend islands [list $x $y]
        }
        incr column_count
    }
}

# islands
# Every spare input is tied low through the island's own tie cells, a few inputs to each. The
# flop's clock is tied as well, so that no spare loads a clock tree, and it joins no chain.
sites_load
set reach [expr {round($spare_reach * $micron)}]
set tie_master [$db findMaster $spare_tie_cell]
set index 0
set cells 0
set area 0.0
set inputs_per_tie {}
foreach island $islands {
    lassign $island x y
    set name [format "spare_%03d" $index]
    set center_x [expr {round($x * $micron)}]
    set center_y [expr {round($y * $micron)}]

    set members {}
    foreach {kind cell count} $spare_island {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "no cell $cell"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master "${name}_${kind}_$copy"]
            lappend members $inst
        }
    }
    set ties {}
    for {set copy 0} {$copy < $spare_ties} {incr copy} {
        set tie [odb::dbInst_create $block $tie_master "${name}_tie_$copy"]
        set net [odb::dbNet_create $block "${name}_low_$copy"]
        [$tie findITerm L] connect $net
        lappend ties $tie
        lappend members $tie
    }

    # widest first, so that the island stays compact
    set order [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $members]
    foreach inst $order {
        sites_place $inst $center_x $center_y $reach
        incr cells
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
    }

    set tie_index 0
    set loads [lrepeat $spare_ties 0]
    foreach inst $members {
        if {$inst in $ties} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set tie [expr {$tie_index % $spare_ties}]
            $iterm connect [$block findNet "${name}_low_$tie"]
            lset loads $tie [expr {[lindex $loads $tie] + 1}]
            incr tie_index
        }
    }
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [[$tie findITerm L] getNet] setDoNotTouch 1
    }
    lappend inputs_per_tie {*}$loads
    incr index
}
# revision ties
# Each bit of the minor revision has a tie cell of its own, fixed in the north row band in line
# with the register port's read data, and a spare tie of the other value beside it.
set read_x {}
foreach bterm [$block getBTerms] {
    if {[string match {hrdata*} [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend read_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set revision_x [expr {[tcl::mathop::+ {*}$read_x] / [llength $read_x]}]
set revision_y [expr {round(($band_top + $band_height / 2) * $micron)}]
set revision_report {}
foreach inst [$block getInsts] {
    if {![regexp $revision_ties [$inst getName]]} {
        continue
    }
    if {![regexp {\[([0-9]+)} [$inst getName] -> bit]} {
        error "no bit in [$inst getName]"
    }
    set opposite [dict get {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} [[$inst getMaster] getName]]
    set spare [odb::dbInst_create $block [$db findMaster $opposite] "spare_revision_${bit}"]
    set x [expr {round($revision_x + ($bit - 3.5) * $revision_pitch * $micron)}]
    foreach tie [list $inst $spare] {
        lassign [sites_place $tie $x $revision_y $reach] tie_x tie_y
        $tie setDoNotTouch 1
        incr cells
        set area [expr {$area + double([[$tie getMaster] getWidth]) * [[$tie getMaster] getHeight] / $micron / $micron}]
        lappend revision_report [format "%-50s %-20s (%.3f, %.3f um)" [$tie getName] [[$tie getMaster] getName] \
            [expr {double($tie_x) / $micron}] [expr {double($tie_y) / $micron}]]
    }
}
if {[llength $revision_report] != 16} {
    error "[expr {[llength $revision_report] / 2}] revision ties found, 8 expected"
}

set largest_tie_fanout [tcl::mathfunc::max {*}$inputs_per_tie]
if {$largest_tie_fanout > $spare_tie_fanout} {
    error "a spare tie cell drives $largest_tie_fanout inputs"
}
global_connect

# results
set stage_dir $result_dir/spares
file mkdir $stage_dir
write_db $stage_dir/${design}_spares.odb
write_def $stage_dir/${design}_spares.def

set report [open $stage_dir/spares.txt w]
puts $report [format "%d islands (%d in the row bands, %d in %d columns of the macro band), %d cells, %.1f um2" \
    [llength $islands] [expr {[llength $islands] - $column_count * $line_count}] [expr {$column_count * $line_count}] \
    $column_count $cells $area]
puts $report "largest tie fanout $largest_tie_fanout"
puts $report [join $revision_report \n]
foreach island $islands {
    puts $report [format "island %.2f %.2f" {*}$island]
}
close $report
