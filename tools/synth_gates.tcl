# gatesyn script for the logic of a layout ECO: gatesyn tools/synth_gates.tcl NETLIST TOP SOURCE SDC
# The module is combinational; its SDC times it against a virtual clock.

source flow/settings.tcl
lassign $argv netlist top source sdc

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

read_liberty {*}$slow_libs
set_dont_use $dont_use_cells

read_rtl -top $top $source
link_design $top
read_sdc $sdc

synthesize -effort $synth_effort

write_netlist $netlist
report_cell_usage
report_checks
