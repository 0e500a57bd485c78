# Flat timing of the top with every partition copy, one mode and corner
# MODE=func CORNER=SS sta -no_init -exit scripts/flat_timing.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] final_views.tcl]
set reports $work/flat/$mode/$corner
file mkdir $reports

set failures 0
proc result {name passed text} {
    puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# Netlists and parasitics
set copies [load_level gpc_top $corner]
result copies [expr {[llength $copies] == 5}] "[llength $copies] partition copies read flat: [lsort $copies]"

sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set channel [open $reports/parasitics.rpt w]
puts $channel $annotation
close $channel

# A driver whose net has no load needs no parasitics, and neither does a tie
# cell, whose net never switches
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        if {[llength [get_pins -of_objects $net -filter direction==input]] || [llength [get_ports -of_objects $net]]} {
            lappend $section $name
        }
    }
}
if {$section eq ""} {
    result parasitics 0 "annotation report unread, see $reports/parasitics.rpt"
} else {
    result parasitics [expr {![llength $unannotated] && ![llength $partial]}] \
        "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 2], [llength $partial] with some loads without [lrange $partial 0 2]"
}

# Constraints as sign-off reads them, with the clocks propagated and the
# SRAMs' extra derate from the partitions' own SDCs, which the top's lacks
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source flow/sdc/gpc_top_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Extra constraints for a run against a bad input
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "      extra constraints from $::env(EXTRA_SDC)"
    source $::env(EXTRA_SDC)
}

# Slack
foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {abs($worst) > 1e-3} {
        result $label 0 "no path timed"
        continue
    }
    result $label [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        > $reports/$label.rpt
}

# Skew of the core clock over the registers of every level, from the mean
# of each register's early and late arrival
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend arrivals [lindex [dict values $corners] 0]
}
if {[llength $arrivals] < 1000} {
    result skew/clk 0 "only [llength $arrivals] register clock pins on clk"
} else {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {($latest - $earliest) * 1e12}]
    result skew/clk [expr {$skew <= 100}] [format "%.1f ps over %d registers (arrivals %.1f to %.1f ps), limit 100 ps" \
        $skew [llength $arrivals] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
}

if {$failures} {
    puts "flat timing $mode $corner: $failures failed"
    exit 1
}
puts "flat timing $mode $corner: every check met"
