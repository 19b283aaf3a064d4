# Floorplan: outline from the netlist, macro band, pins, taps and power grid

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $result_dir/synth/${design}_synth.v
link_design $design
read_sdc constraints/fde_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# outline
# The core is sized for the starting utilization, but never lower than the macro band with
# its row bands and halos.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set least_height [expr {$macro_height + 2 * ($band_margin_min + $macro_halo)}]
set core_height [expr {max(sqrt($core_area / $aspect_ratio), $least_height)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
    error "core of $core_width x $core_height um has an aspect ratio of $aspect"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro band
# The band's bottom edge sits on the M4 track pitch, so that the macro pins, which
# repeat every 1.776 um on M4, land on tracks.
set band_step 0.048
set band_bottom [expr {$band_step * round(($core_margin + ($core_height - $macro_height) / 2) / $band_step)}]

set spare [expr {$core_width - [llength $macros] * $macro_width}]
set widths [lmap {name share} $column_shares { expr {$share * $spare} }]
set macro_names [lmap inst $macros { string map {\\ {}} [$inst getName] }]
set x [expr {$core_margin + [lindex $widths 0]}]
set column 1
set previous ""
foreach {slot pattern side} $macro_slots {
    set found [lsearch -all -inline -regexp $macro_names $pattern]
    if {[llength $found] != 1} {
        error "macro $slot: [llength $found] instances match $pattern"
    }
    if {$previous eq "east" && $side eq "west"} {
        set gap [lindex $widths $column]
        if {$gap - 2 * $macro_halo < $channel_min} {
            error "pin channel before $slot is $gap um wide"
        }

        # Nets leave a pin channel at its two mouths, where global routing ran out of M2, so
        # global placement keeps logic out of them.
        set channel_left [expr {$x + $macro_halo}]
        set channel_right [expr {$x + $gap - $macro_halo}]
        set band_top [expr {$band_bottom + $macro_height}]
        foreach mouth [list $band_bottom $band_top] {
            create_blockage -region [list $channel_left [expr {$mouth - $channel_mouth_depth}] $channel_right [expr {$mouth + $channel_mouth_depth}]] -soft
        }
        set x [expr {$x + $gap}]
        incr column
    }

    # Macros standing back to back need the wide-metal spacing between their full M4
    # obstructions, which a bare site step does not give.
    if {$previous eq "west" && $side eq "east"} {
        set x [expr {$x + $macro_backspace}]
    }
    set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
    set orient [dict get {west R0 east MY} $side]
    set inst [lindex $macros [lsearch -exact $macro_names [lindex $found 0]]]
    place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation $orient -exact

    # Every SRAM input needs room for a few hold buffers at its pin, so global placement
    # keeps logic out of a strip in front of the pin edge; repair may still put buffers there.
    if {$side eq "west"} {
        set room [list [expr {$x - $macro_halo - $pin_room_width}] $band_bottom [expr {$x - $macro_halo}] [expr {$band_bottom + $macro_height}]]
    } else {
        set room [list [expr {$x + $macro_width + $macro_halo}] $band_bottom [expr {$x + $macro_width + $macro_halo + $pin_room_width}] [expr {$band_bottom + $macro_height}]]
    }
    create_blockage -region $room -soft
    set x [expr {$x + $macro_width}]
    set previous $side
}

# pins
# Frame and CIR inputs enter the front end at mid height on the west edge, symbols leave
# east, the AHB port and its clock and reset are north, and the core clock, reset and scan
# ports south. The pins keep release 1.1's places, so that the receiver's top does not
# change: each signal pin takes its layer and rectangle from the list that was written from
# 1.1's LEF abstract.
set pin_count 0
set pin_list [open flow/pins_1_1.txt]
while {[gets $pin_list line] >= 0} {
    if {![regexp {^pin (\S+) \S+ (M[0-9]) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
        continue
    }
    if {$name in {VDD VSS}} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr pin_count
}
close $pin_list
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signal_pins
    }
}
if {$pin_count != $signal_pins} {
    error "flow/pins_1_1.txt places $pin_count pins of $signal_pins"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# results
set stage_dir $result_dir/floorplan
file mkdir $stage_dir
write_db $stage_dir/${design}_floorplan.odb
write_def $stage_dir/${design}_floorplan.def

set report [open $stage_dir/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" $core_width $core_height $die_width $die_height $aspect]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f %%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "macro band %.3f to %.3f um, rows %.3f um below and %.3f um above" $band_bottom [expr {$band_bottom + $macro_height}] [expr {$band_bottom - $core_margin}] [expr {$core_margin + $core_height - $band_bottom - $macro_height}]]
puts $report "columns west to east (um): [lmap width $widths { format %.2f $width }]"
close $report
