# Hand-off views read as the receiver top reads them, each checked against the routed DEF
# HANDOFF_DIR=build/handoff openroad -exit -no_init -threads 4 scripts/handoff_check.tcl

if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/settings.tcl
set view_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set view_dir $::env(HANDOFF_DIR)
}

# targets
set die_size {370.062 226.530}
set budgets {
    {^fr_}                                              310
    {^cir_}                                             440
    {^sym_}                                             350
    {^h(sel|addr|trans|write|size|wdata|ready|rdata|resp)} 1100
    {^scan_}                                            2000
}
# Input pin capacitance at both corners, in fF: the first pattern that matches counts.
set pin_cap_bounds {clk 4.0 hclk 4.0 * 1.5}
# clocks and asynchronous resets
set unbudgeted_ports {clk hclk rst_n hresetn}
set example_ports(func) {fr_valid cir_last hwdata[0] fr_ready sym_i[0] hrdata[0]}
set example_ports(shift) {scan_en scan_in[0] scan_in[15] scan_out[0] scan_out[15]}
# The models' tables are read at 20 ps transitions and at each output's load in the SDC.
set transition 20

# fill and tap cells without timing, the libraries' attribute warnings, the two clocks' lack
# of a common period
suppress_message ORD 2011
suppress_message STA 1212
suppress_message STA 1010
# The reader pairs the models' cells of one name across libraries and warns of every arc
# that only the shift models have.
suppress_message STA 1111

set failures {}
proc verdict {item problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "PASS $item"
        return
    }
    puts "FAIL $item: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    foreach problem [lrange $problems 1 9] {
        puts "     $problem"
    }
    lappend failures $item
}

proc timing_session {libs} {
    global tech_lef cell_lefs macro_lefs macro_libs view_dir design
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_verilog $view_dir/${design}_final.v
    link_design $design
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $view_dir/${design}_final.spef

    # Drivers without parasitics are only allowed on nets that reach no load.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unannotated [lmap pin [regexp -all -inline -line {^ \S+$} $report] { string trim $pin }]
    set loaded {}
    foreach pin $unannotated {
        set net [[[ord::get_db_block] findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads} {
            lappend loaded $pin
        }
    }
    puts "spef: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads"
    return $loaded
}

# Hold at FF runs in a session of its own, started by the main one.
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) eq "fast"} {
    set loaded [timing_session $fast_libs]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "fast: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
    exit [expr {$hold < 0 || [llength $loaded] > 0}]
}

# inputs
set views {fde.lef fde_final.def fde_final.gds fde_final.v fde_final.spef fde_slow.lib fde_fast.lib fde_shift_slow.lib
    fde_shift_fast.lib fde_func.sdc fde_shift.sdc}
set missing {}
foreach view $views {
    if {![file readable $view_dir/$view]} {
        lappend missing $view_dir/$view
    }
}
if {[llength $missing]} {
    verdict inputs [lmap file $missing { string cat "missing " $file }]
    exit 1
}
puts "PASS inputs: [llength $views] views in $view_dir"

# Pin shapes of a DEF block or LEF master, as "layer side x0 y0 x1 y1" in microns.
proc shape_key {box width height units} {
    set coords [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $units}] }]
    lassign $coords x0 y0 x1 y1
    set side inside
    if {$x0 == 0} {
        set side west
    } elseif {abs($x1 - $width) < 0.001} {
        set side east
    } elseif {$y0 == 0} {
        set side south
    } elseif {abs($y1 - $height) < 0.001} {
        set side north
    }
    return [list [[$box getTechLayer] getName] $side {*}$coords]
}

# DEF
set def_db [odb::dbDatabase_create]
odb::read_lef $def_db $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $def_db $lef
}
set block [[odb::read_def [$def_db getTech] $view_dir/${design}_final.def] getBlock]
set units [$block getDefUnits]
set die [$block getDieArea]
set def_size [list [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
set def_pins [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape_key $box {*}$def_size $units]
        }
    }
    dict set def_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}
