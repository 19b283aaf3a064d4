# gatesyn script: gatesyn tools/synth.tcl NETLIST SDC INCLUDE_DIR SOURCES..

source flow/settings.tcl
lassign $argv netlist sdc include_dir
set sources [lrange $argv 3 end]
set out_dir [file dirname $netlist]
file mkdir $out_dir $out_dir/reports

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# libraries
# The SS corner first, since the first file gives the units; the macro's view goes last.
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells

# registers
# Registers keep their names and stay even where constant or equal, so that the
# equivalence checks and the scan chains see the registers of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# LANES = 1 is a trial build for the cell count only
set parameters {}
if {[info exists ::env(LANES)]} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $design -include $include_dir {*}$parameters {*}$sources
link_design $design

# clock gates
# The block gates its own clocks through fde_clkgate; every ICG there stays as written,
# also one that synthesis could prove always open.
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $gates]} {
    set_dont_touch $gates
}

# revision ties
# The tie cells that fde_tie instantiates stay as cells, so that a metal-only change can
# rewire each one; synthesis would otherwise fold them into the logic that they feed.
set ties [get_cells -of_objects [get_pins -hierarchical {*/H */L}]]
if {[llength $ties]} {
    set_dont_touch $ties
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $synth_effort -stages $out_dir/stages

write_netlist $netlist
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_wns > $out_dir/reports/wns.txt
report_tns >> $out_dir/reports/wns.txt
