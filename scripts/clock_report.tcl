# Insertion delay and skew per clock and corner, from the register clock pins

# A pin's latency is its rising-edge arrival midway between early and late, as the port
# budgets count it. SRAM clock pins are listed apart and stay out of the skew.
proc clock_report {file title corners} {
    if {![llength [all_clocks]]} {
        error "clock_report: no clock is defined"
    }
    set report [open $file a]
    puts $report "$title (ps)"
    puts $report [format "%-6s %-6s %9s %8s %8s %8s %8s %8s %8s" clock corner registers min mean max skew "SRAM min" "SRAM max"]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set head "($name ^) r "
        foreach corner $corners {
            set registers {}
            set macros {}
            set missing 0
            foreach pin [all_registers -edge_triggered -clock $name -clock_pins] {
                with_output_to_variable text { report_arrival -scene $corner $pin }
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                    incr missing
                    continue
                }
                set latency [expr {($early + $late) / 2}]
                if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                    lappend macros $latency
                } else {
                    lappend registers $latency
                }
            }
            if {![llength $registers]} {
                error "clock_report: no register of $name has an arrival at $corner"
            }
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set sram_range {- -}
            if {[llength $macros]} {
                set sram_range [list [format %.1f [tcl::mathfunc::min {*}$macros]] [format %.1f [tcl::mathfunc::max {*}$macros]]]
            }
            puts $report [format "%-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f %8s %8s" $name $corner [llength $registers] \
                $low $mean $high [expr {$high - $low}] {*}$sram_range]
            if {$missing} {
                puts $report "  $missing clock pins of $name have no arrival at $corner"
            }
        }
    }
    puts $report ""
    close $report
}
