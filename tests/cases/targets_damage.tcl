# Damaged copies on which check_targets must fail: every third cell of the
# slice turned SLVT, and slice 1 moved 5 um east in the top
# IN_SLICE=... IN_TOP=... OUT_DIR=... openroad -no_init -exit tests/cases/targets_damage.tcl

# Slice
set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN_SLICE)
set block [[$db getChip] getBlock]
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [incr count] % 3} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "$swapped cells turned SLVT"
odb::write_db $db $::env(OUT_DIR)/gpc_slice.odb

# Top
set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN_TOP)
set block [[$db getChip] getBlock]
set slice [$block findInst u_slice1]
$slice setPlacementStatus PLACED
lassign [$slice getOrigin] x y
$slice setOrigin [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
odb::write_db $db $::env(OUT_DIR)/gpc_top.odb
