# Release 1.1: the tap floor of CTRL as a functional ECO on the final 1.0 layout

source flow/settings.tcl
source scripts/clock_report.tcl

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
read_db $result_dir/eco/${design}_final.odb

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use

set stage_dir $::env(ECO1_DIR)
file mkdir $stage_dir
set summary_file $stage_dir/eco.txt
set summary [open $summary_file w]
puts $summary "Tap floor ECO on the 1.0 layout"
close $summary
# The new paths cross the die from the kernel lanes to the write-data registers, and their
# gates were placed by the ECO rather than by the placer, so setup is repaired to 20 ps here
# against the flow's 5 ps.
set eco_setup_margin 20
set eco_hold_margin $eco_margins(hold)

# Worst slack of each scene and the limit checks, into the summary; returns the misses.
proc eco_state {title} {
    global summary_file eco_setup_margin eco_hold_margin
    set summary [open $summary_file a]
    puts $summary "\n$title (ps)"
    puts $summary [format "%-12s %8s %10s %8s %10s" scene setup TNS hold TNS]
    set misses {}
    foreach scene {slow fast shift_slow shift_fast} {
        set setup [worst_slack -corner $scene -max]
        set hold [worst_slack -corner $scene -min]
        puts $summary [format "%-12s %8.1f %10.1f %8.1f %10.1f" $scene $setup \
            [total_negative_slack -corner $scene -max] $hold [total_negative_slack -corner $scene -min]]
        if {$setup < $eco_setup_margin} {
            lappend misses "setup $scene [format %.1f $setup]"
        }
        if {$hold < $eco_hold_margin} {
            lappend misses "hold $scene [format %.1f $hold]"
        }
    }
    set checks [list slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    puts $summary "limit violations: $checks"
    foreach {check count} $checks {
        if {$count} {
            lappend misses "$check $count"
        }
    }
    if {[llength $misses]} {
        puts $summary "below the margins of $eco_setup_margin and $eco_hold_margin: [join $misses {, }]"
    } else {
        puts $summary "below the margins of $eco_setup_margin and $eco_hold_margin: none"
    }
    close $summary
    return $misses
}

# The cells' masters and places, to tell what the ECO changed.
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Locks every cell that the step before left as it was, so that legalization moves only the
# new and resized ones; returns the locked cells.
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

set before [cell_snapshot]

remove_fillers
set before_fill [cell_snapshot]
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set touched {}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the 1.0 layout"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[inst_of $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

# Moves a pin to a net and notes both nets, whose wires are routed again.
proc move_pin {name pin net} {
    global touched
    set iterm [[inst_of $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

proc new_net {name} {
    global touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched $net
    return $net
}

# new registers
# Each new flop takes the clock leaf and scan enable of a neighbour of its own clock and
# enters the scan chain just ahead of it. A lane's floor mask stands beside its kernel's
# output register, and a keep register beside the first write-data register of its quarter word.
set new_flops {
    {u_regs.ctrl_floor[0]$_DFFE_PP_}    {u_bridge.hold_rdata[8]$_DFFE_PP_}
    {u_regs.ctrl_floor[1]$_DFFE_PP_}    {u_bridge.hold_rdata[9]$_DFFE_PP_}
    {u_regs.ctrl_floor[2]$_DFFE_PP_}    {u_bridge.hold_rdata[10]$_DFFE_PP_}
    {u_regs.ctrl_floor[3]$_DFFE_PP_}    {u_bridge.hold_rdata[11]$_DFFE_PP_}
    {u_frontend.frame_floor[0]$_DFFE_PP_}  {u_frontend.frame_eps[0]$_DFFE_PP_}
    {u_frontend.frame_floor[1]$_DFFE_PP_}  {u_frontend.frame_eps[1]$_DFFE_PP_}
    {u_frontend.frame_floor[2]$_DFFE_PP_}  {u_frontend.frame_eps[2]$_DFFE_PP_}
    {u_frontend.frame_floor[3]$_DFFE_PP_}  {u_frontend.frame_eps[3]$_DFFE_PP_}
}
foreach lane {0 1} {
    set prefix "u_xform.lanes\[$lane\].present"
    for {set bit 0} {$bit < 17} {incr bit} {
        lappend new_flops "$prefix.u_floor.upper\[$bit\]\$_DFFE_PP_" "$prefix.u_kernel.out_data\[$bit\]\$_DFF_P_"
    }
    lappend new_flops "$prefix.u_floor.on\$_DFFE_PP_" "$prefix.u_kernel.out_data\[17\]\$_DFF_P_"
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    for {set macro 0} {$macro < 6} {incr macro} {
        lappend new_flops "u_xform.write_keep\[[expr {6 * $quarter + $macro}]\]\$_DFF_P_" \
            "u_xform.wk_wdata\[[expr {36 * $macro + 9 * $quarter}]\]\$_DFF_P_"
    }
    for {set macro 0} {$macro < 3} {incr macro} {
        lappend new_flops "u_xform.pn_keep\[[expr {3 * $quarter + $macro}]\]\$_DFF_P_" \
            "u_xform.pn_wdata\[[expr {36 * $macro + 9 * $quarter}]\]\$_DFF_P_"
    }
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_d {}
set index 0
foreach {name neighbour} $new_flops {
    # The layout's register names carry their brackets escaped, as the netlist reader stores
    # them, and the new ones must too, or the extraction and the DEF take them for bus bits.
    set flop [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
    move_pin $name CLK [pin_net $neighbour CLK]
    move_pin $name SE [pin_net $neighbour SE]
    move_pin $name SI [pin_net $neighbour SI]
    move_pin $name QN [new_net "eco1_flop_q_$index"]
    move_pin $neighbour SI [pin_net $name QN]
    set net [new_net "eco1_flop_d_$index"]
    move_pin $name D $net
    dict set new_d $name $net
    $flop setLocation {*}[[inst_of $neighbour] getLocation]
    $flop setPlacementStatus PLACED
    incr index
}

# read data
# hold_rdata[11:8] get a new D net; the old one feeds the new gates.
set old_d {}
foreach bit {8 9 10 11} {
    set name "u_bridge.hold_rdata\[$bit\]\$_DFFE_PP_"
    dict set old_d $name [pin_net $name D]
    set net [new_net "eco1_rdata_d_$bit"]
    move_pin $name D $net
    dict set new_d $name $net
}

# write data
# The write-data registers drive a new net; their old QN nets, which go to the stores, are
# driven by the gates instead. The scan path (scan inputs, chain ends and the hold buffers in
# front of them) stays on the registers' own outputs, so that the chains do not pass the gates.
# A load belongs to the scan path if it is a scan input, a chain's end gate, or a buffer or
# inverter whose loads all do.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        return 0
    }
    foreach load [$out getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Moves the scan path behind net to raw. Where a buffer feeds both the scan path and other
# loads, its scan loads move to raw past it, and hold repair in shift mode makes up the delay.
proc split_scan {net raw} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_only $iterm]} {
            move_pin [$inst getName] [[$iterm getMTerm] getName] $raw
        } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
            split_scan [[$inst findITerm Y] getNet] $raw
        }
    }
}

set raw_q {}
set index 0
foreach {bus width} {wk_wdata 216 pn_wdata 108} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set name "u_xform.$bus\[$bit\]\$_DFF_P_"
        set old [pin_net $name QN]
        set raw [new_net "eco1_write_q_$index"]
        move_pin $name QN $raw
        split_scan $old $raw
        dict set raw_q $name $raw
        dict set old_d $name $old
        incr index
    }
}

