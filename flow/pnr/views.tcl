# Abstract and SS timing model of a placed partition, for the top

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
read_db $level_dir/3_place.odb

# No driving cell on the ports, because write_timing_model would count it
# into every arc
set ::port_driver ""
read_sdc $::env(SDC_FUNC)
set_flow_rc
estimate_parasitics -placement

# The model includes source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $level_dir/views
write_timing_model -library_name ${level}_ss -cell_name $level $level_dir/views/${level}_ss.lib
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
