# Hand-off views of the routed block: a timing model for one corner (VIEW_CORNER slow or
# fast), or with VIEW_CORNER none the abstract LEF and the constraints

source flow/settings.tcl

set corner $env(VIEW_CORNER)
set view_dir $result_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# One corner a session, so that the fast model never sees the slow delays.
if {$corner eq "fast"} {
    set libs $fast_libs
} else {
    set libs $slow_libs
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $result_dir/route/${design}_final.odb

if {$corner eq "none"} {
    set ::clock_tree_built 1
    read_sdc constraints/fde_func.sdc
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $view_dir/${design}.lef
    write_sdc $view_dir/${design}.sdc
    exit
}

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
read_spef $result_dir/route/${design}_final.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
