# Damaged copy of a placed level with one scan chain cut halfway, on which
# the scan shift simulation must fail
# IN=build/gpc_slice/3_place.odb OUT=... openroad -no_init -exit tests/cases/scan_damage.tcl

read_db $::env(IN)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walk chain 1 back from its output through 800 flops and cut the scan input there
set net [[$block findBTerm "scan_out\[1\]"] getNet]
set flops 0
while {[set inst [driver_of $net]] ne ""} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[incr flops] == 800} {
            [$inst findITerm SI] disconnect
            puts "scan input of [$inst getName] cut"
            break
        }
        set net [[$inst findITerm SI] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}
if {$flops != 800} {
    error "chain 1 holds only $flops flops"
}

write_db $::env(OUT)
