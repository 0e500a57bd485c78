# Floorplan and scan targets, run as LEVEL=gpc_slice ODB=build/gpc_slice/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list \
        $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram_256x64.lef \
        $platform/lef/fakeram7_128x64.lef] {
    read_lef $lef
}
read_db $::env(ODB)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$::env(ODB) holds [$block getName], not $level"
}
set partition [expr {$level ne "gpc_top"}]

# Targets
set target_utilisation [expr {[info exists ::env(UTILISATION)] ? $::env(UTILISATION) : 0.54}]
set utilisation_tolerance 0.03
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 2}]
set top_signal_layer [expr {$partition ? "M6" : "M7"}]
set top_supply_layer [expr {$partition ? "M6" : "M9"}]

set failures 0
proc result {name passed text} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# Flow settings
result settings/utilisation [expr {abs($target_utilisation - 0.54) < 1e-6}] "UTILISATION $target_utilisation, the specification's 0.54"
result settings/halo [expr {$halo >= 2}] "MACRO_HALO $halo um, at least 2"

# Utilisation at start: cells and macros over the core, taps and port
# buffers aside
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]] || [string match input* [$inst getName]] || [string match output* [$inst getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$area / $core_area}]
if {$partition} {
    result utilisation [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance}] \
        [format "%.3f, target %.2f within %.2f" $utilisation $target_utilisation $utilisation_tolerance]
} else {
    result utilisation 1 [format "%.3f over the core, partitions included (no target at the top)" $utilisation]
}

# Keep-outs: no row and no cell within the halo of a macro
set rams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set intruders {}
set halo_dbu [expr {int(round($halo * [$block getDbUnitsPerMicron])) - 1}]
foreach ram $rams {
    set box [$ram getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend intruders "row [$row getName] at [$ram getName]"
        }
    }
}
# Cells are held to the halos only once legalised, since global placement
# may still leave a few over a macro.
set row_ys {}
foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach ram $rams {
        set box [$ram getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            lappend intruders "[$inst getName] over [$ram getName]"
        }
    }
}
result keep-outs [expr {![llength $intruders]}] \
    "[llength $rams] SRAMs with $halo um halos, rows[expr {$legal ? " and cells" : ""}] checked, [llength $intruders] intrusions [lrange $intruders 0 2]"

# Macro orientation: the cells that an SRAM talks to lie, on average, beyond
# its pin edge
set facing_away {}
foreach ram $rams {
    set box [$ram getBBox]
    set pin_x 0
    set pin_count 0
    set cell_x 0
    set cell_count 0
    foreach iterm [$ram getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pin_count
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            incr cell_x [lindex [$inst getLocation] 0]
            incr cell_count
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set edge [expr {$pin_x / double(max($pin_count, 1))}]
    set logic [expr {$cell_x / double(max($cell_count, 1))}]
    if {$edge > $centre ? $logic < $edge : $logic > $edge} {
        lappend facing_away "[$ram getName] ([$ram getOrient])"
    }
}
result macro-orientation [expr {![llength $facing_away]}] \
    "[llength $rams] SRAMs, pin edges facing away from their logic: [expr {[llength $facing_away] ? $facing_away : "none"}]"

# Pin sides. Every group lists its ports in order, each on one edge.
set die [$block getDieArea]
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

switch $level {
    gpc_slice {
        set sides {
            south {chk_req_* chk_vrd_*}
            north {miss_* bcast_* inv_done cfg_enable clk rst_n scan_*}
        }
        set south_order {}
    }
    gpc_walker {
        set sides {
            south {axi_*}
            north {walk_req_* fill_* inv_cmd_* inv_done cfg_* clk rst_n scan_*}
        }
        set south_order {}
    }
    gpc_top {
        set sides {
            south {chk* inv_* axi_* clk rst_n}
            west {ring_* scan_*}
        }
        set south_order {chk0_* chk1_* {clk rst_n} inv_* axi_* chk2_* chk3_*}
    }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set edge [edge_of $bterm]
    incr counted
    if {$wanted eq "" || $edge ne $wanted} {
        lappend misplaced "$name on $edge"
    }
}
result pin-sides [expr {![llength $misplaced]}] \
    "$counted signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# Bus bits from bit 0 in the west on the south and north edges
set reversed {}
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit] && [edge_of $bterm] in {south north}} {
        set box [$bterm getBBox]
        dict set buses $bus $bit [expr {[$box xMin] + [$box xMax]}]
    }
}
dict for {bus bits} $buses {
    set previous ""
    foreach bit [lsort -integer [dict keys $bits]] {
        set x [dict get $bits $bit]
        if {$previous ne "" && $x <= $previous} {
            lappend reversed $bus
            break
        }
        set previous $x
    }
}
result pin-order [expr {![llength $reversed]}] \
    "[dict size $buses] buses on the south and north edges, [llength $reversed] out of order [lrange $reversed 0 3]"

