# Stage summary and worst paths, shared by the stages after placement

proc slack_ns {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
}

proc tns_ns {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
}

# Slew at register and macro clock pins and at every pin of the tree's cells,
# in ps, worst over the loaded corners
proc clock_slew_ps {} {
  set worst 0.0
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]]} {
      set names {A Y}
    } elseif {[string match ICG* $master]} {
      set names {CLK GCLK}
    } else {
      continue
    }
    foreach name $names {
      lappend pins [sta::find_pin [$inst getName]/$name]
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return [format %.1f $worst]
}

proc placement_counts {} {
  set block [ord::get_db_block]
  set placed_cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + $width * $height}]
    if {![$master isBlock] && $type ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr placed_cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $placed_cells [format %.3f [expr {$area / $core_area}]]]
}

# Summary lines, then any extra lines given as name value pairs
proc write_summary {stage {extra {}}} {
  global level reports corners
  set out [open $reports/${stage}_summary.rpt w]
  puts $out [format "%-26s %s" level $level]
  foreach corner $corners {
    puts $out [format "%-26s %s" "setup wns ns, $corner" [slack_ns $corner max]]
    puts $out [format "%-26s %s" "setup tns ns, $corner" [tns_ns $corner max]]
    puts $out [format "%-26s %s" "hold wns ns, $corner" [slack_ns $corner min]]
    puts $out [format "%-26s %s" "hold tns ns, $corner" [tns_ns $corner min]]
  }
  puts $out [format "%-26s %s" "clock slew ps, worst" [clock_slew_ps]]
  lassign [placement_counts] placed_cells utilisation
  puts $out [format "%-26s %s" "placed cells" $placed_cells]
  puts $out [format "%-26s %s" "utilisation" $utilisation]
  foreach {name value} $extra {
    puts $out [format "%-26s %s" $name $value]
  }
  close $out

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_hold_paths.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_drv.rpt
}
