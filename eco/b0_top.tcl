# Revision b0 of the top: the AXI4 read port moves to the east end of the south edge

set pnr_dir [file normalize [file join [file dirname [info script]] .. flow pnr]]
source $pnr_dir/corners.tcl
source $pnr_dir/summary.tcl
set start_db $::env(START_DB)
file mkdir $level_dir/logs

read_db $start_db
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(LAYER_ADJUSTMENT)
set block [ord::get_db_block]

# Parasitics in a session of their own on a copy, as the a0 ECO stage does,
# because extract_parasitics drops the router's patches from the database
proc extract {spef} {
  global corners level_dir pnr_dir
  set copy $level_dir/b0_extract.odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit $pnr_dir/extract.tcl \
    > $level_dir/logs/b0_extract.log 2>@1
  file delete $copy
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

extract $level_dir/b0_start.spef

# b0 constraints after the parasitics, as sign-off reads them. Scan enable
# is left free so that shift paths keep their hold repair, and is timed for
# setup in shift mode only.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_B0)
set_false_path -setup -from [get_ports scan_en]

# Port groups, and the share of each partition's port budget that the top
# may take in b0: the partition's outside share less the b0 budget at the
# top's pins. The walker's AXI4 outputs keep less inside than its inputs.
set groups {}
foreach {label pattern input_pct output_pct top_pct} {
  axi axi_* 80 84 55
  chk0 chk0_* 70 70 50 chk1 chk1_* 70 70 50 chk2 chk2_* 70 70 50 chk3 chk3_* 70 70 50
} {
  foreach direction {input output} partition_pct [list $input_pct $output_pct] {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {[llength $ports]} {
      set group "$label [string range $direction 0 end-3]"
      lappend groups $group $ports
      set top_allowance($group) [expr {($partition_pct - $top_pct) * 943 / 100.0}]
    }
  }
}

proc worst_path {side ports} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max $side $ports -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Delay in ps between a port and the partition pin on its worst path
proc top_share {path_end} {
  set port_arrival ""
  set partition_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set port_arrival $arrival
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set partition_arrival $arrival
    }
  }
  if {$port_arrival eq "" || $partition_arrival eq ""} {
    return ""
  }
  return [expr {abs($port_arrival - $partition_arrival)}]
}

# Worst slack of each group, and the largest top share over its ports
proc report_groups {stage} {
  global groups group_slack group_share
  foreach {label ports} $groups {
    set side [expr {[string match *in $label] ? "-from" : "-to"}]
    set path_end [worst_path $side $ports]
    set group_slack($stage,$label) [expr {$path_end eq "" ? "none" : [format %.1f [get_property $path_end slack]]}]
    set share 0.0
    foreach port $ports {
      set path_end [worst_path $side $port]
      if {$path_end ne ""} {
        set port_share [top_share $path_end]
        if {$port_share ne "" && $port_share > $share} {
          set share $port_share
        }
      }
    }
    set group_share($stage,$label) [format %.1f $share]
  }
}

write_summary b0_start
report_groups start
set setup_start [slack_ns SS max]
set hold_start [slack_ns FF min]

# Place and master of every cell that sign-off counts, and the clock cells
proc counted {master} {
  return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
proc cell_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[counted [$inst getMaster]]} {
      dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $cells
}
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $cells
}
proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}
set cells_start [cell_state]
set clock_cells_start [clock_cells]
set cell_limit [expr {int($::env(B0_CELL_SHARE) * [dict size $cells_start])}]

# The tree is frozen, so its cells and nets stay out of every repair
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
dict for {name place} $clock_cells_start {
  [$block findInst $name] setDoNotTouch 1
}

set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L SL} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Nets of pins that the router found without an access point in an
# earlier run (see eco/b0_top.sh), routed again with the touched ones
set no_access {}
if {[file exists $level_dir/b0_no_access.txt]} {
  set channel [open $level_dir/b0_no_access.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict lappend no_access {*}$line
    }
  }
  close $channel
}

