# b0 trial: AXI4 pins moved to the east end of the south edge on the a0 placement

set pnr_dir [file normalize [file join [file dirname [info script]] .. flow pnr]]
source $pnr_dir/setup.tcl
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# As the placement stage reads it
read_db $level_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Port groups
set block [ord::get_db_block]
set die [$block getDieArea]
set axi_bterms {}
set south_other_x {}
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    lappend axi_bterms $bterm
  } elseif {[[$bterm getBBox] yMin] == [$die yMin]} {
    lappend south_other_x [[$bterm getBBox] xMax]
  }
}
if {$axi_bterms eq {}} {
  error "no axi_* ports"
}
set groups {}
foreach {label pattern} {axi axi_* chk0 chk0_* chk1 chk1_* chk2 chk2_* chk3 chk3_*} {
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {[llength $ports]} {
      lappend groups "$label [string range $direction 0 end-3]" $ports
    }
  }
}
set all_inputs [get_ports -filter "direction == input" {axi_* chk*}]
set all_outputs [get_ports -filter "direction == output" {axi_* chk*}]

# Worst setup path of a port set, or "none" where no path is constrained
proc worst_path {from_or_to ports} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max $from_or_to $ports -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}
proc port_slack {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set path_end [worst_path $side $port]
  if {$path_end eq ""} {
    return "none"
  }
  return [format "%.1f" [get_property $path_end slack]]
}

# Slack of every port, the worst of each group and the ten worst paths
proc report_ports {mode} {
  global groups all_inputs all_outputs trial_dir group_slack port_slacks
  foreach {label ports} $groups {
    set side [expr {[string match *in $label] ? "-from" : "-to"}]
    set path_end [worst_path $side $ports]
    set group_slack($mode,$label) [expr {$path_end eq "" ? "none" : [format "%.1f" [get_property $path_end slack]]}]
  }
  foreach port [concat $all_inputs $all_outputs] {
    set port_slacks($mode,[get_full_name $port]) [port_slack $port]
  }
  # Path ends live only until the next search, so the inputs' and outputs'
  # shares of the ten are counted first and then reported
  set slacks {}
  foreach side {-from -to} ports [list $all_inputs $all_outputs] {
    foreach path_end [find_timing_paths -path_delay max $side $ports -group_path_count 10] {
      lappend slacks [list [get_property $path_end slack] $side]
    }
  }
  set worst [lrange [lsort -real -index 0 $slacks] 0 9]
  set paths $trial_dir/${mode}_paths.rpt
  close [open $paths w]
  foreach side {-from -to} ports [list $all_inputs $all_outputs] {
    set count [llength [lsearch -all -index 1 -exact $worst $side]]
    if {$count > 0} {
      report_checks -path_delay max $side $ports -group_path_count $count \
        -fields {slew cap fanout} -digits 1 >> $paths
    }
  }

  # Worst AXI4 path each way
  report_checks -path_delay max -from [get_ports -filter "direction == input" axi_*] \
    -fields {slew cap fanout} -digits 1 > $trial_dir/${mode}_axi_paths.rpt
  report_checks -path_delay max -to [get_ports -filter "direction == output" axi_*] \
    -fields {slew cap fanout} -digits 1 >> $trial_dir/${mode}_axi_paths.rpt
  puts "$mode worst port slack ps: [lmap {label ports} $groups {string cat $label " " $group_slack($mode,$label)}]"
}

report_ports a0_func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $trial_dir/a0_drv.rpt

# Cells before the move
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state]
set cell_limit [expr {int(0.05 * [dict size $before])}]

# Free region east of the last other south pin, one pitch a pin, on M5 tracks
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set free_x0 [tcl::mathfunc::max {*}$south_other_x]
set free_x1 [$die xMax]
set pin_count [llength $axi_bterms]
set pitch [expr {double($free_x1 - $free_x0) / $pin_count}]
if {$pitch < 2 * $track_step} {
  error "$pin_count axi_* pins do not fit in [um [expr {$free_x1 - $free_x0}]] um"
}
puts [format "free region um          %.3f-%.3f, %d pins every %.3f um" \
  [um $free_x0] [um $free_x1] $pin_count [um [expr {round($pitch)}]]]