puts "def: die [join $def_size " x "] um, [dict size $def_pins] pins"

# LEF abstract
set problems {}
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
set master [[odb::read_lef $lef_db $view_dir/${design}.lef] findMaster $design]
if {$master eq "NULL"} {
    verdict lef [list "no macro $design in the LEF"]
    exit 1
}
set lef_units [[$lef_db getTech] getDbUnitsPerMicron]
set lef_size [list [expr {double([$master getWidth]) / $lef_units}] [expr {double([$master getHeight]) / $lef_units}]]
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape_key $box {*}$lef_size $lef_units]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}
set sides {}
dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 1] {
        dict incr sides "[lindex $shape 0] [lindex $shape 1]"
    }
}
puts "lef: size [join $lef_size " x "] um, [dict size $lef_pins] pins; shapes by layer and side: [join [lmap {key count} $sides { string cat $key " " $count }] ", "]"
foreach size [list $def_size $lef_size] view {DEF LEF} {
    foreach value $size target $die_size axis {width height} {
        if {abs($value - $target) > 0.001} {
            lappend problems "$view $axis $value um, expected $target"
        }
    }
}
dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
        lappend problems "$name missing from the LEF"
    } elseif {[lindex $pin 0] ne [lindex [dict get $lef_pins $name] 0]} {
        lappend problems "$name is [lindex [dict get $lef_pins $name] 0] in the LEF, [lindex $pin 0] in the DEF"
    } elseif {[lindex $pin 1] ne [lindex [dict get $lef_pins $name] 1]} {
        lappend problems "$name has other shapes in the LEF: [lindex [dict get $lef_pins $name] 1 0], DEF [lindex $pin 1 0]"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        lappend problems "$name is in the LEF only"
    }
}
verdict lef $problems

# Pins against release 1.1's
# The receiver's top was laid out against 1.1's abstract, so every pin keeps its name,
# direction, layer and shape. flow/pins_1_1.txt was written by this script from 1.1's LEF,
# with PIN_LIST_OUT naming the file, and placement puts the pins there.
set pin_lines {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_lines [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
                [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $lef_units} }]]
        }
    }
}
set pin_lines [lsort $pin_lines]
if {[info exists ::env(PIN_LIST_OUT)]} {
    set out [open $::env(PIN_LIST_OUT) w]
    puts $out "# LEF pins of the fde abstract, written by scripts/handoff_check.tcl (PIN_LIST_OUT)"
    puts $out [join $pin_lines \n]
    close $out
}
set problems {}
set reference_file flow/pins_1_1.txt
if {![file exists $reference_file]} {
    lappend problems "$reference_file is missing"
} else {
    set reference [lsearch -all -inline -not -glob [split [string trim [read [open $reference_file]]] \n] "#*"]
    foreach line $reference {
        if {[lsearch -exact $pin_lines $line] < 0} {
            lappend problems "1.1's $line is not in the LEF"
        }
    }
    foreach line $pin_lines {
        if {[lsearch -exact $reference $line] < 0} {
            lappend problems "$line is not in 1.1's LEF"
        }
    }
    if {[llength $reference] < 100} {
        lappend problems "$reference_file holds only [llength $reference] pins"
    }
}
verdict pins_1_1 $problems

# GDS, against a table of the DEF's die and pins
set pin_table [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_pins.[pid]]
set table [open $pin_table w]
puts $table "die $def_size"
dict for {name pin} $def_pins {
    foreach shape [lindex $pin 1] {
        puts $table "pin $name [lindex $shape 0] [lrange $shape 2 5]"
    }
}
close $table
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set status [catch {
    exec $python [file dirname [info script]]/handoff_gds.py --gds $view_dir/${design}_final.gds --pins $pin_table \
        --lyt $klayout_tech --top $design --allow-empty $macro_cell 2>@1
} output]
puts $output
file delete $pin_table
verdict gds [expr {$status ? [list "see the lines above"] : {}}]
odb::dbDatabase_destroy $lef_db
odb::dbDatabase_destroy $def_db

