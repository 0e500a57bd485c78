# Floorplan: outline, macros, pins and taps

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl

# Netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$level eq "gpc_top"} {
  foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/views/$partition.lef
  }
}
read_verilog $level_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set synth_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr synth_cells
  }
}

# Scan flop swap
source $::env(SCAN_SWAP_TCL)

# Area after the swap, macros apart
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Grids in um
set site_width 0.054
set row_height 0.270
set m5_offset 0.012
set m5_pitch 0.048
set strap_step 2.16
set halo $::env(MACRO_HALO)

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc on_m5_track {x} {
  global m5_offset m5_pitch
  return [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
}

# Bits of a port bus from bit 0, or the single port
proc bus_pins {name} {
  set block [ord::get_db_block]
  set single [$block findBTerm $name]
  if {$single ne "NULL"} {
    return [list $single]
  }
  # Bits may carry escaped brackets where synthesis split the port
  set bits {}
  foreach format {{%s[%d]} {%s\[%d\]}} {
    for {set index 0} {[set bit [$block findBTerm [format $format $name $index]]] ne "NULL"} {incr index} {
      lappend bits $bit
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return $bits
}
proc group_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_pins $name]
  }
  return $pins
}

# Pins in the given order along the south or north edge, one every pitch
# from x_start, on M5 tracks
proc place_edge_pins {pins edge x_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? [um [$die yMin]] : [um [$die yMax]]}]
  set x $x_start
  foreach pin $pins {
    place_pin -pin_name [$pin getName] -layer M5 -location [list [on_m5_track $x] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Even spread of pins over a span, each on its nearest M5 track, at least
# two tracks apart
proc spread_pins {pins edge x_min x_max} {
  global m5_pitch
  set count [llength $pins]
  set pitch [expr {($x_max - $x_min) / $count}]
  if {$pitch < 2 * $m5_pitch} {
    error "$count pins do not fit between $x_min and $x_max um"
  }
  set x_start [expr {$x_min + $pitch / 2.0}]
  place_edge_pins $pins $edge $x_start $pitch
  return [list $x_start [expr {$x_start + $pitch * ($count - 1)}] $pitch]
}

# SRAMs by master, told apart by instance name
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Cell and macro area of a synthesised netlist. A flop counts as its scan
# twin, which replaces it at the floorplan.
proc netlist_area {file} {
  set db [ord::get_db]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cell_area 0.0
  set macro_area 0.0
  foreach {line master} [regexp -all -inline -line {^\s+(\w+)\s+\S+\s+\($} $text] {
    regsub {^DFFHQN(x\d+)_} $master {SDFH\1_} master
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      continue
    }
    set area [expr {[um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
    if {[$lib_master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Partition outline. All partitions share one height, chosen so that the
# top's die comes out at the target aspect ratio with every partition at the
# target utilisation. Each width then follows from its own area, widened
# where the macro arrangement needs more.
set core_inset_x 1.08
set core_inset_y 2.16
proc partition_outline {min_core_width} {
  global cell_area macro_area row_height core_inset_x core_inset_y partitions
  global core_width core_height die_width die_height reports level
  set utilisation $::env(UTILISATION)

  # Instances of each partition in the top's netlist
  set channel [open $::env(BUILD_DIR)/gpc_top/1_synth.v]
  set top_text [read $channel]
  close $channel
  set areas {}
  set partition_count 0
  foreach partition $partitions {
    set copies [llength [regexp -all -inline -line "^\\s+$partition\\s" $top_text]]
    set area [tcl::mathop::+ {*}[netlist_area $::env(BUILD_DIR)/$partition/1_synth.v]]
    lappend areas $copies $area
    incr partition_count $copies
  }

  # Die width over height against row height, by bisection
  set fixed_width [expr {($partition_count - 1) * $::env(CHANNEL_WIDTH) \
    + 2 * $::env(EDGE_MARGIN) + 2 * $partition_count * $core_inset_x}]
  set fixed_height [expr {$::env(CORRIDOR_HEIGHT) + $::env(STRIP_HEIGHT)}]
  set low 40.0
  set high 400.0
  for {set step 0} {$step < 40} {incr step} {
    set height [expr {($low + $high) / 2.0}]
    set width $fixed_width
    foreach {copies area} $areas {
      set width [expr {$width + $copies * $area / $utilisation / ($height - 2 * $core_inset_y)}]
    }
    if {$width / ($height + $fixed_height) > $::env(DIE_ASPECT)} {
      set low $height
    } else {
      set high $height
    }
  }
  set core_height [snap_down [expr {$height - 2 * $core_inset_y}] $row_height]
  set area_width [expr {($cell_area + $macro_area) / $utilisation / $core_height}]
  set core_width [expr {max($area_width, $min_core_width)}]

  # Die width on 0.432 um, the common step of sites and M5 tracks, so
  # that the top keeps every partition on both grids
  set die_width [snap_up [expr {$core_width + 2 * $core_inset_x}] 0.432]
  set core_width [expr {$die_width - 2 * $core_inset_x}]
  set die_height [expr {$core_height + 2 * $core_inset_y}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y \
      [expr {$core_inset_x + $core_width}] [expr {$core_inset_y + $core_height}]]
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

  set out [open $reports/2_floorplan_outline.rpt w]
  puts $out "level                 $level"
  puts $out [format "cell area um2         %.1f" $cell_area]
  puts $out [format "macro area um2        %.1f" $macro_area]
  puts $out [format "utilisation target    %.2f" $utilisation]
  puts $out [format "row height um         %.3f for a die of %.2f to 1" $height $::env(DIE_ASPECT)]
  puts $out [format "width for area um     %.3f" $area_width]
  puts $out [format "width for macros um   %.3f" $min_core_width]
  puts $out [format "die um                %.3f x %.3f" $die_width $die_height]
  puts $out [format "core um               %.3f x %.3f" $core_width $core_height]
  puts $out [format "utilisation at start  %.3f" \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
  close $out
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

source $script_dir/floorplan_$level.tcl

# Taps, with rows cut inside the macro halos. Row pieces narrower than a
# column are dropped too, because tapcell leaves them without taps.
tapcell -distance 25 \
  -row_min_width $::env(MIN_COLUMN_WIDTH) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Counts
set out [open $reports/2_floorplan_outline.rpt a]
puts $out "synthesised cells     $synth_cells"
puts $out "pins                  [llength [$block getBTerms]]"
close $out
report_design_area

write_db $level_dir/2_floorplan.odb
