# Scan flop swap, sourced in OpenROAD after the floorplan and before global_connect

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: the block has no scan_en port"
}
set scan_enable [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        # Other flops have no scan twin, so none may reach this point.
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            error "scan swap: [$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFH${size}_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFH${size}_$flavour for [$inst getName]"
    }

    # Both cells store !D and drive it on QN (SDFH with SE low), so D and QN
    # keep their nets. SI sits on scan_en, which is 0 in functional mode,
    # until the chains are stitched.
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setOrigin {*}[$inst getOrigin]
        $scan setPlacementStatus [$inst getPlacementStatus]
    }
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH cells"
