# Metal-only ECO: a netlist change laid onto the spare cells of a routed design, with only
# the touched nets routed again

source flow/settings.tcl

set base_dir $::env(METAL_ECO_BASE)
set change_file $::env(METAL_ECO_CHANGE)
set stage_dir $::env(METAL_ECO_DIR)
file mkdir $stage_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $base_dir/${design}_final.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/fde_func.sdc
read_sdc -mode shift constraints/fde_shift.sdc
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
set_propagated_clock [all_clocks]
set_scene slow

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set summary_file $stage_dir/metal_eco.txt
set summary [open $summary_file w]
puts $summary "Metal-only ECO of $change_file on $base_dir/${design}_final.odb"
close $summary

# Worst slack of each scene and the limit checks, into the summary.
proc timing_table {title} {
    set summary [open $::summary_file a]
    puts $summary "\n$title (ps)"
    puts $summary [format "%-12s %8s %10s %8s %10s" scene setup TNS hold TNS]
    foreach scene {slow fast shift_slow shift_fast} {
        puts $summary [format "%-12s %8.1f %10.1f %8.1f %10.1f" $scene [worst_slack -corner $scene -max] \
            [total_negative_slack -corner $scene -max] [worst_slack -corner $scene -min] \
            [total_negative_slack -corner $scene -min]]
    }
    puts $summary "limit violations: slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count]\
        fanout [sta::max_fanout_violation_count]"
    close $summary
}

# Worst setup and hold slack over the scenes at a pin; a dash where no timed path runs.
proc pin_slack {name} {
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property [get_pins $name] $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend slacks [format %.1f $slack]
        } else {
            lappend slacks -
        }
    }
    return $slacks
}

# The cells' masters, places and placement states, to show that none changed.
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# The wires of every net, to find the neighbours that the router redraws as well.
proc wire_snapshot {} {
    set wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

read_spef $base_dir/${design}_final.spef
timing_table "base, extracted"
set before [cell_snapshot]
set wires_before [wire_snapshot]

# change file
# Pins are INSTANCE/PIN as the netlist names them. A net is {at PIN} (the net on that pin
# before the change), {from PIN} (the net that a driver pin drives, made if it has none),
# {tree PIN} (the net of that driver's tree of buffers and inverter pairs nearest the gate) or
# {net NAME}. A load is a pin or {loads PIN}, every load of the net that PIN drives.
#   reach UM                 farthest that a gate's spare may lie from the middle of its loads
#   gate KIND INPUTS LOADS   a free spare of KIND takes INPUTS (pin and net pairs) and drives LOADS
#   move LOADS NET           LOADS leave their nets for NET
# The commands only collect the change; nothing is edited until every name is found.
set reach 0
set gates {}
set moves {}
proc reach {um} {
    set ::reach $um
}
proc gate {kind inputs loads} {
    lappend ::gates [list $kind $inputs $loads]
}
proc move {loads net} {
    lappend ::moves [list $loads $net]
}
source $change_file

proc find_pin {name} {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    return $iterm
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_pins {specs} {
    set pins {}
    foreach spec $specs {
        if {[llength $spec] == 2 && [lindex $spec 0] eq "loads"} {
            set net [[find_pin [lindex $spec 1]] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                error "the loads of [lindex $spec 1] can't be moved: it drives no net, or a port"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins $iterm
                }
            }
        } else {
            lappend pins [find_pin $spec]
        }
    }
    if {![llength $pins]} {
        error "no load in $specs"
    }
    return $pins
}

# The net of a driver's buffer tree with a pin nearest (x, y). Buffers and inverters are
# followed, since repair builds such trees from inverter pairs too, and only nets of the
# driver's own polarity are taken.
proc tree_net {driver x y} {
    set queue [list [$driver getNet] 0]
    set best {}
    set best_distance {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {!$inverted && ($best_distance eq "" || $distance < $best_distance)} {
                set best $net
                set best_distance $distance
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
                }
            }
        }
    }
    return $best
}