# Pins keep the layer, size and west-to-east order they have in a0
set ordered [lsort -integer -index 0 [lmap bterm $axi_bterms {list [centre_x $bterm] $bterm}]]
set index 0
set last_track -1
foreach entry $ordered {
  set bterm [lindex $entry 1]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set size [list [um [$box getDX]] [um [$box getDY]]]
  set x [expr {$free_x0 + $pitch * ($index + 0.5)}]
  set track [expr {round(($x - $track_origin) / double($track_step))}]
  if {$track <= $last_track} {
    error "[$bterm getName] falls on the track of the pin before"
  }
  set last_track $track
  set x [expr {$track_origin + $track * $track_step}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] [um [$die yMin]]] \
    -pin_size $size -force_to_die_boundary
  incr index
}
set moved_span [format "%.1f-%.1f" [um [centre_x [lindex $ordered 0 1]]] \
  [um [centre_x [lindex $ordered end 1]]]]
set ordered_after [lsort -integer -index 0 [lmap bterm $axi_bterms {list [centre_x $bterm] $bterm}]]
if {[lmap entry $ordered_after {lindex $entry 1}] ne [lmap entry $ordered {lindex $entry 1}]} {
  error "axi_* pin order changed in the move"
}
puts "axi pins um             $moved_span"

estimate_parasitics -placement
report_ports moved_func_unrepaired

# Only the moved nets and their own cells may change
set new_nets {}
foreach bterm $axi_bterms {
  dict set new_nets [[$bterm getNet] getName] 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}

# Repair against b0 constraints
read_sdc $::env(SDC_B0)
estimate_parasitics -placement
# An empty length leaves the wire limit to the slew and load checks
if {![info exists ::env(MAX_WIRE_LENGTH)] || $::env(MAX_WIRE_LENGTH) eq ""} {
  repair_design -verbose
} else {
  repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH)
}

# Legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}

# Cells added, resized or moved
set after [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  lassign $state new_master new_x new_y
  if {$master ne $new_master} {
    incr resized
  } elseif {$x != $new_x || $y != $new_y} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $before] {
  if {[dict exists $after $name]} continue
  set name
}]]
set touched [expr {$added + $resized + $moved + $removed}]
if {$touched > $cell_limit} {
  puts "cells touched $touched exceed the ECO limit of $cell_limit"
}

# Timing in b0, then a0 constraints on the same cells
estimate_parasitics -placement
report_ports b0_func_b0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $trial_dir/b0_drv.rpt
read_sdc $::env(SDC_FUNC)
report_ports b0_func

write_db $trial_dir/b0_trial.odb

# Cross-check on global-route parasitics, as the placement stage does
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_log [list global_route -verbose -allow_congestion]
set overflow "unknown"
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+\s*/\s*\d+\s*/\s*\d+)} $route_log -> overflow
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $trial_dir/b0_grt_drv.rpt
report_ports b0_func_grt
read_sdc $::env(SDC_B0)
report_ports b0_func_b0_grt

# Summary
set modes {a0_func moved_func_unrepaired b0_func b0_func_b0 b0_func_grt b0_func_b0_grt}
set out [open $trial_dir/b0_trial_summary.rpt w]
puts $out [format "axi pins um             %s, %d pins" $moved_span $pin_count]
puts $out [format "cells before            %d" [dict size $before]]
puts $out [format "cells added             %d" $added]
puts $out [format "cells resized           %d" $resized]
puts $out [format "cells moved             %d" $moved]
puts $out [format "cells removed           %d" $removed]
puts $out [format "cells touched, limit    %d of %d" $touched $cell_limit]
puts $out "route overflow H/V/all $overflow"
foreach stage {a0 b0 b0_grt} {
  set channel [open $trial_dir/${stage}_drv.rpt]
  set text [read $channel]
  close $channel
  set axi_lines [regexp -all -inline -line {^\S*axi_\S*\s.*VIOLATED.*$} $text]
  puts $out [format "drv violators %-9s %d, %d on axi_* nets" $stage \
    [regexp -all {VIOLATED} $text] [llength $axi_lines]]
}
puts $out ""
puts $out [format "%-12s %s" "port group" [join [lmap mode $modes {format %22s $mode}] ""]]
foreach {label ports} $groups {
  puts $out [format "%-12s %s" $label [join [lmap mode $modes {format %22s $group_slack($mode,$label)}] ""]]
}
close $out

set out [open $trial_dir/b0_port_slack.rpt w]
puts $out [format "%-20s %s" port [join [lmap mode $modes {format %22s $mode}] ""]]
foreach port [concat $all_inputs $all_outputs] {
  set name [get_full_name $port]
  puts $out [format "%-20s %s" $name [join [lmap mode $modes {format %22s $port_slacks($mode,$name)}] ""]]
}
close $out

puts "cells touched $touched of $cell_limit (added $added, resized $resized, moved $moved, removed $removed)"
