# Hand-off views of the final layout in VIEW_SOURCE: a timing model for one mode (VIEW_MODE
# func or shift) and corner (VIEW_CORNER slow or fast), or with VIEW_CORNER none the abstract
# LEF and the constraints of both modes

source flow/settings.tcl

set corner $env(VIEW_CORNER)
set source_dir $env(VIEW_SOURCE)
set view_dir $env(HANDOFF_DIR)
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
read_db $source_dir/${design}_final.odb

if {$corner eq "none"} {
    set ::clock_tree_built 1
    read_sdc -mode func constraints/fde_func.sdc
    read_sdc -mode shift constraints/fde_shift.sdc
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $view_dir/${design}.lef
    foreach mode {func shift} {
        write_sdc -mode $mode $view_dir/${design}_$mode.sdc
    }
    exit
}

set ::clock_tree_built 1
set ::timing_view 1
set mode $env(VIEW_MODE)
read_sdc constraints/fde_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $source_dir/${design}_final.spef

# The functional models keep the names they were released with.
set model ${design}_$corner
if {$mode ne "func"} {
    set model ${design}_${mode}_$corner
}
write_timing_model -library_name $model $view_dir/$model.lib
