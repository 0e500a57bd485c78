# Damaged copy of a placed check slice, on which check_floorplan must fail:
# one SRAM turned away from its logic, one moved into the rows, one check
# pin on the east edge and one scan chain cut.
# IN=build/gpc_slice/3_gpl.odb OUT=... openroad -no_init -exit tests/cases/floorplan_damage.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_db $::env(IN)
set block [ord::get_db_block]

# SRAMs
set ram [$block findInst u_cache.u_way1.u_ram]
$ram setPlacementStatus PLACED
$ram setOrient MY
set ram [$block findInst u_cache.u_way0.u_ram]
$ram setPlacementStatus PLACED
lassign [$ram getOrigin] x y
$ram setOrigin [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y

# Pin
set die [$block getDieArea]
place_pin -pin_name chk_req_valid -layer M4 \
    -location [list [ord::dbu_to_microns [$die xMax]] 60] -pin_size {0.192 0.024} -force_to_die_boundary

# Scan chain
set cut 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr cut] == 100} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(OUT)