# A net from its spec; a driver pin without a net gets a new one, which the edits connect.
set drivers {}
proc find_net {spec x y} {
    lassign $spec kind name
    switch $kind {
        net {
            set net [$::block findNet $name]
        }
        at {
            set net [[find_pin $name] getNet]
        }
        from {
            set pin [find_pin $name]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [string map {/ _} $name]]
                lappend ::drivers [list $pin $net]
            }
        }
        tree {
            set net [tree_net [find_pin $name] $x $y]
        }
        default {
            error "unknown net spec $spec"
        }
    }
    if {$net eq "NULL" || $net eq ""} {
        error "no net for $spec"
    }
    return $net
}

# The nearest spare of a kind that is still unused: its output has no net.
set taken {}
proc free_spare {kind x y} {
    set best {}
    set best_distance {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || $name in $::taken} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind"
    }
    return [list $best [expr {double($best_distance) / $::micron}]]
}

# gates onto spares
# Each gate sits at the spare of its kind nearest the middle of its loads.
set plan {}
foreach entry $gates {
    lassign $entry kind inputs specs
    set loads [load_pins $specs]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [free_spare $kind $x $y] spare distance
    if {$distance > $reach} {
        error [format "the nearest free %s spare, %s, lies %.1f um from its loads, beyond the reach of %s um" \
            $kind [$spare getName] $distance $reach]
    }
    lappend taken [$spare getName]
    lassign [center $spare] spare_x spare_y
    set pins {}
    foreach {pin spec} $inputs {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "[[$spare getMaster] getName] has no input $pin"
        }
        lappend pins $iterm [find_net $spec $spare_x $spare_y]
    }
    set output {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    lappend plan [list gate $kind $spare $distance $pins $output $loads]
}
foreach entry $moves {
    lassign $entry specs spec
    set loads [load_pins $specs]
    lassign [center [[lindex $loads 0] getInst]] x y
    lappend plan [list move [find_net $spec $x $y] $loads]
}

# slack at the moved pins, before
set endpoints {}
foreach entry $plan {
    foreach iterm [lindex $entry end] {
        lappend endpoints [pin_name $iterm]
    }
}
set slacks_before [lmap name $endpoints { pin_slack $name }]

# edits
# dont_touch comes off each cell and net while it is rewired and goes back afterwards. A net
# that is left without loads goes, and its driver stays unconnected like an unused spare.
set held {}
set touched {}
proc release {kind object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held [list $kind [$object getName]]
    }
}
proc rewire {iterm net} {
    release inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release net $old
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    release net $net
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

global_route -start_incremental

set summary [open $summary_file a]
puts $summary "\nchange (reach $reach um)"
foreach entry $plan {
    if {[lindex $entry 0] eq "gate"} {
        lassign $entry - kind spare distance pins output loads
        set spare_name [$spare getName]
        set connections {}
        foreach {iterm net} $pins {
            rewire $iterm $net
            lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
        }
        set net [odb::dbNet_create $block "${spare_name}_[[$output getMTerm] getName]"]
        rewire $output $net
        foreach iterm $loads {
            rewire $iterm $net
        }
        puts $summary [format "  gate %-6s %-18s %-22s %5.1f um  %s -> %s" $kind $spare_name \
            [[$spare getMaster] getName] $distance [join $connections " "] [join [lmap iterm $loads { pin_name $iterm }] " "]]
    } else {
        lassign $entry - net loads
        foreach link $drivers {
            lassign $link pin driven
            if {$driven eq $net && [$pin getNet] eq "NULL"} {
                rewire $pin $net
                puts $summary "  drive  [$net getName] from [pin_name $pin]"
            }
        }
        foreach iterm $loads {
            set old [$iterm getNet]
            rewire $iterm $net
            puts $summary "  move   [pin_name $iterm] from [$old getName] to [$net getName]"
        }
    }
}

set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    release net $net
    foreach iterm [$net getITerms] {
        release inst [$iterm getInst]
        $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed $name
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach object $held {
    lassign $object kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}
puts $summary "nets removed, without loads: [expr {[llength $removed] ? [join $removed] : {none}}]"
puts $summary "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $summary "  $name"
}
close $summary

# routing of the touched nets
# METAL_ECO_ROUTE_ARGS holds the router's options for a change without new cells.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt]} {
    error "the ECO's global routing left overflow, listed in $stage_dir/congestion.rpt"
}
set route_args [expr {[info exists ::env(METAL_ECO_ROUTE_ARGS)] ? $::env(METAL_ECO_ROUTE_ARGS) : {}}]
detailed_route {*}$route_args -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "the ECO's detailed routing left $violations violations, listed in $stage_dir/route_drc.rpt"
}
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
if {$antennas} {
    error "$antennas antenna violations after the ECO, listed in $stage_dir/antenna.txt"
}
drt::check_drc -output_file $stage_dir/drc.rpt
if {[file size $stage_dir/drc.rpt]} {
    error "the ECO layout breaks design rules, listed in $stage_dir/drc.rpt"
}

