# Clock tree of the top. The partitions are clocked early by their own
# insertion delay, so that their registers and the top's arrive together.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corners.tcl
source $script_dir/summary.tcl
read_db $level_dir/3_place.odb

# Scan enable stays free here, so that the shift paths get hold repair too
set ::scan_en_free 1
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# Partition insertion delay in ps from its model, midway between the min and
# max clock tree path arcs, which centres the partition's registers
proc model_insertion_ps {partition corner} {
  set file $::env(BUILD_DIR)/$partition/views/${partition}_[string tolower $corner].lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $file"
  }
  set pin_text [string range $text $start [expr {$start + 2000}]]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $pin_text -> value($side)]} {
      error "no ${side}_clock_tree_path arc on clk in $file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# Partition clock pins off the tree builder's view. Seen as macros, they
# get a tree of their own, and the registers behind the clock gates are
# balanced against them instead of against the other registers.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend partition_pins [list $inst $iterm]
  $iterm disconnect
}
puts "partition clock pins taken off the tree: [llength $partition_pins]"

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# Clock arrival in ps at SS, where the branches are chosen
proc arrival_ps {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean, earliest and latest arrival over the top's own registers of clk
proc top_registers_ps {} {
  global partitions
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] in $partitions} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# The register tree hangs from the net that the clock port drives
set port_net [[$block findBTerm clk] getNet]
set tree_pins {}
foreach iterm [$port_net getITerms] {
  lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set origin [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [$port_box yMax]] + 1.0}]]
lassign [top_registers_ps] mean early late count
puts [format "register tree: %d registers, SS mean %.1f ps, %.1f to %.1f ps" $count $mean $early $late]

# Branches
# Each partition gets a branch of its own from the port, with a repeater
# about every 60 um, up the channel beside it and then along the north
# strip. An unrepeated 300 um clock wire on M5 has over 100 ps of wire delay
# at SS.
set repeater_spacing 60.0
proc build_branch {name} {
  global block port_net clock_buffer origin repeater_spacing
  set pin_name $name/clk
  set iterm [[$block findInst $name] findITerm clk]
  $iterm connect $port_net
  estimate_parasitics -placement
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  lassign $origin x y
  # The run along the strip stays clear of the partition's edge
  set level_y [expr {$pin_y + 1.5}]
  set length [expr {abs($pin_x - $x) + abs($level_y - $y)}]
  set stages [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  set step [expr {$length / $stages}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$stage * $step}]
    set rise [expr {min($distance, $level_y - $y)}]
    set across [expr {$distance - $rise}]
    set location [list [expr {$x + ($pin_x > $x ? $across : -$across)}] [expr {$y + $rise}]]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $clock_buffer -location $location \
      -buffer_name clkbuf_${name}_$stage -net_name clknet_${name}_$stage
  }
  # The buffer nearest the port is the driver seen on the port net side
  set first [[[$iterm getNet] getFirstOutput] getInst]
  while 1 {
    set input [[$first findITerm A] getNet]
    if {$input eq $port_net} {
      break
    }
    set first [[$input getFirstOutput] getInst]
  }
  estimate_parasitics -placement
  puts [format "%s: branch of %.1f um with %d buffers, pin at %.1f ps" $name $length $stages \
    [arrival_ps $pin_name]]
  return [$first getName]
}

set branches {}
foreach entry $partition_pins {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set insertion [model_insertion_ps [[$inst getMaster] getName] SS]
  lappend branches [list $name [build_branch $name] $insertion]
  puts [format "%s: model insertion at SS %.1f ps" $name $insertion]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Arrival at a partition's registers
proc branch_ps {branch} {
  lassign $branch name first insertion
  return [expr {[arrival_ps $name/clk] + $insertion}]
}

# Delay chain
# While a partition is late with its branch on the port net, one more
# buffer goes between the port and the register tree. Half a buffer of
# lateness is left, since the choice of node takes it up.
set chain [list $port_net]
set chain_limit 12
while 1 {
  lassign [top_registers_ps] mean
  set latest -1e9
  foreach branch $branches {
    set latest [expr {max($latest, [branch_ps $branch] - $mean)}]
  }
  set count [expr {[llength $chain] - 1}]
  puts [format "delay chain of %d: SS mean %.1f ps, latest partition %+.1f ps" $count $mean $latest]
  if {$latest <= 12.0} {
    break
  }
  if {$count >= $chain_limit} {
    error "the delay chain would exceed $chain_limit buffers"
  }
  set index [expr {$count + 1}]
  insert_buffer -net [[lindex $chain end] getName] -load_pins [get_pins $tree_pins] \
    -buffer_cell $clock_buffer -location $origin \
    -buffer_name clkbuf_delay_$index -net_name clknet_delay_$index
  # The new buffer drives the register tree; insert_buffer may rename it
  set tree_net [[sta::sta_to_db_pin [get_pins [lindex $tree_pins 0]]] getNet]
  lappend chain $tree_net
  detailed_placement
  estimate_parasitics -placement
}

# Each branch onto the chain node that brings its registers nearest the
# mean. A second pass takes up the shift of the mean from the first.
for {set pass 1} {$pass <= 2} {incr pass} {
  lassign [top_registers_ps] mean
  foreach branch $branches {
    lassign $branch name first
    set input [[$block findInst $first] findITerm A]
    set best ""
    set best_error 1e9
    foreach node $chain {
      $input disconnect
      $input connect $node
      estimate_parasitics -placement
      set error [expr {[branch_ps $branch] - $mean}]
      if {abs($error) < abs($best_error)} {
        set best $node
        set best_error $error
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "pass %d: %s on %s, %+.1f ps from the SS mean %.1f ps" \
      $pass $name [$best getName] $best_error $mean]
  }
}
global_connect

# Balance at SS, as the figures of the summary
lassign [top_registers_ps] mean early late count
set balance [list "top register mean ps, SS" [format %.1f $mean] \
  "top register spread ps, SS" [format %.1f [expr {$late - $early}]]]
foreach branch $branches {
  set name [lindex $branch 0]
  set offset [expr {[branch_ps $branch] - $mean}]
  lappend balance "$name offset ps, SS" [format %+.1f $offset]
}
foreach {key value} $balance {
  puts "$key: $value"
}

# Port budgets now count from the built tree's mean arrival
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# The functional SDC holds scan enable at 0 and shift mode at 1, so its
# setup is never timed at this period. Only its hold and slew matter here.
set_false_path -setup -from [get_ports scan_en]

# An input that reaches a register or a partition with no cell between
# gets one buffer, since hold repair adds delay only behind a cell
set input_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in {clk ring_clk scan_en}} {
    continue
  }
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] || [$master getName] in $partitions} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name port_hold_$input_buffers -net_name port_hold_net_$input_buffers
  incr input_buffers
}
puts "input ports given a buffer: $input_buffers"
global_connect

repair_design
detailed_placement
global_connect
estimate_parasitics -placement
write_summary 4_cts_tree $balance

# Setup, then hold with a small margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

write_db $level_dir/4_cts.odb
write_summary 4_cts $balance
