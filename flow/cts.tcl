# Clock tree: trees for clk and hclk on M5, port budgets from the tree, repair at both corners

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
read_db $result_dir/place/${design}_placed.odb
read_sdc -mode func constraints/fde_func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use

# trees
# The SRAMs stay on the clock net. This tree builder balances their clock pins with the
# registers; taking them off and hanging them on the nearest leaf of the ungated tree left
# the middle stores up to 190 um from a leaf and cost 11,000 hold buffers.
# Large SLVT buffers bring the insertion delay from about 430 ps, with LVT BUFx12 alone, to
# about 310 ps, for some 400 clock buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# root buffers at their pins
# The tree builder places a root buffer among its loads, which in one layout left hclk's
# buffer 13 um from its pin and the pin at 4.3 fF. Each root buffer is moved into the row at
# its pin, and the detailed placement below takes it to the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock_port {clk hclk} {
    set pin_box [[$block findBTerm $clock_port] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach iterm [[$block findNet $clock_port] getITerms] {
        set buffer [$iterm getInst]
        set master [$buffer getMaster]
        if {[$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2} {
            set row_y [expr {[$core yMax] - [$master getHeight]}]
        } else {
            set row_y [$core yMin]
        }
        $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $row_y
        $buffer setPlacementStatus PLACED
        puts "root buffer [$buffer getName] of $clock_port moved to its pin"
    }
}

# port budgets from the tree
# The port delays count from the mean clock arrival at the registers, which only now exists,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func constraints/fde_func.sdc
set_propagated_clock [all_clocks]

set stage_dir $result_dir/cts
file mkdir $stage_dir
file delete $stage_dir/clock_tree.txt
estimate_parasitics -placement
clock_report $stage_dir/clock_tree.txt "after the tree" {slow fast}

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# scan shift, for hold
# SI pins and the scan ports are timed only with scan_en free, as in shift, so the mode joins
# for a second hold pass. Its misses lie on SI and SE pins, whose setup is loose in both
# modes, so the pass may spend setup slack rather than start a setup repair of its own.
read_sdc -mode shift constraints/fde_shift.sdc
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
set_propagated_clock [all_clocks]
set_scene slow
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement
global_connect

# results
write_db $stage_dir/${design}_cts.odb
write_def $stage_dir/${design}_cts.def

estimate_parasitics -placement
clock_report $stage_dir/clock_tree.txt "after repair" {slow fast}
report_design_area > $stage_dir/area.txt
report_cell_usage >> $stage_dir/area.txt
set report [open $stage_dir/timing.txt w]
foreach scene {slow fast shift_slow shift_fast} {
    puts $report [format "%-10s setup worst slack %8.1f TNS %10.1f, hold worst slack %8.1f TNS %10.1f (ps)" $scene \
        [worst_slack -corner $scene -max] [total_negative_slack -corner $scene -max] \
        [worst_slack -corner $scene -min] [total_negative_slack -corner $scene -min]]
}
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $stage_dir/timing.txt
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $stage_dir/timing.txt
report_checks -path_delay max -corner slow >> $stage_dir/timing.txt
report_checks -path_delay min -corner slow >> $stage_dir/timing.txt
report_checks -path_delay min -corner fast >> $stage_dir/timing.txt
report_checks -path_delay min -corner shift_fast >> $stage_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/timing.txt
