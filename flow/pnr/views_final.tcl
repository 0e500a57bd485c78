# Abstract and one corner's timing model of a routed partition, for the top

# One corner a session. With several loaded, every model would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corners [list $::env(VIEW_CORNER)]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corners.tcl
read_db $level_dir/6_final.odb

# No driving cell on the ports, because write_timing_model would count it
# into every arc
set ::port_driver ""
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $level_dir/views/${level}_$::env(VIEW_CORNER).spef
file mkdir $level_dir/views
write_spef $spef
read_spef $spef

# The model includes source latency
set_clock_latency -source 0 [all_clocks]

set corner_name [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${level}_$corner_name -cell_name $level \
  $level_dir/views/${level}_$corner_name.lib
if {$corner_name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
