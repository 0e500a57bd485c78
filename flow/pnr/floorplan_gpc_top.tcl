# Top: port corridor in the south, the partition row, the top's strip in the north

set slices [find_macros gpc_slice]
set walker [find_macros gpc_walker]
if {[llength $slices] != 4 || [llength $walker] != 1} {
  error "expected four gpc_slice and one gpc_walker, found [llength $slices] and [llength $walker]"
}
set row [list [lindex $slices 0] [lindex $slices 1] $walker [lindex $slices 2] [lindex $slices 3]]

# Outline. Partitions and channels stand on 0.432 um, the common step of
# sites and M5 tracks, so partition pins stay on the top's tracks.
set grid_step 0.432
set channel [snap_down $::env(CHANNEL_WIDTH) $grid_step]
set edge_margin [snap_up $::env(EDGE_MARGIN) $grid_step]
set core_inset_x 0.864
set core_inset_y 1.08
set row_width [expr {-$channel}]
set row_height 0.0
foreach inst $row {
  set master [$inst getMaster]
  set row_width [expr {$row_width + [um [$master getWidth]] + $channel}]
  set row_height [expr {max($row_height, [um [$master getHeight]])}]
}
set die_width [expr {$row_width + 2 * $edge_margin}]
set partition_y [expr {$core_inset_y + [snap_up [expr {$::env(CORRIDOR_HEIGHT) - $core_inset_y}] 0.27]}]
set core_height [snap_up [expr {$partition_y + $row_height + $::env(STRIP_HEIGHT) - 2 * $core_inset_y}] 0.27]
set die_height [expr {$core_height + 2 * $core_inset_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] \
    [expr {$die_height - $core_inset_y}]]
source $platform/openRoad/make_tracks.tcl

# Partitions west to east: slice 0, slice 1, walker, slice 2, slice 3
set x $edge_margin
foreach inst $row {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + $channel}]
}

# Rows in the channels and beside the row are cut, so the top's cells sit
# only in the corridor and the strip and the channels carry wires alone.
# One row is cut above and below the row too: a rail on a row's edge would
# otherwise lie half inside a partition's M2 obstruction.
set halo_x $channel
set halo_y 0.27

# Low layers closed beside the partitions
# Nets across the row climbed the channels on M3 or M5, and 140 um of
# either gave 330 to 450 ps of slew at the far end (limit 320), where no
# repeater can stand. M2 to M6 are closed in the channels and the two edge
# columns, reaching 1 um into the partitions, whose own obstructions leave
# their outer tracks free. The crossings then take M7, with a third less
# resistance than M5. The partitions have no pins on their sides, and both
# ends of the row stay open for the turns into the corridor and the strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge [ord::microns_to_dbu 1.0]
set channel_margin [ord::microns_to_dbu 3.0]
set row_bottom [expr {[[[lindex $row 0] getBBox] yMin] + $channel_margin}]
set row_top [expr {[[[lindex $row 0] getBBox] yMax] - $channel_margin}]
set gaps [list [$core xMin]]
foreach inst $row {
  lappend gaps [expr {[[$inst getBBox] xMin] + $edge}] [expr {[[$inst getBBox] xMax] - $edge}]
}
lappend gaps [$core xMax]
foreach {west east} $gaps {
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $west $row_bottom $east $row_top
  }
}

# The corridor's sites east of the walker stay free for the repeaters of
# the next stepping's AXI4 bus, which moves to the east end of the edge
set walker_box [$walker getBBox]
set b0_x0 [um [$walker_box xMax]]
create_blockage -soft -region [list $b0_x0 $core_inset_y [expr {$die_width - $core_inset_x}] $partition_y]

# Partition outputs that the top leaves unread (the walker's copies of the
# fixed AR fields, which the top ties itself) come off their nets, so that
# no net with a driver alone is left to the router. Each of those pins has
# a net and a tie cell of its own inside the walker.
set unread_outputs 0
foreach inst $row {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr unread_outputs
    }
  }
}
puts "partition outputs left open: $unread_outputs"

