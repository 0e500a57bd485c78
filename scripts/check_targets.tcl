# Targets that sign-off does not measure, on every level's database
# [CHECK_STAGE=6_final] openroad -no_init -exit scripts/check_targets.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set levels {gpc_slice gpc_walker gpc_top}
set partitions {gpc_slice gpc_walker}

# Targets
set slvt_limit 0.28
set utilisation_target 0.54
set utilisation_tolerance 0.02
set channel_limit 12.0
set aspect_target 2.5
set aspect_tolerance 0.25
# Planned size of the routed block (plan, section "Sizing parameter"), and
# the requirements' first estimate, printed beside it
set planned_cells 130000
set estimated_cells 116000
set planned_tolerance 0.05

set failures 0
proc result {name passed text} {
    puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# A level's block from its own database. DB_LEVEL_STAGE replaces the file.
proc open_block {level stage} {
    set variable DB_${level}_$stage
    set file [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$stage.odb"}]
    if {![file exists $file]} {
        puts [format "%-5s %-26s %s" FAIL database "no database $file"]
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        error "$file holds [$block getName], not $level"
    }
    return $block
}

proc um2 {block width height} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {double($width) * $height / $dbu / $dbu}]
}

# Fill, taps and decap have no signal pin
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Placed standard cells and their Vt, at the judged stage
foreach level $levels {
    set block [open_block $level $stage]
    set cells 0
    set slvt 0
    set partition_copies($level) {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] in $partitions} {
                lappend partition_copies($level) $inst
            }
            continue
        }
        if {[physical_only $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set placed($level) $cells
    set slvt_cells($level) $slvt
    if {$cells == 0} {
        result slvt/$level 0 "no standard cell in the database"
        continue
    }
    set share [expr {double($slvt) / $cells}]
    result slvt/$level [expr {$share <= $slvt_limit}] \
        [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]

    if {$level eq "gpc_top"} {
        set top_block $block
    }
}

# Placed instances of the whole block, each partition once for every copy
set copies {}
foreach inst $partition_copies(gpc_top) {
    dict incr copies [[$inst getMaster] getName]
}
set total $placed(gpc_top)
set terms "$placed(gpc_top) top"
foreach partition $partitions {
    set count [expr {[dict exists $copies $partition] ? [dict get $copies $partition] : 0}]
    incr total [expr {$count * $placed($partition)}]
    append terms " + $count x $placed($partition) $partition"
}
set block_slvt $slvt_cells(gpc_top)
foreach partition $partitions {
    set count [expr {[dict exists $copies $partition] ? [dict get $copies $partition] : 0}]
    incr block_slvt [expr {$count * $slvt_cells($partition)}]
}
set share [expr {double($block_slvt) / $total}]
result slvt/block [expr {$share <= $slvt_limit}] \
    [format "%.1f%% SLVT (%d of %d cells, each partition copy counted), limit %.0f%%" [expr {100 * $share}] $block_slvt $total [expr {100 * $slvt_limit}]]

set difference [expr {$total - $planned_cells}]
set off [expr {abs($difference) / double($planned_cells)}]
result placed-cells [expr {$off <= $planned_tolerance}] \
    [format "%d routed (%s), %+d (%+.1f%%) against the planned %d (limit %.0f%%); the requirements' estimate was %d (%+.1f%%)" \
    $total $terms $difference [expr {100.0 * $difference / $planned_cells}] $planned_cells \
    [expr {100 * $planned_tolerance}] $estimated_cells [expr {100.0 * ($total - $estimated_cells) / $estimated_cells}]]

# Utilisation of each partition at the floorplan, cells and macros over the
# core, before taps and placement repair
foreach partition $partitions {
    set block [open_block $partition 2_floorplan]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [physical_only $master]} {
            continue
        }
        set area [expr {$area + [um2 $block [$master getWidth] [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilisation [expr {$area / [um2 $block [$core dx] [$core dy]]}]
    result utilisation/$partition [expr {abs($utilisation - $utilisation_target) <= $utilisation_tolerance}] \
        [format "%.1f%% at the floorplan, target %.0f%% within %.0f points" [expr {100 * $utilisation}] \
        [expr {100 * $utilisation_target}] [expr {100 * $utilisation_tolerance}]]
}

# Outline of the top, long edge south
set die [$top_block getDieArea]
set dbu [$top_block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
result outline [expr {$width > $height && abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.2f to 1 with the long edge %s, target %.1f within %.2f" $width $height $aspect \
    [expr {$width > $height ? "south" : "west"}] $aspect_target $aspect_tolerance]

# Channels between neighbouring partitions in the row
set boxes {}
foreach inst $partition_copies(gpc_top) {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set boxes [lsort -integer -index 1 $boxes]
if {[llength $boxes] < 2} {
    result channels 0 "[llength $boxes] partitions placed at the top"
}
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    if {$east eq ""} {
        break
    }
    lassign $west west_name - west_right west_bottom west_top
    lassign $east east_name east_left - east_bottom east_top
    set gap [expr {double($east_left - $west_right) / $dbu}]
    set facing [expr {min($west_top, $east_top) > max($west_bottom, $east_bottom)}]
    result channel/$west_name-$east_name [expr {$facing && $gap > 0 && $gap <= $channel_limit}] \
        [format "%.3f um%s, limit %.0f um" $gap [expr {$facing ? "" : " (not side by side)"}] $channel_limit]
}

if {$failures} {
    puts "targets: $failures missed"
    exit 1
}
puts "targets: every one met"
