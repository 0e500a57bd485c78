# Where a level's cells come from between placement and the final database:
# clock tree cells, hold buffers on functional and on scan shift paths, and
# for the scan ones whether the two flops hang on different clock leaves.
# LEVEL=NAME [PLACED=odb] [FINAL=odb] openroad -no_init -exit scripts/cell_growth.tcl

set level $::env(LEVEL)
set placed_db [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/$level/3_place.odb"}]
set final_db [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/$level/6_final.odb"}]
foreach file [list $placed_db $final_db] {
  if {![file exists $file]} {
    puts "FAIL  cell-growth/$level no database $file"
    exit 1
  }
}

# Cells that signoff counts as placed: no fill, decap, tap or partition
proc counted {master} {
  return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc count_cells {block} {
  set cells 0
  foreach inst [$block getInsts] {
    if {[counted [$inst getMaster]]} {
      incr cells
    }
  }
  return $cells
}

# The placed database in a database of its own, the final one as the
# session's
set placed_db_handle [odb::dbDatabase_create]
odb::read_db $placed_db_handle $placed_db
set placed_block [[$placed_db_handle getChip] getBlock]
set placed [count_cells $placed_block]
set placed_names {}
foreach inst [$placed_block getInsts] {
  dict set placed_names [$inst getName] 1
}
read_db $final_db
set block [ord::get_db_block]
set final [count_cells $block]

# Clock tree cells: drivers of clock nets that placement did not have, and
# the tree builder's dummy loads
set clock_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $placed_names [$inst getName]] || ![counted [$inst getMaster]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}

# Hold buffers, as repair_timing names them. A hold buffer's chain is
# followed forward through further buffers to the pins it feeds.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}
proc fed_pins {inst} {
  set pins {}
  set queue [list $inst]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc clock_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}
# The register that launches into a hold chain, back through buffers
proc launcher {inst} {
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set current [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$current getMaster] getName]]} {
      return $current
    }
    if {![regexp {^(BUF|HB)} [[$current getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

set hold_functional 0
set hold_scan 0
set hold_other 0
set scan_chains 0
set scan_other_leaf 0
set scan_same_leaf 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set pins [fed_pins $inst]
  set scan 0
  set functional 0
  foreach pin $pins {
    if {[[$pin getMTerm] getName] eq "SI"} {
      set scan 1
    } else {
      set functional 1
    }
  }
  if {$scan && !$functional} {
    incr hold_scan
    # Chains counted at their first buffer only
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      continue
    }
    set source [launcher $inst]
    foreach pin $pins {
      incr scan_chains
      if {$source eq ""} {
        continue
      }
      if {[clock_leaf $source] eq [clock_leaf [$pin getInst]]} {
        incr scan_same_leaf
      } else {
        incr scan_other_leaf
      }
    }
  } elseif {$functional} {
    incr hold_functional
  } else {
    incr hold_other
  }
}
# Every scan link, for comparison: the flop behind each SI pin, through
# buffers, and whether the two share a clock leaf
set links 0
set links_other_leaf 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver [[$si getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    set source [launcher $source]
  }
  if {$source eq ""} {
    continue
  }
  incr links
  if {[clock_leaf $source] ne [clock_leaf $inst]} {
    incr links_other_leaf
  }
}

set other [expr {$final - $placed - $clock_cells - $hold_functional - $hold_scan - $hold_other}]
puts "cell growth of $level from [file tail $placed_db] to [file tail $final_db]"
puts [format "  placed cells at placement     %7d" $placed]
puts [format "  cells in the final database   %7d (%+d)" $final [expr {$final - $placed}]]
puts [format "  clock tree cells              %7d" $clock_cells]
puts [format "  hold buffers, functional      %7d" $hold_functional]
puts [format "  hold buffers, scan shift      %7d" $hold_scan]
puts [format "  hold buffers, other loads     %7d" $hold_other]
puts [format "  other cells, net of removals  %7d" $other]
puts [format "  scan hold chains              %7d: %d between flops on different clock leaves, %d on the same leaf" \
  $scan_chains $scan_other_leaf $scan_same_leaf]
puts [format "  scan links                    %7d: %d between flops on different clock leaves" \
  $links $links_other_leaf]
