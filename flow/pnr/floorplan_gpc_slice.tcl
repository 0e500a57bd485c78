# Check slice: SRAMs along the south edge, pin edges facing the compare column

set rams [find_macros fakeram_256x64]
if {[llength $rams] != 3} {
  error "expected three fakeram_256x64 in $level, found [llength $rams]"
}
set tag_ram {}
set way_rams {}
foreach ram $rams {
  if {[regexp -nocase {tag} [$ram getName]]} {
    lappend tag_ram $ram
  } else {
    lappend way_rams $ram
  }
}
if {[llength $tag_ram] != 1} {
  error "cannot tell the tag SRAM among [lmap ram $rams {$ram getName}]"
}
lassign $way_rams way0_ram way1_ram
set ram_width [um [[$tag_ram getMaster] getWidth]]

# Outline. From west: way 0 mirrored so that its pins face east, the
# compare column, then the tag SRAM and way 1, both facing west. The gap
# between the tag SRAM and way 1 is two halos wide and carries only way 1's
# pin wires, so it has no rows. The column sits in the western half, which
# leaves the east end of the top's south edge free under the last slice.
set min_column $::env(MIN_COLUMN_WIDTH)
# Two strap steps cover the snapping of way 1 and the tag SRAM below.
partition_outline [expr {3 * $ram_width + 4 * $halo + $min_column + 2 * $strap_step}]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]

# SRAMs flush with the core's south edge, beside the request registers.
# They stand on the 2.16 um step of the M5 straps, so that no strap ends
# half over a supply pin.
set way0_x $core_x0
set way1_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - $ram_width}] $strap_step]}]
set tag_x [expr {$way1_x - [snap_up [expr {$ram_width + 2 * $halo}] $strap_step]}]
place_sram $way0_ram $way0_x $core_y0 MY
place_sram $tag_ram $tag_x $core_y0 R0
place_sram $way1_ram $way1_x $core_y0 R0
set column_x0 [expr {$way0_x + $ram_width + $halo}]
set column_x1 [expr {$tag_x - $halo}]
if {$column_x1 - $column_x0 < $min_column} {
  error "compare column is only [expr {$column_x1 - $column_x0}] um wide"
}
set halo_x $halo
set halo_y $halo

# Check channel on the south edge over the compare column, in the top's
# pin order, so the top's wires run straight down to its own pins
set check_pins [group_pins {
  chk_req_valid chk_req_ready chk_req_addr chk_req_world chk_req_id
  chk_vrd_valid chk_vrd_ready chk_vrd_allow chk_vrd_id
}]
lassign [spread_pins $check_pins south $column_x0 $column_x1] check_x0 check_x1 check_pitch

# Broadcast, miss, invalidation and configuration on the north edge, with
# clock, reset and scan in the middle
set north_pins [group_pins {
  miss_valid miss_ready miss_line
  bcast_valid bcast_inv bcast_line bcast_beat bcast_all bcast_error bcast_stale bcast_data
  inv_done cfg_enable
}]
set common_pins [group_pins {clk rst_n scan_en scan_in scan_out}]
set middle [expr {[llength $north_pins] / 2}]
set north_pins [linsert $north_pins $middle {*}$common_pins]
set die_width [um [[$block getDieArea] xMax]]
lassign [spread_pins $north_pins north $halo [expr {$die_width - $halo}]] north_x0 north_x1 north_pitch

set out [open $reports/2_floorplan_outline.rpt a]
puts $out [format "compare column um     %.3f to %.3f" $column_x0 $column_x1]
puts $out [format "south pins um         %.3f to %.3f, pitch %.3f" $check_x0 $check_x1 $check_pitch]
puts $out [format "north pins um         %.3f to %.3f, pitch %.3f" $north_x0 $north_x1 $north_pitch]
foreach ram [list $way0_ram $tag_ram $way1_ram] {
  set box [$ram getBBox]
  puts $out [format "%-21s %s %s at %.3f %.3f" [[$ram getMaster] getName] [$ram getName] \
    [$ram getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $out
