# Register cloning: transform engine flops with too many loads get copies by location

# A flop's loads are the pins that it reaches through buffers and inverters, each with its
# polarity (1 behind an odd number of inverters); the repeaters in between are returned too.
proc clone_loads {net} {
    set loads {}
    set repeaters {}
    set ports 0
    set fronts [list [list $net 0]]
    while {[llength $fronts]} {
        set next {}
        foreach front $fronts {
            lassign $front net polarity
            incr ports [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[dict exists $::clone_repeaters $master]} {
                    lappend repeaters $inst
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$polarity ^ [dict get $::clone_repeaters $master]}]]
                    }
                } else {
                    lassign [$inst getLocation] x y
                    lappend loads [list $iterm $polarity $x $y]
                }
            }
        }
        set fronts $next
    }
    return [list $loads $repeaters $ports]
}

# Splits the loads into the fewest groups of at most limit, halving across the wider side.
proc clone_groups {loads limit} {
    set count [expr {int(ceil(double([llength $loads]) / $limit))}]
    if {$count <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 2 }]
    set ys [lmap load $loads { lindex $load 3 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $loads]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $loads]) * $first / $count))}]
    return [concat [clone_groups [lrange $sorted 0 $cut-1] $limit] [clone_groups [lrange $sorted $cut end] $limit]]
}

# repeaters, by polarity
set clone_repeaters [dict create]
foreach cell [get_lib_cells -filter is_buffer==true */*] {
    dict set clone_repeaters [get_name $cell] 0
}
foreach cell [get_lib_cells -filter is_inverter==true */*] {
    dict set clone_repeaters [get_name $cell] 1
}

# flops of the units
set block [ord::get_db_block]
set clone_flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[string match $clone_pattern [get_full_name $cell]]} {
        lappend clone_flops [sta::sta_to_db_inst $cell]
    }
}
if {![llength $clone_flops]} {
    error "no flop matches $clone_pattern"
}

# Groups are kept one under the limit, because the scan chain adds the next flop's SI pin
# to every flop's loads when it is stitched.
set group_limit [expr {$clone_load_limit - 1}]
set cloned 0
set copies 0
set most_before 0
foreach flop $clone_flops {
    set output NULL
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    lassign [clone_loads $net] loads repeaters ports
    set most_before [expr {max($most_before, [llength $loads])}]
    if {[llength $loads] <= $group_limit} {
        continue
    }

    # A flop that drives a port, or its own inputs through repeaters alone, stays as it is.
    set name [$flop getName]
    set load_insts [lmap load $loads { [lindex $load 0] getInst }]
    if {$ports || $flop in $load_insts} {
        puts "clone: [llength $loads] loads, left alone  [string map {\\ {}} $name]"
        continue
    }

    # groups by centroid; the original keeps the group nearest to it
    set groups {}
    foreach group [clone_groups $loads $group_limit] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 3 }]] / [llength $group]}]
        lappend groups [list $x $y $group]
    }
    lassign [$flop getLocation] flop_x flop_y
    set distances [lmap item $groups { expr {abs([lindex $item 0] - $flop_x) + abs([lindex $item 1] - $flop_y)} }]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]

    # old repeater tree
    set inverter NULL
    foreach inst $repeaters {
        if {$inverter eq "NULL" && [dict get $clone_repeaters [[$inst getMaster] getName]]} {
            set inverter [$inst getMaster]
        }
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst $repeaters {
        set repeater_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$repeater_net ne "NULL"} {
            odb::dbNet_destroy $repeater_net
        }
    }

    # copies and their groups
    set inputs {}
    foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set index 0
    foreach item $groups {
        lassign $item x y group
        if {$index == 0} {
            set driver $flop
            set driven $net
        } else {
            set driver [odb::dbInst_create $block [$flop getMaster] "${name}_clone$index"]
            foreach {pin input} $inputs {
                [$driver findITerm $pin] connect $input
            }
            set driven [odb::dbNet_create $block "${name}_clone${index}_qn"]
            [$driver findITerm [[$output getMTerm] getName]] connect $driven
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            incr copies
        }
        set inverted {}
        foreach load $group {
            if {[lindex $load 1]} {
                lappend inverted [lindex $load 0]
            } else {
                [lindex $load 0] connect $driven
            }
        }
        if {[llength $inverted]} {
            set inverter_inst [odb::dbInst_create $block $inverter "[$driver getName]_inv"]
            set inverted_net [odb::dbNet_create $block "[$driver getName]_q"]
            [$inverter_inst findITerm A] connect $driven
            [$inverter_inst findITerm Y] connect $inverted_net
            foreach iterm $inverted {
                $iterm connect $inverted_net
            }
            $inverter_inst setLocation $x $y
            $inverter_inst setPlacementStatus PLACED
        }
        incr index
    }
    incr cloned
    puts "clone: [llength $loads] loads, [expr {[llength $groups] - 1}] copies  [string map {\\ {}} $name]"
}

# loads after cloning
set most_after 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![string match $clone_pattern [get_full_name $cell]]} {
        continue
    }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set most_after [expr {max($most_after, [llength [lindex [clone_loads [$iterm getNet]] 0]])}]
        }
    }
}
puts "clone: $cloned flops cloned, $copies copies added, most loads on a flop $most_before before and $most_after after, before the chains are stitched"
