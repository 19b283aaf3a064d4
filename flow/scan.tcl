# Scan: flops swapped to scan flops after the floorplan, chains stitched by location
# after the first global placement

# Swaps every DFFHQN and DFFLQN for the SDFH or SDFL of the same size and Vt. The scan flop
# takes the register's name, so that equivalence and sign-off still pair it with the RTL.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge size library]} {
            continue
        }
        set master [$db findMaster SDF${edge}x${size}_$library]
        if {$master eq "NULL"} {
            error "no scan twin for [$inst getName]"
        }
        set name [$inst getName]
        $inst rename "${name}_unscanned"
        set scan [odb::dbInst_create $block $master $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# The net on the logic's side of a port's own buffer.
proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match port_* [$inst getName]]} {
            set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "port $name has no buffer of its own"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL"} {
                set next [$pin getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# The flop behind a net, through buffers and inverters alone.
proc scan_flop_behind {net} {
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

# The input port behind a net, through buffers and inverters alone, or "".
proc scan_port_behind {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The flops whose D pins a net reaches through buffers and inverters alone.
proc scan_flops_ahead {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# West-to-east strips, one a chain; each chain climbs the west half of its strip and comes
# back down the east half, so that it starts and ends near the south edge.
proc scan_order {flops chains} {
    set placed [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend orders [lmap item [concat $up $down] { lindex $item 0 }]
    }
    return $orders
}

proc scan_stitch {chains hclk_chain gate_cell} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]

    # flops by clock
    # Spare flops join no chain: their clocks and scan inputs are tied low.
    set flops {clk {} hclk {}}
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set port [scan_clock_port [$inst findITerm CLK]]
        if {$port ni {clk hclk}} {
            error "scan flop [$inst getName] is clocked from '$port'"
        }
        dict lappend flops $port $inst
        dict set domain $inst $port
    }

    # Synchronizer stages stay together, first stage then second, so that a first stage
    # feeds its second stage and nothing else, and no chain ends on one.
    set scan_pairs [dict create]
    set first_stages {}
    dict for {inst port} $domain {
        set d_net [[$inst findITerm D] getNet]
        set source [scan_flop_behind $d_net]
        if {$source ne ""} {
            if {[dict exists $domain $source]} {
                set source_port [dict get $domain $source]
            } else {
                set source_port [scan_clock_port [$source findITerm CLK]]
            }
            if {$source_port eq $port} {
                continue
            }
        } elseif {[scan_port_behind $d_net] ni $::scan_async_inputs} {
            continue
        }
        lappend first_stages $inst
        set ahead [scan_flops_ahead [[$inst findITerm QN] getNet]]
        if {[llength $ahead] == 1 && [dict get $domain [lindex $ahead 0]] eq $port} {
            dict set scan_pairs [lindex $ahead 0] $inst
        }
    }
    set paired [dict values $scan_pairs]

    # chains
    set core_chains [expr {$chains - 1}]
    set groups [list clk $core_chains hclk 1]
    set orders {}
    foreach {port count} $groups {
        set members {}
        foreach inst [dict get $flops $port] {
            if {$inst ni $paired} {
                lappend members $inst
            }
        }
        lappend orders {*}[scan_order $members $count]
    }
    set hclk_order [lindex $orders end]
    set orders [linsert [lrange $orders 0 end-1] $hclk_chain $hclk_order]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        foreach inst [lindex $orders $chain] {
            if {[dict exists $scan_pairs $inst]} {
                lappend order [dict get $scan_pairs $inst]
            }
            lappend order $inst
        }
        if {[lindex $order end] in $first_stages} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }

        # Each chain starts and ends at an AND with scan_en, so that in functional mode the
        # scan ports are held apart from the flops: the SI pins keep their setup checks
        # whatever SE holds, and the outputs stay low, as in the RTL.
        set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
        set gate [odb::dbInst_create $block [$db findMaster $gate_cell] "scan_in_gate_$chain"]
        [$gate findITerm A] connect [scan_port_net "scan_in\[$chain\]"]
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $previous
        foreach inst $order {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The netlist ties the scan output low through a buffer, which the gate replaces.
        set out [scan_port_net "scan_out\[$chain\]"]
        set driver [$out getFirstOutput]
        if {$driver ne "NULL"} {
            if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [[$driver getInst] getName]"
            }
            odb::dbInst_destroy [$driver getInst]
        }
        set gate [odb::dbInst_create $block [$db findMaster $gate_cell] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $out
        lappend lengths [llength $order]
    }

    # tie cells left without loads, spares aside
    foreach inst [$block getInsts] {
        if {![regexp {^TIE} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
    puts "scan: chain lengths $lengths, [dict size $scan_pairs] synchronizer pairs kept together"
}
