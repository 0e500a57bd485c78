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

# The walker's AXI4 inputs are 80% and its outputs 84% outside, which leaves
# 160 ps and 123 ps inside after the uncertainty, so that the b0 top can reach
# the east end. Their flops sit at the pins, so the port buffers come out
# again and leave that time to the flops and the inputs' hold delay. The
# partitions' ECO stage puts a buffer back on an input that meets logic.
# remove_buffers with an empty list would strip every buffer, hence the guard.
if {$level eq "gpc_walker"} {
  set axi_buffers {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match axi_* [$port getName]]} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend axi_buffers [$inst getName]
      }
    }
  }
  if {$axi_buffers ne {}} {
    remove_buffers {*}$axi_buffers
  }
}
source $script_dir/ports.tcl
if {$level ne "gpc_top"} {
  split_tied_outputs
  check_output_nets
}

# Port registers. Every partition port is a register, or drives one through
# at most a buffer, so these cells go to their pins before global placement
# and stay there while it runs. The detailed placement legalises them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc port_cells {port} {
  set cells {}
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT"} {
    while {[set inst [driver_of $net]] ne ""} {
      lappend cells $inst
      if {![is_repeater $inst]} {
        return [expr {[is_register $inst] ? $cells : {}}]
      }
      set net [[$inst findITerm A] getNet]
    }
    return {}
  }
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $inst]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Cells of each pin in rows from the edge inwards, each as near its pin's x
# as the row allows
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_pitch [ord::microns_to_dbu 0.27]
set site_pitch [ord::microns_to_dbu 0.054]
set pinned {}
if {$level ne "gpc_top"} {
  array set row_end {}
  set wanted {}
  foreach port [$block getBTerms] {
    if {[regexp {^(clk|rst_n|scan_)} [$port getName]]} {
      continue
    }
    set cells [port_cells $port]
    set registers [llength [lmap inst $cells {expr {[is_register $inst] ? $inst : [continue]}}]]
    if {$registers == 0 || $registers > 2} {
      continue
    }
    set box [$port getBBox]
    set edge [expr {[$box yMin] <= [$core yMin] ? "south" : "north"}]
    foreach inst $cells {
      lappend wanted [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] $edge]
    }
  }
  foreach item [lsort -integer -index 1 $wanted] {
    lassign $item inst x edge
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], $x - $width / 2) / $site_pitch * $site_pitch}]
    for {set row 0} {[info exists row_end($edge,$row)] && $row_end($edge,$row) > $x + 20 * $site_pitch} {incr row} {}
    if {[info exists row_end($edge,$row)]} {
      set x [expr {max($x, $row_end($edge,$row))}]
    }
    set row_end($edge,$row) [expr {$x + $width}]
    if {$edge eq "south"} {
      set y [expr {[$core yMin] + $row * $row_pitch}]
    } else {
      set y [expr {[$core yMax] - ($row + 1) * $row_pitch}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
  }
}
puts "port cells placed at their pins: [llength $pinned]"

# tee takes the command as a list, without substitution inside braces
set placement [list global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
tee -variable placement_log $placement
regexp {Routability final weighted congestion:\s*([0-9.]+)} $placement_log -> congestion

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Scan chains by location
source $::env(SCAN_STITCH_TCL)

estimate_parasitics -placement
set out [open $reports/3_gpl_summary.rpt w]
puts $out "level                 $level"
puts $out "routing congestion    [expr {[info exists congestion] ? $congestion : "not estimated"}]"
puts $out [format "setup wns ns          %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "setup tns ns          %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $out

# Buffers added by repair and port buffering need their supplies
global_connect
if {$level ne "gpc_top"} {
  check_output_nets
}
write_db $level_dir/3_gpl.odb