# Group order west to east on the top's south edge
if {[llength $south_order]} {
    set spans {}
    foreach group $south_order {
        set low ""
        set high ""
        foreach bterm [$block getBTerms] {
            if {[edge_of $bterm] ne "south"} {
                continue
            }
            foreach pattern $group {
                if {[string match $pattern [$bterm getName]]} {
                    set x [[$bterm getBBox] xMin]
                    set low [expr {$low eq "" ? $x : min($low, $x)}]
                    set high [expr {$high eq "" ? $x : max($high, $x)}]
                }
            }
        }
        lappend spans [list $group $low $high]
    }
    set overlapping {}
    foreach this [lrange $spans 0 end-1] next [lrange $spans 1 end] {
        if {[lindex $this 1] eq "" || [lindex $next 1] eq "" || [lindex $this 2] >= [lindex $next 1]} {
            lappend overlapping "[lindex $this 0] / [lindex $next 0]"
        }
    }
    result south-groups [expr {![llength $overlapping]}] \
        "[llength $south_order] groups west to east, [llength $overlapping] out of order $overlapping"
}

# Layers of pins and supply wires
set high_pins {}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_signal_layer}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_number $layer] > [layer_number $limit]} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} {
                lappend supply_layers $layer
            }
        }
    }
}
set high_supply [lmap layer $supply_layers {expr {[layer_number $layer] > [layer_number $top_supply_layer] ? $layer : [continue]}}]
result layers [expr {![llength $high_pins] && ![llength $high_supply] && [llength $supply_layers]}] \
    "signal pins up to $top_signal_layer, supply up to $top_supply_layer; grid on [lsort $supply_layers], [llength $high_pins] pins above [lrange $high_pins 0 2]"

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    }
}
result scan-swap [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

# What drives a scan net, through buffers and inverters: a flop or a port
proc upstream {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

set chains [expr {$partition ? {0 1} : {10 11}}]
set chained {}
set problems {}
foreach index $chains {
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set source [upstream $out_net]
    set length 0
    set clocks {}
    set last [expr {[lindex $source 0] eq "flop" ? [lindex $source 1] : ""}]
    while {[lindex $source 0] eq "flop"} {
        set flop [lindex $source 1]
        if {[dict exists $chained $flop]} {
            lappend problems "chain $index loops at [$flop getName]"
            break
        }
        dict set chained $flop $index
        incr length
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set source [upstream [[$flop findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$index\]"]} {
        lappend problems "chain $index does not reach scan_in\[$index\]"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend problems "chain $index runs on clocks {$clocks}"
    }

    # The last flop takes no data from another clock or an asynchronous input
    if {$last ne ""} {
        set waiting [list [[$last findITerm D] getNet] 0]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net depth]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in {rst_n ring_rst_n} && !$partition} {
                    lappend problems "chain $index ends on [$last getName], which takes [$bterm getName]"
                }
            }
            set source [driver_of $net]
            if {$source eq ""} {
                continue
            }
            set inst [$source getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[clock_port [[$inst findITerm CLK] getNet]] ne [lindex $clocks 0]} {
                    lappend problems "chain $index ends on [$last getName], a synchroniser's first stage"
                }
            } elseif {$depth < 3 && ![[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend waiting [$iterm getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
    }
    puts "      chain $index: $length flops on {$clocks}"
}
set own_flops [llength $scan_flops]
if {[dict size $chained] != $own_flops} {
    lappend problems "[expr {$own_flops - [dict size $chained]}] scan flops are on no chain"
}
result scan-chains [expr {![llength $problems]}] \
    "[llength $chains] chains over [dict size $chained] of $own_flops flops [lrange $problems 0 3]"

if {$failures} {
    puts "check_floorplan $level: $failures targets missed"
    exit 1
}
puts "check_floorplan $level: every target met"
