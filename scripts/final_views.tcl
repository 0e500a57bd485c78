# Liberty and final views for the own timing scripts, sourced in sta

set platform $::env(FLOW_HOME)/platforms/asap7
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/own_checks"}]
set views build/own_checks/views/$stage

# Cell and SRAM Liberty of one corner. The clock gates' falling arc carries a
# condition that OpenSTA also applies to the rising one, so a gate held open
# by scan_en would pass no rising edge. The copy under build/ drops that
# condition, as sign-off does.
proc read_corner_liberty {corner} {
    global platform work
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        set original $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set copy $work/liberty/[file tail $original]
        if {![file exists $copy]} {
            file mkdir $work/liberty
            set channel [open $original]
            set text [read $channel]
            close $channel
            set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {!$count} {
                error "$original: no clock gate condition found to drop"
            }
            # A name of this process's own, since flat timing runs side
            # by side under make -j
            set channel [open $copy.[pid] w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $copy.[pid] $copy
        }
        read_liberty $copy
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
}

# Netlist and parasitics of a level: sign-off's own export and extraction
# where they are newer than the level's database, else the netlist and
# extraction that make final-views writes from the database
proc final_views {level corner} {
    global stage views
    if {[info exists ::env(NETLIST_$level)] && [info exists ::env(SPEF_$level)]} {
        return [list $::env(NETLIST_$level) $::env(SPEF_$level) "given $::env(SPEF_$level)"]
    }
    set database build/$level/$stage.odb
    if {![file exists $database]} {
        error "no database $database"
    }
    set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR_$level)] ? $::env(SIGNOFF_DIR_$level) : "build/signoff/$level"}]
    set netlist $signoff_dir/layout/final.v
    set spef $signoff_dir/parasitics/$corner.spef
    if {[file exists $netlist] && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
        return [list $netlist $spef "sign-off's extraction $spef"]
    }
    set netlist $views/$level.v
    set spef $views/$level.spef
    foreach file [list $netlist $spef] {
        if {![file exists $file] || [file mtime $file] < [file mtime $database]} {
            error "no $file written from $database, and no export of sign-off's in $signoff_dir"
        }
    }
    return [list $netlist $spef "own extraction $spef"]
}

# A SPEF whose names hold slashes says so by another divider
proc read_level_spef {spef args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# One level with its parasitics, the top flat with every partition copy.
# Returns the partition copies read.
proc load_level {level corner} {
    read_corner_liberty $corner
    set names [expr {$level eq "gpc_top" ? {gpc_top gpc_slice gpc_walker} : [list $level]}]
    foreach name $names {
        lassign [final_views $name $corner] netlist($name) spef($name) source
        puts "      $name: $netlist($name), $source"
        read_verilog $netlist($name)
    }
    link_design $level

    read_level_spef $spef($level)
    set copies {}
    foreach instance [get_cells *] {
        set cell [get_property $instance ref_name]
        if {$cell in {gpc_slice gpc_walker}} {
            set name [get_full_name $instance]
            read_level_spef $spef($cell) -path $name
            lappend copies "$name ($cell)"
        }
    }
    return $copies
}
