# Repair on extracted parasitics of the routed block, then reroute what moved

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corners.tcl
source $script_dir/summary.tcl
source $script_dir/ports.tcl
read_db $level_dir/5_route.odb
set_thread_count $::env(ROUTE_THREADS)
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(LAYER_ADJUSTMENT)
set block [ord::get_db_block]

# Non-default rules off
# The detailed router reads the tree's routed wires back without the
# tapering that it drew at their pins, and then finds every rule-bearing
# net's pin access too close to the rails: 235 spacing violations at the
# slice's clock gates, none fixed in the ECO's route. The wires stay as
# drawn; a net routed again here is routed with the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "nets taken off their non-default rule: $ndr_nets"
if {$level ne "gpc_top"} {
  name_port_nets
}

# One extraction serves both corners, since the kit has one set of rules.
# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own on a copy written here.
proc extract {spef} {
  global corners level_dir script_dir
  set copy $level_dir/6_eco_extract.odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit $script_dir/extract.tcl \
    > $level_dir/logs/6_eco_extract.log 2>@1
  file delete $copy
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
extract $level_dir/5_route.spef

# Constraints after the parasitics, as sign-off reads them, so that the
# budgets' reference register is measured on the extracted tree
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Scan enable is timed for setup in shift mode only
set_false_path -setup -from [get_ports scan_en]
write_summary 6_eco_before

# Clock leaves. Sign-off holds the clock slew at register pins to 60 ps at
# TT, where the slew came out 0.9 of that at SS (75 against 84 ps on a
# slice's pending-buffer leaf, a BUFx8 on 75 um of wire). A leaf buffer whose
# registers see more than 66 ps at SS takes the next size up. A partition's
# clock pin is no register of this level, and a net that reaches one is
# left as the tree stage balanced it: its slew is part of the partition's
# insertion delay, which the top's tree was built against.
set clock_leaf_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc slow_clock_leaves {} {
  global clock_leaf_sizes
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 66.0} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    set net [$db_pin getNet]
    set reaches_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set reaches_block 1
      }
    }
    if {$reaches_block} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set size [lsearch $clock_leaf_sizes [[$inst getMaster] getName]]
      if {[$iterm isOutputSignal] && $size >= 0 && $size < [llength $clock_leaf_sizes] - 1 && $inst ni $leaves} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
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
  return [expr {[llength [slow_clock_leaves]] > 0}]
}

# Pins of each signal net, and place and master of each cell
proc snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $nets $cells]
}

set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L SL} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Clock cells as the tree stage left them: every cell that drives a net
# of the clock network. The next stepping freezes the tree from this
# stage's database on, so what the rounds change in it is written down.
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}
set clock_cells_before [clock_cells]

# Pins that the detailed router found without an access point in an
# earlier run of this stage: their nets are routed again with the touched
# ones of the same round (see the stage's driver, 6_eco.sh)
set no_access {}
if {[file exists $level_dir/6_eco_no_access.txt]} {
  set channel [open $level_dir/6_eco_no_access.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict lappend no_access {*}$line
    }
  }
  close $channel
}
set no_access_nets 0

# Top: strong drivers on nets across the partition row
# A net between the corridor and the strip runs 130 um or more on M7,
# where no repeater can stand. The tree stage gives such nets a BUFx12f at
# their driver, but later repair put a BUFx2 ("wire" buffer) ahead of one
# of them, and sign-off read 402 ps of slew at its far end (fourth pass,
# limit 320). Every buffer that drives such a net takes the strong size.
proc row_crossing_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $ys] < 2} {
      continue
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set master [[$driver getMaster] getName]
    if {$span > 60.0 && [regexp {^BUFx(2|3|4|5|6)} $master]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Top: port registers clocked early
# Sign-off holds the clock of every register on a port path within 5% of
# the period (47 ps) of those registers' mean. On the fourth pass one
# register of the register file came 54 ps early there, and 41 ps by the
# flow's own reading, which runs about a quarter shorter. A register more
# than 28 ps ahead of the mean by the flow's reading gets a buffer ahead of
# its clock pin, about 20 ps. Partition clock pins are clocked early by
# design and stay out of the mean.
proc port_path_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|scan_en|rst_n|ring_rst_n)$} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000] {
    set start [get_property $path_end startpoint]
    # rst_n into axi_arvalid starts at a port, not at a register
    if {[get_property $start is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $start]] 1
  }
  return $cells
}

