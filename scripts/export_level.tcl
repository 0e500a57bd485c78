# Netlist of a level's database without fill, taps and decap, and with SPEF
# set its parasitics
# ODB=build/gpc_slice/6_final.odb OUT=... [SPEF=...] openroad -no_init -exit scripts/export_level.tcl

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

# The kit has one set of extraction rules, which serves every corner
if {[info exists ::env(SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF).new
    file rename -force $::env(SPEF).new $::env(SPEF)
}