# Pin x of a top port: that of the partition pin on its net. The fixed AR
# fields are tied at the top, and go under the walker's open pins of the
# same name.
proc partition_pin_x {port} {
  global walker
  set net [$port getNet]
  set iterms [$net getITerms]
  set open_pin [$walker findITerm [$port getName]]
  if {$open_pin ne "NULL"} {
    lappend iterms $open_pin
  }
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    }
  }
  error "port [$port getName] reaches no partition pin"
}

proc place_under_partition {pins} {
  set x_min 1e9
  set x_max -1e9
  foreach pin $pins {
    set x [partition_pin_x $pin]
    place_edge_pins [list $pin] south $x 0
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
  }
  return [list $x_min $x_max]
}

# Check channels, each straight under its slice's pins, in the slice's order
set out [open $reports/2_floorplan_outline.rpt w]
puts $out "level                 $level"
puts $out [format "die um                %.3f x %.3f, %.2f to 1" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts $out [format "corridor um           %.3f" $partition_y]
puts $out [format "partition row um      %.3f" $row_height]
puts $out [format "strip um              %.3f" [expr {$die_height - $partition_y - $row_height}]]
puts $out [format "channels um           %.3f" $channel]
foreach inst $row {
  set box [$inst getBBox]
  puts $out [format "%-21s %s at %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
    [um [$box xMin]] [um [$box yMin]]]
}
foreach index {0 1 2 3} {
  set pins [group_pins [lmap name {
    req_valid req_ready req_addr req_world req_id vrd_valid vrd_ready vrd_allow vrd_id
  } {string cat chk $index _ $name}]]
  set span($index) [place_under_partition $pins]
}

# AXI4 read port under the walker
set span(axi) [place_under_partition [group_pins {
  axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
  axi_arlock axi_arcache axi_arprot axi_arqos
  axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast
}]]

# Invalidation, then clock and reset to its west, packed against the AXI4
# group, so they rise through the channel west of the walker
set pitch [expr {3 * $m5_pitch}]
set inv_pins [group_pins {inv_req_valid inv_req_ready inv_req_base inv_req_last inv_ack_valid inv_ack_ready}]
set inv_x0 [expr {[lindex $span(axi) 0] - $pitch * [llength $inv_pins]}]
place_edge_pins $inv_pins south $inv_x0 $pitch
set clock_x0 [expr {$inv_x0 - 4 * $pitch}]
place_edge_pins [group_pins {clk rst_n}] south $clock_x0 $pitch
if {$clock_x0 <= [lindex $span(1) 1]} {
  error "clock, reset and invalidation pins overlap the chk1 pins"
}

# Ring, ring clock and reset, and scan on the west edge from the north end,
# beside the ring node in the strip
set west_pins [group_pins {
  ring_in_valid ring_in_data ring_out_valid ring_out_data ring_clk ring_rst_n
  scan_en scan_in scan_out
}]
set y [expr {$die_height - $core_inset_y - 0.5}]
set west_pitch [expr {6 * 0.064}]
foreach pin $west_pins {
  place_pin -pin_name [$pin getName] -layer M6 -location [list 0 $y] \
    -pin_size {0.192 0.032} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

puts $out [format "chk pins um           %s" [lmap index {0 1 2 3} {
  format "%.1f-%.1f" {*}$span($index)}]]
puts $out [format "axi pins um           %.1f-%.1f" {*}$span(axi)]
puts $out [format "inv pins um           %.1f-%.1f" $inv_x0 [lindex $span(axi) 0]]
puts $out [format "free east end um      %.1f" [expr {$die_width - [lindex $span(3) 1]}]]
puts $out [format "west pins um          %.1f-%.1f" [expr {$y + $west_pitch}] \
  [expr {$die_height - $core_inset_y - 0.5}]]
close $out