proc delay_early_port_registers {} {
  set registers [port_path_registers]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || ![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $pin $arrival]
    }
  }
  if {$arrivals eq {}} {
    error "no register on a port path of clk"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  puts [format "registers on port paths of clk: %d, mean clock arrival %.1f ps" [llength $arrivals] $mean]
  set delayed 0
  foreach item $arrivals {
    lassign $item pin arrival
    if {$mean - $arrival <= 28.0} {
      continue
    }
    puts [format "eco round 1: %s clocked %.1f ps ahead of the mean, one clock buffer" \
      [get_full_name $pin] [expr {$mean - $arrival}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr delayed
  }
  return $delayed
}

# Partitions: a buffer behind every input that meets logic
# Sign-off wants a buffer between each input and the logic it feeds. The
# tree stage gives one to inputs that reach a register directly, and the
# others had one only where hold repair happened to put a buffer: with the
# kit's hold cells, the walker's axi_arready met a NOR2 directly.
proc buffer_bare_inputs {} {
  set count 0
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in {clk scan_en}} {
      continue
    }
    set net [$port getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$port getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    puts "eco round 1: $name meets logic, one buffer at its pin"
    incr count
  }
  return $count
}

# Slew and capacitance margin of the rounds' design repair. The walker's
# fourth-pass layout had a BUFx10 net with 65 loads at 317 ps at SS and
# 328 ps at FF in sign-off (limit 320), which the flow's own extraction put
# within the limit. The first round repairs to 90% of the limits at least,
# and runs even where timing is met.
set eco_margin [expr {max($repair_margin, 10)}]

set rounds 0
while {($rounds == 0 || [failing]) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  lassign [snapshot] nets_before cells_before

  remove_fillers
  global_route -start_incremental
  # Sizing, Vt and pin swaps only: rebuffering and buffer removal read the
  # global route's tree of each net, which a routed database no longer
  # matches (RSZ-0074 on the first routed slice). A round whose repair
  # still stops on it is routed with what it changed, and is the last.
  set stopped 0
  if {[catch {
    if {$rounds == 1} {
      if {$level eq "gpc_top"} {
        puts "eco round 1: port registers given a clock buffer: [delay_early_port_registers]"
      } else {
        puts "eco round 1: inputs given a buffer: [buffer_bare_inputs]"
      }
      repair_design -slew_margin $eco_margin -cap_margin $eco_margin
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_hold $::env(HOLD_MARGIN)
  } message]} {
    puts "eco round $rounds: repair stopped: $message"
    set stopped 1
  }
  # After repair, which puts its own small buffers on long wires
  if {$level eq "gpc_top"} {
    foreach driver [row_crossing_drivers] {
      set old_master [[$driver getMaster] getName]
      $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      puts "eco round $rounds: [$driver getName] drives across the row, $old_master up to BUFx12f"
    }
  }
  foreach inst [slow_clock_leaves] {
    set size [lsearch $clock_leaf_sizes [[$inst getMaster] getName]]
    set larger [lindex $clock_leaf_sizes [expr {$size + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "eco round $rounds: clock leaf [$inst getName] up to $larger"
  }

  # Only new and resized cells move, so that few wires are drawn again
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

  # Wires of every net whose pins changed or whose cells moved or were
  # resized are removed, so that the router draws them again
  lassign [snapshot] nets_after cells_after
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} $cells_after {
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
  if {[dict exists $no_access $rounds]} {
    foreach name [dict get $no_access $rounds] {
      if {[$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
        dict set touched $name 1
        incr no_access_nets
        puts "eco round $rounds: $name routed again, a pin of it had no access point"
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $rounds: [dict size $touched] nets to reroute"
  global_route -end_incremental

  # Repair that changes nothing would change nothing in the next round
  if {[dict size $touched] == 0} {
    filler_placement $fill_cells
    global_connect
    break
  }

  # A pin left without an access point stops the router (DRT-1231), also
  # on a net that the round did not touch. The stage then ends with exit
  # code 3 and the failing pins' nets in 6_eco_no_access.txt; its driver
  # runs it again from the routed database, and the round routes those
  # nets again with the touched ones, in a clean session.
  if {[catch {tee -variable route_log [list detailed_route \
    -output_drc $reports/6_eco_drc.rpt \
    -or_seed 7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1]} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* "$message $route_log"] || $pins eq {}} {
      error $message
    }
    set channel [open $level_dir/6_eco_no_access.txt a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $channel [list $rounds [$net getName]]
      puts "eco round $rounds: no access point on $pin (net [$net getName])"
    }
    close $channel
    exit 3
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  extract $level_dir/6_eco_$rounds.spef
  if {$stopped} {
    break
  }
}

set violations 0
if {$rounds > 0 && [file exists $reports/6_eco_drc.rpt]} {
  set channel [open $reports/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
} elseif {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Clock cells that the rounds resized or moved
set clock_cells_after [clock_cells]
set clock_changes 0
set out [open $reports/6_eco_clock_cells.rpt w]
puts $out "Clock cells changed by the ECO stage of $level (name, tree stage, final)"
dict for {name place} $clock_cells_after {
  if {![dict exists $clock_cells_before $name]} {
    puts $out "$name added: $place"
    incr clock_changes
  } elseif {[dict get $clock_cells_before $name] ne $place} {
    puts $out "$name: [dict get $clock_cells_before $name] -> $place"
    incr clock_changes
  }
}
dict for {name place} $clock_cells_before {
  if {![dict exists $clock_cells_after $name]} {
    puts $out "$name removed: $place"
    incr clock_changes
  }
}
puts $out "clock cells changed: $clock_changes of [dict size $clock_cells_after]"
close $out

if {$level ne "gpc_top"} {
  check_output_nets
}
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_summary 6_final [list "eco rounds" $rounds "router violations" $violations \
  "clock cells changed" $clock_changes "nets rerouted for pin access" $no_access_nets]