# The gates' ports, each bit a register's QN or D net, the old D net of a register or its new
# one, or the new output net of a write-data register, as {kind name offset}. For the write-data
# registers the old net is the one that goes to the stores.
set port_map {
    core_rst_n_n    {qn {core_rst_n$_DFF_P_}}
    request_sync_n  {qn {u_bridge.u_request_sync.second_stage$_DFF_P_}}
    acknowledge_n   {qn {u_bridge.acknowledge$_DFFE_PP_}}
    core_up_n       {qn {u_bridge.core_up$_DFFE_PP_}}
    hold_write_n    {qn {u_bridge.hold_write$_DFFE_PP_}}
    hold_addr_n     {qn {u_bridge.hold_addr[%d]$_DFFE_PP_} 0}
    hold_wdata_n    {qn {u_bridge.hold_wdata[%d]$_DFFE_PP_} 8}
    ctrl_floor_n    {qn {u_regs.ctrl_floor[%d]$_DFFE_PP_} 0}
    rdata_d         {old {u_bridge.hold_rdata[%d]$_DFFE_PP_} 8}
    ctrl_floor_d    {new {u_regs.ctrl_floor[%d]$_DFFE_PP_} 0}
    rdata_next      {new {u_bridge.hold_rdata[%d]$_DFFE_PP_} 8}
    frame_start_d   {d {u_frontend.frame_start$_SDFF_PP0_}}
    frame_floor_n   {qn {u_frontend.frame_floor[%d]$_DFFE_PP_} 0}
    frame_floor_d   {new {u_frontend.frame_floor[%d]$_DFFE_PP_} 0}
    launch_n        {qn {u_xform.launch_settings[2]$_DFF_P_}}
    lane0_upper_n   {qn {u_xform.lanes[0].present.u_floor.upper[%d]$_DFFE_PP_} 0}
    lane0_on_n      {qn {u_xform.lanes[0].present.u_floor.on$_DFFE_PP_}}
    lane1_upper_n   {qn {u_xform.lanes[1].present.u_floor.upper[%d]$_DFFE_PP_} 0}
    lane1_on_n      {qn {u_xform.lanes[1].present.u_floor.on$_DFFE_PP_}}
    window_active_n {qn {u_xform.window_active$_DFFE_PP_}}
    lane0_data_n    {qn {u_xform.lanes[0].present.u_kernel.out_data[%d]$_DFF_P_} 0}
    lane1_data_n    {qn {u_xform.lanes[1].present.u_kernel.out_data[%d]$_DFF_P_} 0}
    write_select0_n {qn {u_xform.write_data_select[0][%d]$_DFF_P_} 0}
    write_select1_n {qn {u_xform.write_data_select[1][%d]$_DFF_P_} 0}
    pn_select0_n    {qn {u_xform.pn_data_select[0][%d]$_DFF_P_} 0}
    pn_select1_n    {qn {u_xform.pn_data_select[1][%d]$_DFF_P_} 0}
    write_keep_n    {qn {u_xform.write_keep[%d]$_DFF_P_} 0}
    pn_keep_n       {qn {u_xform.pn_keep[%d]$_DFF_P_} 0}
    wk_wdata_n      {raw {u_xform.wk_wdata[%d]$_DFF_P_} 0}
    pn_wdata_n      {raw {u_xform.pn_wdata[%d]$_DFF_P_} 0}
    lane0_upper_d   {new {u_xform.lanes[0].present.u_floor.upper[%d]$_DFFE_PP_} 0}
    lane0_on_d      {new {u_xform.lanes[0].present.u_floor.on$_DFFE_PP_}}
    lane1_upper_d   {new {u_xform.lanes[1].present.u_floor.upper[%d]$_DFFE_PP_} 0}
    lane1_on_d      {new {u_xform.lanes[1].present.u_floor.on$_DFFE_PP_}}
    write_keep_d    {new {u_xform.write_keep[%d]$_DFF_P_} 0}
    pn_keep_d       {new {u_xform.pn_keep[%d]$_DFF_P_} 0}
    wk_data_n       {old {u_xform.wk_wdata[%d]$_DFF_P_} 0}
    pn_data_n       {old {u_xform.pn_wdata[%d]$_DFF_P_} 0}
}

