# Global placement, timing driven at SS, then scan stitching

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
read_db $level_dir/2_pdn.odb
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use $dont_use_cells

# Partition ports get a buffer each, so the timing model sees one known
# load and drive at every pin
if {$level ne "gpc_top"} {
  buffer_ports -inputs -outputs
}

# tee takes the command as a list, without substitution inside braces
set placement [list global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
tee -variable placement_log $placement
regexp {Routability final weighted congestion:\s*([0-9.]+)} $placement_log -> congestion

# Scan chains by location
source $::env(SCAN_STITCH_TCL)

estimate_parasitics -placement
set out [open $reports/3_gpl_summary.rpt w]
puts $out "level                 $level"
puts $out "routing congestion    [expr {[info exists congestion] ? $congestion : "not estimated"}]"
puts $out [format "setup wns ns          %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "setup tns ns          %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $out

write_db $level_dir/3_gpl.odb
