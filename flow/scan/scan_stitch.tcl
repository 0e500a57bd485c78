# Scan chains by location, sourced in OpenROAD after global placement

set block [ord::get_db_block]

# Chains of this level: port index and clock port. Each chain stays in one
# clock domain.
if {![info exists ::scan_chains]} {
    if {[$block getName] eq "gpc_top"} {
        set ::scan_chains {{10 clk} {11 ring_clk}}
    } else {
        set ::scan_chains {{0 clk} {1 clk}}
    }
}

# Inputs that only synchronisers take
if {![info exists ::scan_async_ports]} {
    if {[$block getName] eq "gpc_top"} {
        set ::scan_async_ports {rst_n ring_rst_n}
    } else {
        set ::scan_async_ports {}
    }
}

namespace eval ::scan {}

# Band height of the serpentine, in database units
set band [expr {5 * [$block getDbUnitsPerMicron]}]

proc ::scan::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port behind a net, through buffers, inverters and clock gates
proc ::scan::source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [::scan::net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flops and input ports that reach a net through at most a few gates,
# enough to pass the clear of a synchroniser stage
proc ::scan::data_sources {net depth} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    set driver [::scan::net_driver $net]
    if {$driver eq ""} {
        return $found
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [list [list flop $inst]]
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
        return $found
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found {*}[::scan::data_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# Scan flops by clock
array unset flops
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [::scan::source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: [$inst getName] has no clock from a port"
    }
    set clock_of($inst) $clock
    lappend flops($clock) $inst
}

# First stages of synchronisers, found as flops fed from another clock or an
# asynchronous input. Crossing data registers are caught too, which is
# harmless since only the chain ends are chosen.
set first_stages {}
foreach inst [array names clock_of] {
    foreach source [::scan::data_sources [[$inst findITerm D] getNet] 3] {
        lassign $source kind object
        if {($kind eq "port" && $object in $::scan_async_ports) || ($kind eq "flop" && $clock_of($object) ne $clock_of($inst))} {
            lappend first_stages $inst
            break
        }
    }
}

puts "scan stitch: [llength $first_stages] flops take another clock's data or an asynchronous input, and end no chain"

proc ::scan::bterm {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: the block has no port $name"
    }
    return $bterm
}

proc ::scan::output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# A net left with a driver alone loses it, and the tie behind a buffer too
proc ::scan::remove_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set behind ""
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set behind [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$behind ne ""} {
            ::scan::remove_tie $behind
        }
    }
    odb::dbNet_destroy $net
}

# Chains on each clock share its flops in strips from west to east.
foreach clock [lsort -unique [lmap chain $::scan_chains {lindex $chain 1}]] {
    if {![info exists flops($clock)]} {
        error "scan stitch: no scan flop is clocked by $clock"
    }
    set members [lmap chain $::scan_chains {expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]}}]
    set by_x [lsort -integer -index 1 [lmap inst $flops($clock) {list $inst {*}[$inst getLocation]}]]
    set count [llength $by_x]
    set share [expr {($count + [llength $members] - 1) / [llength $members]}]
    set strip 0
    foreach index $members {
        set chain_flops($index) [lrange $by_x [expr {$strip * $share}] [expr {($strip + 1) * $share - 1}]]
        incr strip
    }
}

foreach chain $::scan_chains {
    lassign $chain index clock
    set scan_in [::scan::bterm $block "scan_in\[$index\]"]
    set scan_out [::scan::bterm $block "scan_out\[$index\]"]

    # Serpentine in horizontal bands, from the end nearest the scan input
    set rows {}
    foreach item $chain_flops($index) {
        lassign $item inst x y
        dict lappend rows [expr {$y / $band}] $item
    }
    set order [lsort -integer [dict keys $rows]]
    lassign [$scan_in getFirstPinLocation] placed entry_x entry_y
    if {$placed && $entry_y / $band - [lindex $order 0] > [lindex $order end] - $entry_y / $band} {
        set order [lreverse $order]
    }
    set ordered {}
    set forward 1
    foreach row $order {
        set items [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
            set items [lreverse $items]
        }
        lappend ordered {*}[lmap item $items {lindex $item 0}]
        set forward [expr {!$forward}]
    }

    # A chain never ends on a synchroniser's first stage, whose output would
    # then have the scan port as a second load. The nearest other flop takes
    # the last place.
    set last [expr {[llength $ordered] - 1}]
    while {$last >= 0 && [lindex $ordered $last] in $first_stages} {
        incr last -1
    }
    if {$last < 0} {
        error "scan stitch: chain $index holds only synchroniser first stages"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Connect scan inputs, behind the port buffer where there is one
    set previous [$scan_in getNet]
    set loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach inst $ordered {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [::scan::output_net $block $inst]
    }

    # Scan output, tied low in the RTL. The port buffer is kept and takes
    # the chain's last flop in place of the tie.
    set port_net [$scan_out getNet]
    set driver [::scan::net_driver $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tied [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set tied $port_net
        $scan_out disconnect
        $scan_out connect $previous
    }
    ::scan::remove_tie $tied

    puts "scan stitch: chain $index on $clock, [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
}