# Legalise new and resized cells around the others, remove the wires of
# every net whose pins changed or whose cells changed, and route them again
proc reroute {round cells_before nets_before extra_nets} {
  global block cells_start cell_limit fill_cells no_access level_dir reports
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] end] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Stop before hours of routing when the round has gone past the limit
  set touched_cells [count_changes $cells_start [cell_state]]
  if {[tcl::mathop::+ {*}[lrange $touched_cells 0 2]] > $cell_limit} {
    error "eco round $round: [join $touched_cells /] cells added/resized/moved/removed, above the limit of $cell_limit"
  }

  set touched $extra_nets
  set nets_after [net_pins]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [cell_state] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  if {[dict exists $no_access $round]} {
    foreach name [dict get $no_access $round] {
      if {[$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
        dict set touched $name 1
        puts "eco round $round: $name routed again, a pin of it had no access point"
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $touched] nets to reroute"
  global_route -end_incremental

  # A pin without an access point stops the router (DRT-1231), also on a
  # net that the round did not touch. The run then ends with exit code 3
  # and the pins' nets in b0_no_access.txt, and its driver starts it again,
  # because the router does not recover within the session.
  if {[catch {tee -variable route_log [list detailed_route \
    -output_drc $reports/b0_drc.rpt \
    -or_seed 7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1]} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* "$message $route_log"] || $pins eq {}} {
      error $message
    }
    set channel [open $level_dir/b0_no_access.txt a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      if {$slash < 0} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      }
      puts $channel [list $round [$net getName]]
      puts "eco round $round: no access point on $pin (net [$net getName])"
    }
    close $channel
    exit 3
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  extract $level_dir/b0_round_$round.spef
  return [dict size $touched]
}

# Cells added, resized, moved and removed between two states
proc count_changes {before after} {
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old end] ne [lindex $state end]} {
      incr resized
    } elseif {$old ne $state} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $resized $moved $removed]
}

proc failing {} {
  global corners
  foreach corner $corners {
    foreach side {max min} {
      if {[slack_ns $corner $side] < 0} {
        return 1
      }
    }
  }
  return 0
}

# Round 1: the pin move and the repair of the moved nets
set rounds 1
set cells_before [cell_state]
set nets_before [net_pins]
remove_fillers
global_route -start_incremental

# Free stretch east of the last other south pin, one pitch a pin, on M5
# tracks
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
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
if {[llength $axi_bterms] != 220} {
  error "expected 220 axi_* ports, found [llength $axi_bterms]"
}
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set free_x0 [tcl::mathfunc::max {*}$south_other_x]
set free_x1 [$die xMax]
set pin_count [llength $axi_bterms]
set pitch [expr {double($free_x1 - $free_x0) / $pin_count}]
if {$pitch < 2 * $track_step} {
  error "$pin_count axi_* pins do not fit in [um [expr {$free_x1 - $free_x0}]] um"
}

# Pins keep their layer, size and west-to-east order. Each is taken off its
# net and put back, so that the incremental global route sees the net
# change, and its old wire goes.
set ordered [lsort -integer -index 0 [lmap bterm $axi_bterms {list [centre_x $bterm] $bterm}]]
set span_start [format "%.1f-%.1f" [um [centre_x [lindex $ordered 0 1]]] [um [centre_x [lindex $ordered end 1]]]]
set index 0
set last_track -1
set moved_nets {}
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
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $bterm disconnect
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] [um [$die yMin]]] \
    -pin_size $size -force_to_die_boundary
  $bterm connect $net
  dict set moved_nets [$net getName] 1
  incr index
}
set ordered_after [lsort -integer -index 0 [lmap bterm $axi_bterms {list [centre_x $bterm] $bterm}]]
if {[lmap entry $ordered_after {lindex $entry 1}] ne [lmap entry $ordered {lindex $entry 1}]} {
  error "axi_* pin order changed in the move"
}
set span_b0 [format "%.1f-%.1f" [um [centre_x [lindex $ordered 0 1]]] [um [centre_x [lindex $ordered end 1]]]]
puts "axi pins um: $span_start in a0, $span_b0 in b0"

