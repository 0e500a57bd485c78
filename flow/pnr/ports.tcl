# Output ports of a partition, each on a net of its own

# A net that carries two output ports joins them inside the partition,
# while the level above may drive them apart: the layout then shorts two
# top nets (the walker's constant AR fields on the third pass). Each
# further port of a tie cell's net gets a tie cell of the same value.
proc split_tied_outputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    set outputs [lmap port [$net getBTerms] {
      expr {[$port getIoType] eq "OUTPUT" ? $port : [continue]}
    }]
    if {[llength $outputs] < 2} {
      continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie $iterm
      }
    }
    if {$tie eq ""} {
      continue
    }
    set master [[$tie getInst] getMaster]
    set mterm [[$tie getMTerm] getName]
    foreach port [lrange $outputs 1 end] {
      set name [$port getName]
      set new_net [odb::dbNet_create $block tie_net_$added]
      set inst [odb::dbInst_create $block $master tie_port_$added]
      [$inst findITerm $mterm] connect $new_net
      $port disconnect
      $port connect $new_net
      incr added
    }
  }
  puts "output ports given a tie cell of their own: $added"
  return $added
}

# Fails the stage when two output ports still share a net
proc check_output_nets {} {
  set shared {}
  foreach net [[ord::get_db_block] getNets] {
    set outputs [lmap port [$net getBTerms] {
      expr {[$port getIoType] eq "OUTPUT" ? [$port getName] : [continue]}
    }]
    if {[llength $outputs] > 1} {
      lappend shared "[$net getName]: [join $outputs {, }]"
    }
  }
  if {$shared ne {}} {
    error "output ports sharing a net:\n[join $shared \n]"
  }
  puts "output ports on nets of their own: checked"
}

# Each port's net takes the port's name. split_tied_outputs leaves a tie
# net named after one port while it carries another, and the netlist
# written from the database then drives that port name twice (the
# walker's structure check on the fourth pass). Renaming goes through
# temporary names, since a port's name may still be held by another
# port's net.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set moves {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getName] eq [$port getName] || [llength [$net getBTerms]] > 1} {
      continue
    }
    $net rename port_net_[llength $moves]
    lappend moves [list $net [$port getName]]
  }
  foreach move $moves {
    lassign $move net name
    if {[$block findNet $name] ne "NULL"} {
      error "net $name of another port or of the logic blocks the name of port $name"
    }
    $net rename $name
  }
  puts "port nets given their port's name: [llength $moves]"
}
