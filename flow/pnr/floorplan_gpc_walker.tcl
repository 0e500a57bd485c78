# Walker: walk-cache SRAMs at mid-height on the west edge, pin edges facing the lookup logic

set rams [find_macros fakeram7_128x64]
if {[llength $rams] != 2} {
  error "expected two fakeram7_128x64 in $level, found [llength $rams]"
}
lassign $rams way0_ram way1_ram
set ram_width [um [[$way0_ram getMaster] getWidth]]
set ram_height [um [[$way0_ram getMaster] getHeight]]

# Outline. Both ways stand mirrored at the west edge, one above the other
# at mid-height, with their pins facing the lookup logic to the east. Side
# by side across a column they would set the width, and the walker would
# start well below the target utilisation. The AXI4 logic sits below them
# and the intake and fill logic above.
set min_column $::env(MIN_COLUMN_WIDTH)
partition_outline [expr {$ram_width + $halo + $min_column}]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# SRAM rows start on a multiple of 2.16 um, where rows and M4 tracks meet.
# The two halos between the ways carry no rows.
set ram_step [snap_up [expr {$ram_height + 2 * $halo}] 2.16]
set way0_y [snap_down [expr {($core_y0 + $core_y1 - $ram_step - $ram_height) / 2.0}] 2.16]
place_sram $way0_ram $core_x0 $way0_y MY
place_sram $way1_ram $core_x0 [expr {$way0_y + $ram_step}] MY
set halo_x $halo
set halo_y $halo
set column_x0 [expr {$core_x0 + $ram_width + $halo}]
set column_x1 $core_x1

# AXI4 read port on the south edge
set die_width [um [[$block getDieArea] xMax]]
set axi_pins [group_pins {
  axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
  axi_arlock axi_arcache axi_arprot axi_arqos
  axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast
}]
lassign [spread_pins $axi_pins south $halo [expr {$die_width - $halo}]] south_x0 south_x1 south_pitch

# Line requests, fills, invalidation and configuration on the north edge,
# with clock, reset and scan in the middle
set north_pins [group_pins {
  walk_req_valid walk_req_ready walk_req_line
  fill_valid fill_inv fill_line fill_beat fill_all fill_error fill_stale fill_data
  inv_cmd_valid inv_cmd_ready inv_cmd_base inv_cmd_last inv_cmd_seq inv_done
  cfg_gpt_base cfg_pps
}]
set common_pins [group_pins {clk rst_n scan_en scan_in scan_out}]
set middle [expr {[llength $north_pins] / 2}]
set north_pins [linsert $north_pins $middle {*}$common_pins]
lassign [spread_pins $north_pins north $halo [expr {$die_width - $halo}]] north_x0 north_x1 north_pitch

set out [open $reports/2_floorplan_outline.rpt a]
puts $out [format "lookup column um      %.3f to %.3f" $column_x0 $column_x1]
puts $out [format "south pins um         %.3f to %.3f, pitch %.3f" $south_x0 $south_x1 $south_pitch]
puts $out [format "north pins um         %.3f to %.3f, pitch %.3f" $north_x0 $north_x1 $north_pitch]
foreach ram $rams {
  set box [$ram getBBox]
  puts $out [format "%-21s %s %s at %.3f %.3f" [[$ram getMaster] getName] [$ram getName] \
    [$ram getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $out
