# Netlist of a level's database without fill, taps and decap
# ODB=build/gpc_slice/6_final.odb OUT=... openroad -no_init -exit scripts/write_netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

set physical {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}

file mkdir [file dirname $::env(OUT)]
write_verilog -remove_cells $physical $::env(OUT).new
file rename -force $::env(OUT).new $::env(OUT)