# SDC: the port budgets as plain delays, maximum only
proc read_constraints {file} {
    set budget_of [dict create]
    set load_of [dict create]
    set clock_figures [dict create]
    set sdc [open $file]
    while {[gets $sdc line] >= 0} {
        if {[regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $line -> kind delay clock port]} {
            dict set budget_of $port [list $clock $delay]
        } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
            dict set load_of $port $load
        } elseif {[regexp {^create_clock -name (\w+) -period ([0-9.]+)} $line -> clock period]} {
            dict set clock_figures $clock period $period
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\w+)$} $line -> check value clock]} {
            dict set clock_figures $clock $check $value
        }
    }
    close $sdc
    return [list $budget_of $load_of $clock_figures]
}

set problems {}
foreach mode {func shift} {
    set constraints($mode) [read_constraints $view_dir/${design}_$mode.sdc]
    lassign $constraints($mode) budget_of load_of clock_figures
    dict for {port budget} $budget_of {
        set expected {}
        foreach {pattern delay} $budgets {
            if {[regexp $pattern $port]} {
                set expected $delay
                break
            }
        }
        if {$expected eq "" || abs([lindex $budget 1] - $expected) > 0.01} {
            lappend problems "$mode: $port has a budget of [lindex $budget 1] ps, expected $expected"
        }
    }
    dict for {name pin} $def_pins {
        if {[lindex $pin 0] ne "INOUT" && ![dict exists $budget_of $name] && $name ni $unbudgeted_ports} {
            lappend problems "$mode: $name has no budget"
        }
    }
    set prefix [expr {$mode eq "func" ? "sdc" : "sdc $mode"}]
    puts "$prefix: [dict size $budget_of] ports with a budget, [dict size $load_of] with a load"
    dict for {clock settings} $clock_figures {
        puts [format "%s: %s period %g ps, uncertainty %g ps setup and %g ps hold" $prefix $clock {*}[dict values $settings]]
    }
}
verdict sdc $problems

# timing session at SS
set problems [lmap pin [timing_session $slow_libs] { string cat "no parasitics on the net of " $pin }]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "slow: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0} {
    lappend problems "worst slack $setup ps"
}
verdict "setup at SS" $problems

# The block's own slack from or to each example port, for the models below.
set port_slack [dict create]
foreach port $example_ports(func) {
    set direction [get_property [get_ports $port] direction]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [find_timing_paths $from_to [get_ports $port] -path_delay max]
    dict set port_slack $port [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
}

# Netlist ports, with bus widths, and inputs that drive nothing.
set netlist_ports [dict create]
set unloaded {}
foreach port [get_ports *] {
    set name [get_name $port]
    set base [regsub {\[\d+\]$} $name {}]
    dict set netlist_ports $base direction [get_property $port direction]
    dict set netlist_ports $base width [expr {[dict exists $netlist_ports $base width] ? [dict get $netlist_ports $base width] + 1 : 1}]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [get_property $port direction] eq "input")} {
        lappend unloaded $name
    }
}
puts "netlist: [llength [get_ports *]] port bits in [dict size $netlist_ports] ports; inputs that drive nothing: [join $unloaded " "]"

# Liberty tables, read from the model's text: templates, then one table of a pin's timing group.
proc read_model {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set templates [dict create]
    foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
        set axes {}
        foreach axis {1 2} {
            if {[regexp "variable_$axis : (\\w+);" $body -> variable] && [regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> index]} {
                lappend axes $variable [split $index ,]
            }
        }
        dict set templates $name $axes
    }
    return [list $text $templates]
}

