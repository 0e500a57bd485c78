# Scan chains traced from the output ports, for the shift simulation
# LEVEL=gpc_slice ODB=... OUT_DIR=... [PARTITION_DIR=...] openroad -no_init -exit scripts/scan_chains.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(ODB)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$::env(ODB) holds [$block getName], not $level"
}

set failures 0
proc result {name passed text} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Chains of each partition, traced before the top
set partition_chains {}
if {$level eq "gpc_top"} {
    foreach partition {gpc_slice gpc_walker} {
        set file $::env(PARTITION_DIR)/$partition/chains.txt
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^chain (\d+) length (\d+) inverts (\d)} $line -> index length inverts]} {
                dict set partition_chains $partition $index [list $length $inverts]
            } elseif {[regexp {^flops (\d+)} $line -> count]} {
                dict set partition_chains $partition flops $count
            }
        }
        close $channel
        if {![dict exists $partition_chains $partition flops]} {
            error "$file holds no flop count"
        }
    }
}

# Chains by index, and the partition each one passes through
if {$level eq "gpc_top"} {
    set chains {0 1 2 3 4 5 6 7 8 9 10 11}
    set expected_path {
        0 u_slice0 1 u_slice0 2 u_slice1 3 u_slice1 4 u_slice2 5 u_slice2
        6 u_slice3 7 u_slice3 8 u_walker 9 u_walker 10 {} 11 {}
    }
} else {
    set chains {0 1}
    set expected_path {0 {} 1 {}}
}

set own_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr own_flops
    }
}

# Walk each chain from its output port back to its input port. Every scan
# flop stores the inverse of SI and drives QN, so it inverts, and so does
# every inverter on the way.
set visited {}
set used_partition_chains {}
set total_length 0
set lines {}
foreach index $chains {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_name "scan_in\[$index\]"
    set net [$out_port getNet]
    set length 0
    set inverts 0
    set through {}
    set problem ""
    while {1} {
        if {$net eq "NULL"} {
            set problem "an unconnected scan input"
            break
        }
        set port_found ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port_found [$bterm getName]
            }
        }
        if {$port_found ne ""} {
            if {$port_found ne $in_name} {
                set problem "it starts at $port_found"
            }
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set problem "net [$net getName] has no driver"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match SDFH* $master_name]} {
            if {[dict exists $visited $inst]} {
                set problem "it loops at [$inst getName]"
                break
            }
            dict set visited $inst $index
            incr length
            set inverts [expr {!$inverts}]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master_name]} {
            set inverts [expr {!$inverts}]
            set net [[$inst findITerm A] getNet]
        } elseif {[dict exists $partition_chains $master_name]} {
            set pin [[$driver getMTerm] getName]
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
                set problem "it leaves [$inst getName] at $pin"
                break
            }
            set key "[$inst getName] $inner"
            if {[dict exists $used_partition_chains $key]} {
                set problem "it passes chain $inner of [$inst getName] again"
                break
            }
            dict set used_partition_chains $key $index
            if {![dict exists $partition_chains $master_name $inner]} {
                set problem "chain $inner of $master_name is broken in its own netlist"
                break
            }
            lassign [dict get $partition_chains $master_name $inner] inner_length inner_inverts
            incr length $inner_length
            set inverts [expr {$inverts ^ $inner_inverts}]
            lappend through [$inst getName]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } else {
            set problem "it passes a $master_name ([$inst getName])"
            break
        }
    }
    set wanted [dict get $expected_path $index]
    if {$problem eq "" && $through ne $wanted} {
        set problem "it passes {$through}, not {$wanted}"
    }
    result chain-trace/$index [expr {$problem eq ""}] \
        "$length flops, [expr {$inverts ? "inverting" : "not inverting"}][expr {[llength $through] ? " through $through" : ""}][expr {$problem ne "" ? ", broken because $problem" : ""}]"
    if {$problem eq ""} {
        lappend lines "chain $index length $length inverts $inverts"
        incr total_length $length
    }
}

# Every scan flop on exactly one chain, every partition chain used once
set flops $own_flops
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $partition_chains $master_name]} {
        incr flops [dict get $partition_chains $master_name flops]
        foreach inner [dict keys [dict get $partition_chains $master_name]] {
            if {$inner ne "flops" && ![dict exists $used_partition_chains "[$inst getName] $inner"]} {
                result chain-cover/[$inst getName] 0 "chain $inner of [$inst getName] is on no chain of $level"
            }
        }
    }
}
result chain-cover [expr {$total_length == $flops && [dict size $visited] == $own_flops}] \
    "$total_length of $flops scan flops on traced chains, [dict size $visited] of the $own_flops in $level itself"

set channel [open $out_dir/chains.txt w]
puts $channel "flops $flops"
foreach line $lines {
    puts $channel $line
}
close $channel

if {$failures} {
    puts "scan chains $level: $failures failed"
    exit 1
}
puts "scan chains $level: every chain traced"
