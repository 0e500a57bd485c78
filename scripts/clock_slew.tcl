# Slew at every pin of the clock network against the SDC's clock-path limit
# LEVEL=gpc_slice MODE=func CORNER=SS sta -no_init -exit scripts/clock_slew.tcl
# The top is read flat, so its run covers the partitions' trees under the
# top's constraints too.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] final_views.tcl]
set reports $work/clock_slew/$level/$mode/$corner
file mkdir $reports
set label clock-slew/$level/$mode/$corner

load_level $level $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source flow/sdc/${level}_$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "      extra constraints from $::env(EXTRA_SDC)"
    source $::env(EXTRA_SDC)
}

# Clock-path limits as the timer holds them, in the SDC's units. Where
# clocks differ, the tightest binds every clock pin.
write_sdc -no_timestamp $reports/read.sdc
set channel [open $reports/read.sdc]
set limits {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)} $line -> value]} {
        lappend limits $value
    }
}
close $channel
if {![llength $limits]} {
    puts [format "%-5s %-34s %s" N/A $label "no set_max_transition -clock_path in this mode"]
    exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

# Every pin that carries a clock: sources, buffers, gates and register pins
set pins 0
set over {}
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
set over [lsort -real -decreasing -index 1 $over]
set channel [open $reports/over.rpt w]
foreach item $over {
    puts $channel [format "%-60s %8.1f" {*}$item]
}
close $channel

set passed [expr {$pins > 0 && ![llength $over]}]
puts [format "%-5s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $label \
    [format "%d clock pins, worst %.1f at %s, limit %.1f, %d over" $pins $worst_slew $worst_pin $limit [llength $over]]]
if {!$passed} {
    exit 1
}