proc port_net {port bit} {
    global port_map old_d new_d raw_q
    if {![dict exists $port_map $port]} {
        error "the gates' port $port has no net in the layout"
    }
    lassign [dict get $port_map $port] kind template offset
    set name $template
    if {$bit ne ""} {
        set name [format $template [expr {$bit + $offset}]]
    }
    switch $kind {
        qn {
            return [pin_net $name QN]
        }
        d {
            return [pin_net $name D]
        }
        old {
            return [dict get $old_d $name]
        }
        new {
            return [dict get $new_d $name]
        }
        raw {
            return [dict get $raw_q $name]
        }
    }
}

# gates
# The gates come from synthesis of eco/tap_floor_gates.v, one cell a statement of the form
# 'CELL NAME ( .PIN(NET), ... );'. Their own nets are made anew with a prefix.
set gates_file [open $::env(ECO1_GATES)]
set gates_text [read $gates_file]
close $gates_file
set gate_nets {}
set gates {}
foreach {statement master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_\w+)\s+(\S+)\s*\(([^;]*)\);} $gates_text] {
    set gate_master [$db findMaster $master]
    if {$gate_master eq "NULL"} {
        error "cell $master of the gates is not in the libraries"
    }
    set inst [odb::dbInst_create $block $gate_master "eco1[string trim $name _]"]
    lappend gates $inst
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        set net [string trim $net]
        set bit ""
        if {![regexp {^(\w+)\[(\d+)\]$} $net -> port bit] && ![regexp {^(\w+)$} $net -> port]} {
            error "gates: connection $net of $name is not understood"
        }
        if {[string match _* $port]} {
            if {![dict exists $gate_nets $port]} {
                dict set gate_nets $port [new_net "eco1_net[string trim $port _]"]
            }
            set target [dict get $gate_nets $port]
        } else {
            set target [port_net $port $bit]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "gates: $master has no pin $pin"
        }
        $iterm connect $target
        lappend touched $target
    }
}
if {[llength $gates] == 0} {
    error "no cell read from $::env(ECO1_GATES)"
}

