# Shared by every level and mode. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Timing views of a partition are written with this set to "", because
# write_timing_model would count the driver into every arc.
if {![info exists ::port_driver]} {
    set ::port_driver BUFx4_ASAP7_75t_L
}

# The flow may set this to 1 so that scan shift paths get hold repair in the
# functional session. Sign-off never sets it.
if {![info exists ::scan_en_free]} {
    set ::scan_en_free 0
}

proc clock_at_port {name period} {
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup 28 [get_clocks $name]
    set_clock_uncertainty -hold 8 [get_clocks $name]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [get_clocks $name]
    }
}

# Outside delay of a share of the clock period, rounded up to 0.1 ps, in and
# out, counted from the mean clock arrival at the registers. The reference is
# measured once a clock for each reading, after the loads are set.
array unset ::port_reference
proc port_budget {clock percent patterns} {
    set period [get_property [get_clocks $clock] period]
    set outside [expr {ceil($percent * $period / 10.0) / 10.0}]
    if {![info exists ::port_reference($clock)]} {
        set ::port_reference($clock) [at_mean_arrival $clock]
    }
    set reference $::port_reference($clock)
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $outside $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $outside $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
if {$::port_driver ne ""} {
    set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]