# Hold buffers behind the moved inputs
# The a0 rounds put a hold buffer or hold cell between most AXI4 inputs
# and the walker. From the east end the corridor run alone is
# over 100 ps of wire, and the first b0 run on the final a0 database missed
# setup on these inputs by up to 36 ps, the buffer's delay included. Each
# such buffer goes, and its load joins the port's net. The rounds repair
# hold again where it is needed.
set removed_holds 0
foreach bterm $axi_bterms {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^hold\d+$} [$buffer getName]] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    continue
  }
  set buffered_net [[$buffer findITerm Y] getNet]
  if {[llength [$buffered_net getBTerms]]} {
    continue
  }
  foreach iterm [$buffered_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set wire [$buffered_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
  incr removed_holds
}
puts "axi inputs: $removed_holds hold buffers removed"

# Repair of the moved nets alone, on placement estimates, since their
# extracted parasitics are those of the old short wires. Every other net
# and every cell off the moved nets is held.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $moved_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set moved_net_cells {}
dict for {name unused} $moved_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set moved_net_cells [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && ![dict exists $moved_net_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
if {$::env(B0_MAX_WIRE_LENGTH) eq ""} {
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin -verbose
} else {
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin -verbose \
    -max_wire_length $::env(B0_MAX_WIRE_LENGTH)
}
foreach object $held {
  $object setDoNotTouch 0
}

# Tie-fed port drivers
# repair_design leaves nets that carry a constant alone, so the BUFx2 cells
# that drive the fixed AR fields from tie cells kept up to 397 ps of slew
# on the corridor run in the first trial (limit 320). They take the size of
# the port buffers.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm $axi_bterms {
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![string match BUFx2_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster $port_buffer
      puts "eco round 1: [$inst getName] on [$bterm getName] up to BUFx4"
      break
    }
  }
}
set rerouted [reroute 1 $cells_before $nets_before $moved_nets]
write_summary b0_round_1

# Repeaters on long moved inputs
# From the east end each AXI4 input runs about 190 um of wire between its
# port buffer and the walker's input buffer, 165 ps at SS in the first b0
# run, and with the hold buffers gone the inputs still missed by up to
# 34 ps. The longest net of an input's chain gets one BUFx12f halfway,
# when that net spans more than 100 um and the input has less than 25 ps
# of slack. Flat timing has read paths into the partitions up to 21 ps
# worse than the top reads them through the timing models.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc repeat_long_inputs {} {
  global axi_bterms
  set count 0
  foreach bterm $axi_bterms {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [$bterm getNet]
    set longest ""
    set longest_span 0
    set end ""
    while {$end eq ""} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set to [pin_xy $load]
      set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$span > $longest_span} {
        set longest_span $span
        set longest [list $net $from $to]
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        set end $load
      } elseif {![string match BUF* [[$inst getMaster] getName]]} {
        break
      } else {
        set output [$inst findITerm Y]
        set from [pin_xy $output]
        set net [$output getNet]
      }
    }
    if {$end eq "" || [ord::dbu_to_microns $longest_span] <= 100.0} {
      continue
    }
    set slack [get_property [get_pins [[$end getInst] getName]/[[$end getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack >= 25.0} {
      continue
    }
    lassign $longest net from to
    set x [ord::dbu_to_microns [expr {([lindex $from 0] + [lindex $to 0]) / 2}]]
    set y [ord::dbu_to_microns [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name b0_repeater_$count -net_name b0_repeater_net_$count
    puts [format "eco round 2: %s at %.1f ps, repeater at (%.1f, %.1f) on %s, %.0f um" [$bterm getName] $slack \
      $x $y [$net getName] [ord::dbu_to_microns $longest_span]]
    incr count
  }
  return $count
}

# Further rounds as in the a0 ECO stage: sizing and hold buffers on the
# extracted parasitics, at least one after the pin move and more while
# func_b0 still fails. Setup is repaired to the a0 top's ECO margin of
# 40 ps (flow/route.mk, final-gpc_top), for the same reason: flat timing
# counts the port budgets from the mean clock arrival over every register,
# the partitions' included, which lies later than the top's own registers.
# With the flow's 5 ps, one b0 input path into a top register
# (chk1_vrd_ready into u_regs.check_taken_q[1]) met by 16.5 ps here and
# missed by 6.0 ps in flat timing (runs/release_1.1.rst, "b0, second run").
set b0_setup_margin 40
while {($rounds == 1 || [failing]) && $rounds < $::env(B0_ROUNDS)} {
  incr rounds
  set cells_before [cell_state]
  set nets_before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {[catch {
    if {$rounds == 2} {
      puts "eco round 2: repeaters on long inputs: [repeat_long_inputs]"
    }
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    repair_timing -setup -setup_margin $b0_setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_hold $::env(HOLD_MARGIN)
  } message]} {
    puts "eco round $rounds: repair stopped: $message"
  }
  set rerouted [reroute $rounds $cells_before $nets_before {}]
  write_summary b0_round_$rounds
  if {$rerouted == 0} {
    break
  }
}
report_groups b0

# Clock cells that the ECO changed, which must be none
set clock_cells_b0 [clock_cells]
set clock_changes 0
set out [open $reports/b0_clock_cells.rpt w]
puts $out "Clock cells changed by the b0 ECO of $level (name, a0, b0)"
dict for {name place} $clock_cells_b0 {
  if {![dict exists $clock_cells_start $name]} {
    puts $out "$name added: $place"
    incr clock_changes
  } elseif {[dict get $clock_cells_start $name] ne $place} {
    puts $out "$name: [dict get $clock_cells_start $name] -> $place"
    incr clock_changes
  }
}
dict for {name place} $clock_cells_start {
  if {![dict exists $clock_cells_b0 $name]} {
    puts $out "$name removed: $place"
    incr clock_changes
  }
}
puts $out "clock cells changed: $clock_changes of [dict size $clock_cells_b0]"
close $out

set violations 0
if {[file exists $reports/b0_drc.rpt]} {
  set channel [open $reports/b0_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def

# Summary
lassign [count_changes $cells_start [cell_state]] added resized moved removed
set start_cells [dict size $cells_start]
set share [expr {100.0 * ($added + $resized + $moved) / $start_cells}]
write_summary b0_final [list \
  "start database" $start_db \
  "axi pins um, a0" $span_start \
  "axi pins um, b0" $span_b0 \
  "eco rounds" $rounds \
  "start cells" $start_cells \
  "cells added" $added \
  "cells resized" $resized \
  "cells moved" $moved \
  "cells removed" $removed \
  "cells changed pct" [format %.2f $share] \
  "cells changed limit" $cell_limit \
  "clock cells changed" $clock_changes \
  "router violations" $violations \
  "setup wns ns, SS, a0" $setup_start \
  "hold wns ns, FF, a0" $hold_start]

set out [open $reports/b0_ports.rpt w]
puts $out "Worst func_b0 setup slack of each port group in ps, a0 pins and b0 pins, and the"
puts $out "largest delay between a port and its partition pin against what the partition's"
puts $out "own budget leaves to the top"
puts $out [format "%-10s %10s %10s %12s %12s %10s" group "slack a0" "slack b0" "top ps a0" "top ps b0" "allowed"]
foreach {label ports} $groups {
  puts $out [format "%-10s %10s %10s %12s %12s %10.1f" $label $group_slack(start,$label) $group_slack(b0,$label) \
    $group_share(start,$label) $group_share(b0,$label) $top_allowance($label)]
}
close $out
puts "cells added $added, resized $resized, moved $moved, removed $removed: [format %.2f $share]% of $start_cells"