# port buffer of cir_last
# The input's first buffer stood 80 um inside the edge; a new one beside the pin takes
# every load of the port, so that the top sees one buffer's pin as the load.
set port_net [[$block findBTerm cir_last] getNet]
set buffered [new_net cir_last_buffered]
set loads [$port_net getITerms]
$port_net setDoNotTouch 0
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] cir_last_port_buffer]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
lappend touched $port_net
$port_net setDoNotTouch 1
set pin_box [lindex [[lindex [[$block findBTerm cir_last] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED

# places of the gates and new flops
# Each starts at the mean place of the cells that it connects on nets of up to 32 pins, over a
# few rounds for cells that connect only new ones, and legalization then takes it to free sites.
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set movable $gates
foreach {name neighbour} $new_flops {
    lappend movable [inst_of $name]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $movable {
        set centre [connected_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $gates {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "gate [$inst getName] connects no placed cell"
    }
}

set locked [lock_unchanged $before_fill]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# The wires of every net whose pins changed are routed again.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt]} {
    error "the ECO's global routing left overflow, listed in $stage_dir/congestion.rpt"
}
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "the ECO's detailed routing left $violations violations, listed in $stage_dir/route_drc.rpt"
}

set summary [open $summary_file a]
puts $summary "\nedit: [expr {[llength $new_flops] / 2}] flops, [llength $gates] gates and a port buffer added, [llength [lsort -unique $touched]] nets routed again"
close $summary

# constraints
# They are read once the new flops stand, since the crossing bounds of the ports' SDC
# take the registers of each clock as they are when it is read.
set ::clock_tree_built 1
read_sdc -mode func constraints/fde_func.sdc
read_sdc -mode shift constraints/fde_shift.sdc
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
set_propagated_clock [all_clocks]
set_scene slow

# repair
# The edit is timed on extracted wires; a repair round follows if anything is below the
# margins. The cells of the 1.0 layout are locked and kept as they are meanwhile, so that the
# repair may move and size only the new ones; it takes out no buffer of 1.0.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/edit.spef
read_spef $stage_dir/edit.spef
set misses [eco_state "after the edit, extracted"]
if {[llength $misses]} {
    set before_repair [cell_snapshot]
    global_route -start_incremental
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && ![$inst isDoNotTouch]} {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
            lappend start_cells $inst
        }
    }
    repair_design
    set_scene slow
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_placing_again \
        -skip_remap -skip_last_gasp
    repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again
    set_scene fast
    repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again
    set_scene shift_fast
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -skip_placing_again
    set_scene slow
    foreach inst $start_cells {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
    }

    # Paths of 1.0 that the new loads slowed are repaired in place, by threshold voltage and
    # buffers only, since a larger size would make a cell of 1.0 give way.
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {vt_swap buffer} \
        -skip_placing_again -skip_last_gasp
    set locked [lock_unchanged $before_repair]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
    if {[file exists $stage_dir/congestion_repair.rpt] && [file size $stage_dir/congestion_repair.rpt]} {
        error "the repair's global routing left overflow, listed in $stage_dir/congestion_repair.rpt"
    }
    detailed_route -output_drc $stage_dir/repair_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "the repair's detailed routing left $violations violations, listed in $stage_dir/repair_drc.rpt"
    }
}

set antennas [check_antennas -report_file $stage_dir/antenna.txt]
if {$antennas} {
    error "$antennas antenna violations after the ECO, listed in $stage_dir/antenna.txt"
}
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $stage_dir/fill_drc.rpt
if {[file size $stage_dir/fill_drc.rpt]} {
    error "the filled layout breaks design rules, listed in $stage_dir/fill_drc.rpt"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# changes, cell by cell, fill left out
set after [cell_snapshot]
set added {}
set resized {}
set moved {}
dict for {name cell} $after {
    lassign $cell master location
    if {[string match *FILLER* $master] || [string match *DECAP* $master]} {
        continue
    }
    if {![dict exists $before $name]} {
        lappend added "$name $master"
    } else {
        if {[lindex [dict get $before $name] 0] ne $master} {
            lappend resized "$name [lindex [dict get $before $name] 0] -> $master"
        }
        if {[lindex [dict get $before $name] 1] ne $location} {
            lappend moved "$name $master"
        }
    }
}
set removed {}
dict for {name cell} $before {
    set master [lindex $cell 0]
    if {![dict exists $after $name] && ![string match *FILLER* $master] && ![string match *DECAP* $master]} {
        lappend removed "$name $master"
    }
}
set summary [open $summary_file a]
puts $summary "\nchanges: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved"
set kinds {}
foreach line $added {
    dict incr kinds "added [lindex $line 1]"
}
foreach line $resized {
    dict incr kinds "resized [lindex $line 1] -> [lindex $line 3]"
}
foreach line $removed {
    dict incr kinds "removed [lindex $line 1]"
}
foreach line $moved {
    dict incr kinds "moved [lindex $line 1]"
}
dict for {kind count} $kinds {
    puts $summary [format "  %6d %s" $count $kind]
}
close $summary
set cells [open $stage_dir/eco_cells.txt w]
puts $cells [join [concat [lmap line $added {string cat "added " $line}] \
    [lmap line $resized {string cat "resized " $line}] [lmap line $removed {string cat "removed " $line}] \
    [lmap line $moved {string cat "moved " $line}]] \n]
close $cells

# results
write_db $stage_dir/${design}_final.odb
write_def $stage_dir/${design}_final.def
write_verilog $stage_dir/${design}_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${design}_final.spef
read_spef $stage_dir/${design}_final.spef
set misses [eco_state "after the ECO, extracted"]
clock_report $stage_dir/clock_tree.txt "after the ECO, extracted" {slow fast}
report_design_area > $stage_dir/area.txt
report_cell_usage >> $stage_dir/area.txt
set timing $stage_dir/timing.txt
report_checks -path_delay max -corner slow -format end -group_path_count 20 > $timing
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $timing
report_checks -path_delay max -corner slow >> $timing
report_checks -path_delay min -corner fast >> $timing
report_checks -path_delay min -corner shift_fast >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -corner slow -through [get_pins eco1*/*] > $stage_dir/eco_paths.txt
report_checks -path_delay min -corner fast -through [get_pins eco1*/*] >> $stage_dir/eco_paths.txt
