# Free row sites for cells that are placed by script before global placement

# Occupied stretches of every row segment: fixed and placed cells, and the soft blockages,
# which the placer keeps logic out of and so do we.
proc sites_load {} {
    global sites_rows sites_taken
    set block [ord::get_db_block]
    set sites_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend sites_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set sites_taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        sites_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        sites_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc sites_take {x0 y0 x1 y1} {
    global sites_rows sites_taken
    foreach row $sites_rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        if {$row_y0 < $y1 && $y0 < $row_y1 && $row_x0 < $x1 && $x0 < $row_x1} {
            dict lappend sites_taken $row_y0 [list $x0 $x1]
        }
    }
}

# The free place nearest to (x, y) for a cell of the given width, searched over rows up to
# reach away in y; returns {x y} in database units, or {} when nothing is free.
proc sites_find {x y width reach} {
    global sites_rows sites_taken
    set site [expr {round($::site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set best {}
    set best_distance {}
    foreach row $sites_rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        set dy [expr {abs($row_y0 - $y)}]
        if {$dy > $reach || ($best_distance ne "" && $dy >= $best_distance)} {
            continue
        }
        set taken [expr {[dict exists $sites_taken $row_y0] ? [dict get $sites_taken $row_y0] : {}}]
        set start [expr {$row_x0 + $site * round(double($x - $row_x0) / $site)}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
                    continue
                }
                set free 1
                foreach stretch $taken {
                    lassign $stretch x0 x1
                    if {$x0 < $candidate + $width && $candidate < $x1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set distance [expr {$dy + abs($candidate - $x)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $candidate $row_y0]
                        set best_distance $distance
                    }
                    break
                }
            }
            if {$best_distance ne "" && $step * $site + $dy >= $best_distance} {
                break
            }
        }
    }
    return $best
}

# Places an instance at the free place nearest to (x, y), fixed, with the row's orientation.
proc sites_place {inst x y reach} {
    set master [$inst getMaster]
    set spot [sites_find $x $y [$master getWidth] $reach]
    if {$spot eq ""} {
        error "no free site within reach of [$inst getName]"
    }
    lassign $spot spot_x spot_y
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $spot_y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    sites_take $spot_x $spot_y [expr {$spot_x + [$master getWidth]}] [expr {$spot_y + [$master getHeight]}]
    return $spot
}
