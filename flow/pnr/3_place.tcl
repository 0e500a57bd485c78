# Repair at SS, detailed placement and placement reports

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
read_db $level_dir/3_gpl.odb
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup with ideal clocks
repair_design
detailed_placement
estimate_parasitics -placement
# The margin covers the step from placement to routed parasitics, which
# cost the walker's fill path about 70 ps
repair_timing -setup -repair_tns 100 -setup_margin 40
detailed_placement
check_placement
estimate_parasitics -placement

# Buffers added by repair and port buffering need their supplies
global_connect
write_db $level_dir/3_place.odb

# Worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  > $reports/3_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/3_place_drv.rpt

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]

# Cells, taps and macros apart
set block [ord::get_db_block]
set placed_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr placed_cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set synth_cells 0
set outline [open $reports/2_floorplan_outline.rpt]
regexp {synthesised cells\s+(\d+)} [read $outline] -> synth_cells
close $outline

# Congestion from a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
set top_layer [expr {$level eq "gpc_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
tee -variable route_log [list global_route -verbose -allow_congestion \
  -congestion_report_file $reports/3_place_congestion.rpt]
estimate_parasitics -global_routing
set routed_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set routed_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $reports/3_place_setup_paths_routed.rpt
set usage "unknown"
set overflow "unknown"
regexp {Total\s+\d+\s+\d+\s+([0-9.]+%)\s+(\d+\s*/\s*\d+\s*/\s*\d+)} $route_log -> usage overflow

set out [open $reports/3_place_summary.rpt w]
puts $out "level                   $level"
puts $out [format "setup wns ns            %.3f" $setup_wns]
puts $out [format "setup tns ns            %.3f" $setup_tns]
puts $out [format "hold wns ns (ideal)     %.3f" $hold_wns]
puts $out [format "setup wns ns, routed    %.3f" $routed_wns]
puts $out [format "setup tns ns, routed    %.3f" $routed_tns]
puts $out "placed cells            $placed_cells"
puts $out "synthesised cells       $synth_cells"
if {$synth_cells > 0} {
  puts $out [format "placed to synthesised   %.3f" [expr {double($placed_cells) / $synth_cells}]]
}
puts $out [format "cell area um2           %.1f" $cell_area]
puts $out [format "utilisation             %.3f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out "route usage             $usage"
puts $out "route overflow H/V/all  $overflow"
close $out
