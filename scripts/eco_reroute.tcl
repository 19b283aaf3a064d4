# Reroutes chosen nets of a routed database: ECO_NETS="net ..." [ECO_INPUT=odb] [ECO_DIR=folder]

source flow/settings.tcl

set input $result_dir/eco/${design}_final.odb
if {[info exists ::env(ECO_INPUT)]} {
    set input $::env(ECO_INPUT)
}
set stage_dir $result_dir/reroute
if {[info exists ::env(ECO_DIR)]} {
    set stage_dir $::env(ECO_DIR)
}
file mkdir $stage_dir

read_db $input
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set nets {}
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $input"
    }
    lappend nets $net
}

# Boxes around the nets' old and new wires, for the rule check of the touched area. They
# reach 2 um further, since the router may also redo its patches on the neighbours' wires.
proc wire_boxes {nets} {
    set reach [expr {2 * [[ord::get_db_block] getDefUnits]}]
    set boxes {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    return $boxes
}
set boxes [wire_boxes $nets]

# reroute
# The wires go and the router lays them again from new guides. Every other net keeps its
# wires, so only the rerouted nets and their neighbours' patches can change.
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt]} {
    error "the reroute left overflow, listed in $stage_dir/congestion.rpt"
}
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "the reroute left $violations violations, listed in $stage_dir/route_drc.rpt"
}

# checks
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
if {$antennas} {
    error "$antennas antenna violations after the reroute, listed in $stage_dir/antenna.txt"
}
drt::check_drc -output_file $stage_dir/fill_drc.rpt
if {[file size $stage_dir/fill_drc.rpt]} {
    error "the rerouted layout breaks design rules, listed in $stage_dir/fill_drc.rpt"
}

# results
set units [$block getDefUnits]
set file [open $stage_dir/boxes.txt w]
foreach box [concat $boxes [wire_boxes $nets]] {
    puts $file [join [lmap value $box { format %.3f [expr {double($value) / $units}] }]]
}
close $file
write_db $stage_dir/${design}_final.odb
write_def $stage_dir/${design}_final.def