proc segment {index value} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    return [list $i [expr {($value - $low) / ($high - $low)}]]
}

# Value of a table at the given point, by linear interpolation along each axis.
proc table_value {axes rows point} {
    lassign $axes variable1 index1 variable2 index2
    lassign [segment $index1 [dict get $point $variable1]] i fraction1
    if {$variable2 eq ""} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $i] + $fraction1 * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
    }
    lassign [segment $index2 [dict get $point $variable2]] j fraction2
    set values {}
    foreach row [lrange $rows $i [expr {$i + 1}]] {
        lappend values [expr {[lindex $row $j] + $fraction2 * ([lindex $row [expr {$j + 1}]] - [lindex $row $j])}]
    }
    return [expr {[lindex $values 0] + $fraction1 * ([lindex $values 1] - [lindex $values 0])}]
}

# The tables of a pin's timing group at one point, by table name, for one related clock where
# one is given. The early (minimum) delays of these models stand in the groups with an sdf_cond.
proc model_tables {model pin type early point {clock ""}} {
    lassign $model text templates
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end end
    }
    set groups [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end]
    foreach group $groups {
        if {![string match "*timing_type : $type;*" $group] || [string match *sdf_cond* $group] != $early} {
            continue
        }
        if {$clock ne "" && ![string match "*related_pin : \"$clock\";*" $group]} {
            continue
        }
        set tables [dict create]
        foreach {match table template body} [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
            set rows [lmap row [regexp -all -inline {"[^"]*"} $body] { split [string trim $row \"] , }]
            dict set tables $table [table_value [dict get $templates $template] $rows $point]
        }
        return $tables
    }
    return {}
}

proc worst {tables names function} {
    set values [lmap name $names { dict get $tables $name }]
    return [tcl::mathfunc::$function {*}$values]
}

# timing models and their modes
set model_views {
    slow       func
    fast       func
    shift_slow shift
    shift_fast shift
}
foreach {model mode} $model_views {
    read_liberty $view_dir/${design}_$model.lib
    set models($model) [read_model $view_dir/${design}_$model.lib]
}

foreach {model mode} $model_views {
    set problems {}
    set cell [get_lib_cells ${design}_$model/$design]
    lassign $constraints($mode) budget_of load_of clock_figures
    set label [string map {_ " "} $model]

    # ports
    set model_ports [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set width 1
        if {[$port is_bus]} {
            set members [$port member_iterator]
            for {set width 0} {[$members has_next]} {incr width} {
                $members next
            }
            $members finish
        }
        dict set model_ports [$port name] [list [get_property $port direction] $width]
    }
    $iterator finish
    dict for {name port} $netlist_ports {
        set expected [list [dict get $port direction] [dict get $port width]]
        if {![dict exists $model_ports $name]} {
            lappend problems "port $name missing"
        } elseif {[dict get $model_ports $name] ne $expected} {
            lappend problems "port $name is [dict get $model_ports $name], netlist $expected"
        }
    }
    dict for {name port} $model_ports {
        if {![dict exists $netlist_ports $name] && [lindex $port 0] ni {power ground}} {
            lappend problems "port $name is in the model only"
        }
    }

    # arcs by port bit, as {from role}
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set role [$arc_set role]
        if {[$arc_set sdf_cond] ne ""} {
            append role " early"
        }
        dict lappend arcs [[$arc_set to] name] [list [expr {$from eq "NULL" ? "" : [$from name]}] $role]
    }
    set counts [dict create]
    dict for {port port_arcs} $arcs {
        foreach arc $port_arcs {
            dict incr counts [lindex $arc 1]
        }
    }
    puts "$label model: [dict size $model_ports] ports, arcs [join [lmap {role count} $counts { string cat $count " " $role }] ", "]"

    # Every budgeted port needs its checks or delays to its clock, the scan ports in shift
    # mode only.
    set timed [dict create]
    dict for {port budget} $budget_of {
        set clock [lindex $budget 0]
        set direction [get_property [get_ports $port] direction]
        if {$direction eq "input"} {
            set wanted [list [list $clock setup] [list $clock hold]]
        } else {
            set wanted [list [list $clock "Reg Clk to Q"] [list $clock "Reg Clk to Q early"]]
        }
        set present [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
        set absent {}
        foreach arc $wanted {
            if {$arc ni $present} {
                lappend absent [join $arc]
            }
        }
        if {$mode eq "func" && [string match scan_* $port]} {
            continue
        } elseif {$port in $unloaded && [llength $present] == 0} {
            puts "$label model: $port drives nothing in the netlist and has no arcs"
        } elseif {[llength $absent]} {
            lappend problems "$port lacks [join $absent ", "]"
        } else {
            dict set timed $port $clock
        }
    }
    set scan_ports [lsearch -all -inline -glob [dict keys $arcs] scan_*]
    if {$mode eq "func"} {
        puts "$label model: [dict size $timed] ports timed to their clock, [llength $scan_ports] scan ports with arcs (functional mode)"
    } else {
        set scan_timed [lsearch -all -inline -glob [dict keys $timed] scan_*]
        puts "$label model: [dict size $timed] ports timed to their clock, [llength $scan_timed] of them scan ports"
        foreach group {scan_in scan_out} {
            set by_clock [dict create]
            foreach port [lsearch -all -inline -glob $scan_timed $group*] {
                dict lappend by_clock [dict get $timed $port] $port
            }
            set counts [lmap {clock ports} $by_clock { string cat $clock " " [llength $ports] }]
            puts "$label model: $group timed on [expr {[llength $counts] ? [join $counts ", "] : "no clock"}]"
        }
    }
    foreach port [expr {$mode eq "func" ? {rst_n hresetn} : {scan_en}}] {
        puts "$label model: $port has [expr {[dict exists $arcs $port] ? [join [dict get $arcs $port] ", "] : "no arcs"}]"
    }

    # clock insertion delay: the middle of the rising edge's tree paths
    set point [dict create related_pin_transition $transition constrained_pin_transition $transition input_net_transition $transition]
    foreach clock [dict keys $clock_figures] {
        set latest [dict get [model_tables $models($model) $clock max_clock_tree_path 0 $point] cell_rise]
        set earliest [dict get [model_tables $models($model) $clock min_clock_tree_path 0 $point] cell_rise]
        set insertion($model,$clock) [expr {($latest + $earliest) / 2}]
        puts [format "%s model: %s tree %.1f to %.1f ps" $label $clock $earliest $latest]
    }

    # Room in each budget: the period less uncertainty and budget, less what the model takes
    # of it with the neighbours clocked at the insertion delay.
    set short {}
    dict for {port clock} $timed {
        set period [dict get $clock_figures $clock period]
        set budget [lindex [dict get $budget_of $port] 1]
        set insertion_delay $insertion($model,$clock)
        if {[get_property [get_ports $port] direction] eq "input"} {
            set setup [worst [model_tables $models($model) $port setup_rising 0 $point $clock] {rise_constraint fall_constraint} max]
            set hold [worst [model_tables $models($model) $port hold_rising 0 $point $clock] {rise_constraint fall_constraint} max]
            set taken [expr {$setup + $insertion_delay}]
            set hold_room [expr {$insertion_delay - $hold - [dict get $clock_figures $clock hold]}]
            set text [format "setup %.1f, hold %.1f ps, so %.1f ps from pin to register" $setup $hold $taken]
        } else {
            dict set point total_output_net_capacitance [dict get $load_of $port]
            set late [worst [model_tables $models($model) $port rising_edge 0 $point $clock] {cell_rise cell_fall} max]
            set early [worst [model_tables $models($model) $port rising_edge 1 $point $clock] {cell_rise cell_fall} min]
            set taken [expr {$late - $insertion_delay}]
            set hold_room [expr {$early - $insertion_delay - [dict get $clock_figures $clock hold]}]
            set text [format "clock to output %.1f ps (early %.1f), so %.1f ps from register to pin" $late $early $taken]
        }
        set room [expr {$period - [dict get $clock_figures $clock setup] - $budget - $taken}]
        set port_figures($model,$port) [list $taken $room $hold_room]
        if {$room < 0 || $hold_room < 0} {
            lappend short $port
        }
        if {$port in $example_ports($mode)} {
            set netlist [expr {$model eq "slow" ? [format ", netlist slack %.1f ps" [dict get $port_slack $port]] : ""}]
            puts [format "%s model: %-9s %s; %g - %g - %g budget leaves %.1f ps, hold room %.1f ps%s" \
                $label $port $text $period [dict get $clock_figures $clock setup] $budget $room $hold_room $netlist]
        }
    }
    set rooms [lmap name [array names port_figures $model,*] { lindex $port_figures($name) 1 }]
    set hold_rooms [lmap name [array names port_figures $model,*] { lindex $port_figures($name) 2 }]
    puts [format "%s model: least room %.1f ps for setup and %.1f ps for hold over %d ports" \
        $label [tcl::mathfunc::min {*}$rooms] [tcl::mathfunc::min {*}$hold_rooms] [llength $rooms]]
    foreach port $short {
        lappend problems [format "%s has %.1f ps of room for setup and %.1f ps for hold" $port {*}[lrange $port_figures($model,$port) 1 2]]
    }
    verdict "liberty $label" $problems
}

# FF against SS in each mode: every port faster, and the trees shorter
foreach {slow fast mode} {slow fast func shift_slow shift_fast shift} {
    set problems {}
    set compared 0
    foreach name [array names port_figures $slow,*] {
        set port [string range $name [string length $slow,] end]
        if {![info exists port_figures($fast,$port)]} {
            continue
        }
        incr compared
        if {[lindex $port_figures($fast,$port) 0] >= [lindex $port_figures($slow,$port) 0]} {
            lappend problems "$port takes [lindex $port_figures($fast,$port) 0] ps at FF, [lindex $port_figures($slow,$port) 0] at SS"
        }
    }
    foreach clock [dict keys [lindex $constraints($mode) 2]] {
        if {$insertion($fast,$clock) >= $insertion($slow,$clock)} {
            lappend problems "$clock tree $insertion($fast,$clock) ps at FF, $insertion($slow,$clock) at SS"
        }
    }
    set label [expr {$mode eq "func" ? "" : "$mode "}]
    puts "${label}corners: $compared ports compared, [expr {$compared - [llength $problems]}] faster at FF"
    verdict "liberty ${label}FF faster than SS" $problems
}

# input pin capacitance against the bounds, in every model
set status [catch {
    exec $python scripts/pin_caps.py {*}[lmap {pattern bound} $pin_cap_bounds { string cat --bound= $pattern = $bound }] \
        {*}[lmap model {slow fast shift_slow shift_fast} { string cat $view_dir/${design}_$model.lib }] 2>@1
} output]
puts [join [lsearch -all -inline -regexp [split $output \n] {above their bound|^  |^Traceback|Error}] \n]
verdict "pin capacitance" [expr {$status ? [list "see the lines above"] : {}}]

# hold at FF, in a session of its own
set status [catch {
    exec env HANDOFF_CORNER=fast [info nameofexecutable] -exit -no_init -threads 4 [info script] 2>@1
} output]
puts [join [lsearch -all -inline -regexp [split $output \n] {^(spef|fast):|^Error}] \n]
verdict "hold at FF" [expr {$status ? [list "see the lines above"] : {}}]

if {[llength $failures]} {
    puts "handoff_check: [llength $failures] of the checks failed: [join $failures ", "]"
    exit 1
}
puts "handoff_check: every check passed"