# nets redrawn
# Boxes 2 um around the old and new wires of every redrawn net are written for the rule check
# of the touched area, since the router may also redo its patches on their neighbours.
set wires_after [wire_snapshot]
set neighbours {}
dict for {name wire} $wires_before {
    if {![dict exists $touched $name] && $name ni $removed && \
        (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $wire)} {
        lappend neighbours $name
    }
}
set summary [open $summary_file a]
puts $summary "nets redrawn by the router beside them: [expr {[llength $neighbours] ? [join $neighbours] : {none}}]"
close $summary
set margin [expr {2 * $micron}]
set boxes {}
foreach name [concat [dict keys $touched] $removed $neighbours] {
    foreach wires [list $wires_before $wires_after] {
        if {[dict exists $wires $name]} {
            lassign [lrange [dict get $wires $name] 2 end] x0 y0 x1 y1
            lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
}

# Boxes that overlap are joined, so that no part of the layout is checked twice.
set joined 1
while {$joined} {
    set joined 0
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set kept {}
        foreach other $result {
            lassign $other a0 b0 a1 b1
            if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
                set x0 [expr {min($x0, $a0)}]
                set y0 [expr {min($y0, $b0)}]
                set x1 [expr {max($x1, $a1)}]
                set y1 [expr {max($y1, $b1)}]
                set joined 1
            } else {
                lappend kept $other
            }
        }
        set result [linsert $kept end [list $x0 $y0 $x1 $y1]]
    }
    set boxes $result
}
set file [open $stage_dir/boxes.txt w]
foreach box $boxes {
    puts $file [join [lmap value $box { format %.3f [expr {double($value) / $micron}] }]]
}
close $file

# cells unchanged
set after [cell_snapshot]
set changed {}
dict for {name cell} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
        lappend changed $name
    }
}
dict for {name cell} $after {
    if {![dict exists $before $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "the ECO changed [llength $changed] cells, among them [lrange $changed 0 4]"
}

# results
# The views are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/${design}_final.odb
write_def $stage_dir/${design}_final.def
write_verilog $stage_dir/${design}_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${design}_final.spef
read_spef $stage_dir/${design}_final.spef
timing_table "after the ECO, extracted"

set summary [open $summary_file a]
puts $summary "\nworst slack at the moved pins over the scenes (ps)"
puts $summary [format "%-50s %8s %8s %8s %8s" pin "setup" "after" "hold" "after"]
foreach name $endpoints before $slacks_before {
    lassign $before setup hold
    lassign [pin_slack $name] setup_after hold_after
    puts $summary [format "%-50s %8s %8s %8s %8s" $name $setup $setup_after $hold $hold_after]
}
close $summary

set timing $stage_dir/timing.txt
report_checks -path_delay max -corner slow -format end -group_path_count 20 > $timing
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $timing
foreach name $endpoints {
    report_checks -through [get_pins $name] -path_delay max -corner slow >> $timing
    report_checks -through [get_pins $name] -path_delay min -corner fast >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
