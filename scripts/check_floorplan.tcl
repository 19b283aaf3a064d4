# Floorplan and scan targets of the placed design and of the flow's settings.
# FLOORPLAN_DEF=.. PLACED_DEF=.. SETTINGS=flow/settings.tcl openroad -exit scripts/check_floorplan.tcl

# targets
set target_utilization 0.54
set utilization_tolerance 0.005
set aspect_limits {1.5 1.8}
set band_rows_min 19.0
set band_offset_max 0.5
set channel_rows_min 14.0
set top_routing_layer M7
set macro_order {p0 p1 p2 a0 a1 b0 b1 c0 c1}
set store_pairs {{a0 a1} {b0 b1} {c0 c1}}
set chain_count 16
set hclk_chain 15

# Ports by edge; the frame and CIR ports sit in the middle half of the west edge.
set port_sides {
    west  {^(fr|cir)_}
    east  {^sym_}
    north {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp|hclk|hresetn)(\[|$)}
    south {^(clk|rst_n|scan_en|scan_in|scan_out)(\[|$)}
}
set west_band {0.25 0.75}

set misses {}
proc report {ok text} {
    global misses
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        lappend misses $text
    }
}

proc load_def {def_file} {
    if {![file readable $def_file]} {
        error "cannot read $def_file"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $settings::tech_lef
    foreach lef [concat $settings::cell_lefs $settings::macro_lefs] {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL"} {
        error "cannot read $def_file"
    }
    return [$chip getBlock]
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc area_um2 {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Whether a net comes from a port through buffers and inverters alone.
proc from_port {net port} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The scan loads of a net: SI pins and scan outputs, also behind the buffers and inverter
# pairs that repair puts in, and behind the AND with scan_en at each scan output.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 32} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list pin $iterm]
                } elseif {[regexp {^AND2} $master]} {
                    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
                    if {[from_port [[$inst findITerm $other] getNet] scan_en]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc flop_behind {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

if {[catch {
    namespace eval settings [list source $::env(SETTINGS)]

    # settings
    report [expr {$settings::core_utilization == $target_utilization}] \
        "settings: starting utilization $settings::core_utilization (target $target_utilization)"
    report [expr {$settings::aspect_ratio >= [lindex $aspect_limits 0] && $settings::aspect_ratio <= [lindex $aspect_limits 1]}] \
        "settings: aspect ratio $settings::aspect_ratio (target $aspect_limits)"
    foreach name {signal_layers clock_layers} {
        set layers [set settings::$name]
        regexp {^M([0-9]+)-M([0-9]+)$} $layers -> low high
        report [expr {$high <= [string range $top_routing_layer 1 end]}] "settings: $name $layers (top $top_routing_layer)"
    }

    # utilization at the floorplan
    set floorplan [load_def $::env(FLOORPLAN_DEF)]
    set dbu [$floorplan getDbUnitsPerMicron]
    set core [$floorplan getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "floorplan: utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area $core_area]

    # outline
    set block [load_def $::env(PLACED_DEF)]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set aspect [expr {$core_width / $core_height}]
    report [expr {$aspect >= [lindex $aspect_limits 0] && $aspect <= [lindex $aspect_limits 1]}] \
        [format "outline: core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

    # macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {\.u_([pabc][0-9])\.} [plain_name $inst] -> slot]} {
                error "macro [plain_name $inst] is no store macro"
            }
            set box [$inst getBBox]
            set pin_x [[[lindex [$inst getITerms] 0] getBBox] xMin]
            set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? "west" : "east"}]
            lappend macros [list $slot [$box xMin] [$box xMax] [$box yMin] [$box yMax] $side [$inst getOrient]]
        }
    }
    set macros [lsort -integer -index 1 $macros]
    set order [lmap macro $macros { lindex $macro 0 }]
    report [expr {$order eq $macro_order}] "macros: west to east $order"

    # orientation
    # A macro turned by 180 degrees keeps its pins on the planned side, so the channel checks
    # below pass it. The orientation is held to the one that the planned pin side gives.
    set planned_sides {}
    foreach {name pattern side} $settings::macro_slots {
        dict set planned_sides [string tolower $name] $side
    }
    foreach macro $macros {
        set slot [lindex $macro 0]
        set orient [lindex $macro 6]
        set expected [dict get {west R0 east MY} [dict get $planned_sides $slot]]
        report [expr {$orient eq $expected}] "macro $slot: orientation $orient (expected $expected)"
    }

    # macro band and row bands
    set bottoms [lsort -unique -integer [lmap macro $macros { lindex $macro 3 }]]
    set tops [lsort -unique -integer [lmap macro $macros { lindex $macro 4 }]]
    report [expr {[llength $bottoms] == 1 && [llength $tops] == 1}] "macros: one band"
    set band_bottom [lindex $bottoms 0]
    set band_top [lindex $tops end]
    set below 0
    set above 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $band_bottom} {
            set below [expr {max($below, [$box yMax] - [$core yMin])}]
        }
        if {[$box yMin] >= $band_top} {
            set above [expr {max($above, [$core yMax] - [$box yMin])}]
        }
    }
    set below [expr {double($below) / $dbu}]
    set above [expr {double($above) / $dbu}]
    report [expr {$below >= $band_rows_min && $above >= $band_rows_min}] \
        [format "band: rows %.2f um south and %.2f um north (at least %.1f)" $below $above $band_rows_min]
    set offset [expr {abs(($band_bottom - [$core yMin]) - ([$core yMax] - $band_top)) / double($dbu)}]
    report [expr {$offset <= $band_offset_max}] [format "band: centred within %.3f um" $offset]

    # Rows in front of each macro's pin edge, measured at mid band height.
    set middle [expr {($band_bottom + $band_top) / 2}]
    set channels {}
    for {set index 0} {$index < [llength $macros]} {incr index} {
        lassign [lindex $macros $index] slot x_min x_max y_min y_max side orient
        if {$side eq "west"} {
            set left [expr {$index == 0 ? [$core xMin] : [lindex $macros $index-1 2]}]
            set right $x_min
        } else {
            set left $x_max
            set right [expr {$index == [llength $macros] - 1 ? [$core xMax] : [lindex $macros $index+1 1]}]
        }
        set width 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] <= $middle && [$box yMax] >= $middle} {
                set width [expr {max($width, min([$box xMax], $right) - max([$box xMin], $left))}]
            }
        }
        set width [expr {double($width) / $dbu}]
        dict set channels $slot [list $left $right]
        report [expr {$width >= $channel_rows_min}] [format "macro %s (%s): pins %s face %.2f um of rows" $slot $orient $side $width]
    }
    foreach pair $store_pairs {
        lassign $pair first second
        report [expr {[dict get $channels $first] eq [dict get $channels $second]}] "macros: $first and $second face one pin channel"
    }

    # keep-outs
    set halo [expr {round($settings::macro_halo * $dbu) - 1}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            lassign $macro slot x_min x_max y_min y_max
            if {[$box xMax] > $x_min - $halo && [$box xMin] < $x_max + $halo && [$box yMax] > $y_min - $halo && [$box yMin] < $y_max + $halo} {
                incr intruders
            }
        }
    }
    report [expr {$intruders == 0}] "keep-outs: $intruders cells within $settings::macro_halo um of a macro"

    # pins
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [plain_name $bterm]
        set expected ""
        dict for {side pattern} $port_sides {
            if {[regexp $pattern $name]} {
                set expected $side
            }
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            dict lappend sides unplaced $name
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getRoutingLevel]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        if {$side eq "west"} {
            set height [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
            if {$height < [lindex $west_band 0] || $height > [lindex $west_band 1]} {
                set side west_off_middle
            }
        }
        if {$side ne $expected || $layer > [string range $top_routing_layer 1 end]} {
            dict lappend sides misplaced "$name ($side, M$layer, expected $expected)"
        }
    }
    foreach kind {unplaced misplaced} {
        set names [expr {[dict exists $sides $kind] ? [dict get $sides $kind] : {}}]
        report [expr {![llength $names]}] "pins: [llength $names] $kind [lrange $names 0 9]"
    }

    # flops
    # Spare flops stand apart: their clocks and scan pins are tied, so they are on no chain.
    set scan_flops {}
    set plain_flops {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_[0-9]+_flop_} [plain_name $inst]]} {
            lappend spare_flops $inst
        } elseif {[regexp {^SDF} $master]} {
            lappend scan_flops $inst
        } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
            lappend plain_flops $inst
        }
    }
    report [expr {![llength $plain_flops]}] "scan: [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

    # chains
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clock [expr {$chain == $hclk_chain ? "hclk" : "clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set ending ""
        set faults {}
        set previous ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "[llength $loads] scan loads after [expr {$previous eq "" ? "scan_in" : [plain_name $previous]}]"
                break
            }
            lassign [lindex $loads 0] kind load
            if {$kind eq "port"} {
                set ending [plain_name $load]
                break
            }
            set inst [$load getInst]
            if {[dict exists $on_chain $inst]} {
                lappend faults "[plain_name $inst] seen twice"
                break
            }
            dict set on_chain $inst $chain
            if {[clock_port [$inst findITerm CLK]] ne $clock} {
                lappend faults "[plain_name $inst] not on $clock"
            }
            incr length
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$ending ne "scan_out\[$chain\]"} {
            lappend faults "ends at '$ending'"
        }
        if {$previous ne ""} {
            set source [flop_behind [[$previous findITerm D] getNet]]
            if {$source ne "" && [clock_port [$source findITerm CLK]] ne $clock} {
                lappend faults "ends on the synchronizer stage [plain_name $previous]"
            }
        }
        lappend lengths $length
        report [expr {![llength $faults]}] "chain $chain on $clock: $length flops [join $faults {, }]"
    }
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    report [expr {$missing == 0}] "scan: chain lengths $lengths, $missing scan flops on no chain"
    set chained_spares [lmap inst $spare_flops { expr {[dict exists $on_chain $inst] ? [plain_name $inst] : [continue]} }]
    report [expr {![llength $chained_spares]}] "scan: [llength $spare_flops] spare flops, [llength $chained_spares] of them on a chain [lrange $chained_spares 0 4]"
} message]} {
    puts "ERROR $message"
    exit 2
}

if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
