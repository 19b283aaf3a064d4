# Placement: port buffers, scan swap, first placement and chains, timing-driven placement,
# repair

source flow/settings.tcl
source flow/sites.tcl
source flow/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $result_dir/spares/${design}_spares.odb

source $platform_dir/setRC.tcl
# The platform's clock wire estimate is a lower-layer figure; the tree will run on M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use

# port buffers
# Every input but the two clocks drives one buffer and every output is driven by one, each
# fixed in the free site nearest its pin, so that the pin capacitance and the port paths do
# not depend on where repair puts the logic. The clocks drive their trees' root buffers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
sites_load
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
        continue
    }
    set outer [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]

    # An input that nothing reads (htrans[0]) gets no buffer. The scan inputs gain their loads
    # only when the chains are stitched.
    if {[$bterm getIoType] eq "INPUT" && ![llength [$outer getITerms]] && ![string match scan_in* [$bterm getName]]} {
        puts "ports: [$bterm getName] drives nothing and gets no buffer"
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_input_buffer] "port_in_$name"]
        set inner [odb::dbNet_create $block "port_in_${name}_out"]
        set outer_pin A
        set inner_pin Y
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_output_buffer] "port_out_$name"]
        set inner [odb::dbNet_create $block "port_out_${name}_in"]
        set outer_pin Y
        set inner_pin A
    }
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm $outer_pin] connect $outer
    [$buffer findITerm $inner_pin] connect $inner

    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    sites_place $buffer $x $y [expr {round($port_reach * $micron)}]
    $buffer setDoNotTouch 1
    lappend port_buffers $buffer
}
puts "ports: [llength $port_buffers] port buffers placed"

# scan flops
scan_swap

# first placement and chains
global_placement -density $place_density
scan_stitch $scan_chains $scan_chain_hclk $scan_out_gate

# timing-driven placement
# The constraints are read only now, because the crossing exceptions name register
# instances, and the scan swap replaces every flop.
read_sdc constraints/fde_func.sdc
global_placement -timing_driven -density $place_density

# clock gates
# A macro's gate goes beside the macro's clock pin, so that the gated net is a few microns
# long. A pin near the macro's end gets its gate in the row band past that end, since a gate
# in the pin channel beside the pins overflowed the channel there by two tracks. A gate behind
# another gate goes to the mean place of its sinks, where the tree below it will start. The
# unit gates on the root tree stay where the placer put them, since moving them to their
# sinks' mean left one track of overflow in the north band. Legalization follows with the
# repair below.
set block [ord::get_db_block]
set gate_report {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set sinks [[$gated getNet] getITerms]
    set root_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set nested [expr {$root_driver ne "NULL" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]}]
    set macro_pin ""
    set count 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        if {[$sink isOutputSignal]} {
            continue
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
            set macro_pin $sink
        }
        set box [[$sink getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    if {$macro_pin ne ""} {
        set macro [[$macro_pin getInst] getBBox]
        set pin [$macro_pin getBBox]
        set micron [$block getDbUnitsPerMicron]
        set height [[$inst getMaster] getHeight]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        if {[$macro yMax] - $y < 10 * $micron} {
            set y [expr {[$macro yMax] + $micron}]
        } elseif {$y - [$macro yMin] < 10 * $micron} {
            set y [expr {[$macro yMin] - $micron - $height}]
        } elseif {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
            set x [expr {[$macro xMin] - $width - 2 * $micron}]
        } else {
            set x [expr {[$macro xMax] + 2 * $micron}]
        }
        set target "beside [[$macro_pin getInst] getName]"
    } elseif {!$nested} {
        continue
    } else {
        set x [expr {$sum_x / $count - $width / 2}]
        set y [expr {$sum_y / $count}]
        set target "at the mean of $count sinks"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gate_report [format "%-40s %s (%.1f, %.1f um)" [$inst getName] $target \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "clock gates placed:\n[join $gate_report \n]"

# repair
# Repair leaves the nets of a port under case analysis alone, so scan_en is freed while the
# electrical repair builds its buffer tree, and held low again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Later timing repair may fold a port's buffer into the logic behind it, which leaves the
# port driving logic directly, so the nets between the signal ports and their buffers stay as
# built. The supply nets stay free, since fill is tied to them later.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
        [$bterm getNet] setDoNotTouch 1
    }
}
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# checks
# The stage fails on an illegal placement or macro, an unconnected supply or an endpoint
# that the constraints leave untimed.
check_placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] lies outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$macro getName] is not fixed"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
# The spare flops' clocks are tied low, so they alone are left out.
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock }
set untimed [lsearch -all -inline -regexp -not [split $gaps \n] {^\s*spare_[0-9]+_flop_0/|^Warning: There (is|are) [0-9]+ (unclocked|unconstrained)|^\s*$}]
if {[llength $untimed]} {
    puts $gaps
    error "the constraints leave endpoints or clock pins untimed"
}

# results
set stage_dir $result_dir/place
file mkdir $stage_dir
write_db $stage_dir/${design}_placed.odb
write_def $stage_dir/${design}_placed.def
write_verilog $stage_dir/${design}_placed.v

estimate_parasitics -placement
report_design_area > $stage_dir/area.txt
report_wns > $stage_dir/timing.txt
report_tns >> $stage_dir/timing.txt
report_worst_slack -min >> $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 10 >> $stage_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.txt
