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

# The walker's AXI4 ports keep about 85 ps inside, less than a flop and a
# port buffer take, so their buffers come out again. remove_buffers with an
# empty list would strip every buffer, hence the guard.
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

# tee takes the command as a list, without substitution inside braces
set placement [list global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
tee -variable placement_log $placement
regexp {Routability final weighted congestion:\s*([0-9.]+)} $placement_log -> congestion

# The walker's AXI4 registers sit at their pins, with the inverters and
# buffers between, because the port budget leaves about 85 ps inside. The
# detailed placement legalises them.
proc move_to_pin {inst port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {[$box yMin] <= [$core yMin] ? [$core yMin] : [$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
}
proc port_register_cone {port} {
  set net [$port getNet]
  set cells {}
  if {[$port getIoType] eq "OUTPUT"} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend cells $driver
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}
if {$level eq "gpc_walker"} {
  set moved 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match axi_* [$port getName]]} {
      foreach inst [port_register_cone $port] {
        move_to_pin $inst $port
        incr moved
      }
    }
  }
  puts "AXI4 port cells moved to their pins: $moved"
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

write_db $level_dir/3_gpl.odb
