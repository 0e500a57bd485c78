# Synthesis of one level, run from the project root as LEVEL=gpc_slice yosys -c flow/synth/synth.tcl

yosys -import
package require json

set level $::env(LEVEL)
set out build/$level
file mkdir $out

# Settings
set period_ps 943
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {gpc_slice gpc_walker}

# Slow corner Liberty, one set for each flavour, unpacked under build/ so
# that ABC can read it
set lib_copy build/asap7_lib
file mkdir $lib_copy
set logic_libs {}
foreach flavour $flavours {
    foreach name [list \
            asap7sc7p5t_AO_${flavour}_SS_nldm_211120 \
            asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122 \
            asap7sc7p5t_OA_${flavour}_SS_nldm_211120 \
            asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120] {
        if {![file exists $lib_copy/$name.lib]} {
            exec gzip -dc $library_dir/$name.lib.gz > $lib_copy/$name.lib.[pid]
            file rename -force $lib_copy/$name.lib.[pid] $lib_copy/$name.lib
        }
        lappend logic_libs $lib_copy/$name.lib
    }
}
set flop_lib $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $library_dir/fakeram_256x64.lib $library_dir/fakeram7_128x64.lib]

# Cells kept out of mapping. DFFHQx4 has no scan twin, the x1p and xp sizes
# crowd the pins, and scan flops and clock gates come only from the RTL or
# the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    read_liberty -lib $lib
}

# RTL from the level's design file. The top sees the partitions by their
# ports alone.
set handle [open designs/$level.json]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach pattern [dict get $design files] {
    foreach file [lsort [glob $pattern]] {
        if {$file ni $sources} {
            lappend sources $file
        }
    }
}
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set slang_args [list --top $level --ignore-assertions --threads $threads]
if {$level eq "gpc_top"} {
    foreach partition $partitions {
        lappend slang_args --blackboxed-module $partition
    }
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $level

# The partition instances carry every parameter of their module, which the
# netlist readers downstream refuse. They set none, so all can go.
foreach partition $partitions {
    set text [tee -q -s result.string dump t:$partition]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$partition
    }
}

# Generic synthesis, flat. Adders go to a Kogge-Stone carry tree instead of
# the kit's full-adder cells, which are slow at SS.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops keep the RTL register names, so equivalence matches them directly.
splitnets
yosys rename -wire t:*DFF*

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic, mapped for delay against the core period. ABC buffers and sizes for
# the load of a few gates, so that the netlist can be timed as it stands.
# Timing-driven placement takes those buffers out again.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
abc -D $period_ps -constr $constraints {*}$abc_libs {*}$dont_use_args

# Clean netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Report
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out/1_synth.stat stat {*}$stat_args
tee -q -o $out/stat.json stat -json {*}$stat_args

set handle [open $out/stat.json]
set counts [dict get [json::json2dict [read $handle]] modules \\$level num_cells_by_type]
close $handle
set total 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set partition_instances 0
dict for {type count} $counts {
    if {$type in $partitions} {
        incr partition_instances $count
        continue
    }
    incr total $count
    if {[string match BUF* $type]} {
        incr buffers $count
    }
    if {[string match TIE* $type]} {
        incr ties $count
    }
    if {[string match DFF* $type] || [string match SDF* $type]} {
        incr flops $count
    }
    if {[string match *_SL $type]} {
        incr slvt $count
    }
}
set file [open $out/1_synth.stat a]
puts $file ""
puts $file "Summary of $level, mapped with [join $flavours {, }]"
puts $file [format "  cells               %7d" $total]
puts $file [format "  without buffers     %7d" [expr {$total - $buffers - $ties}]]
puts $file [format "  buffers             %7d" $buffers]
puts $file [format "  ties                %7d" $ties]
puts $file [format "  flops               %7d" $flops]
puts $file [format "  SLVT cells          %7d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($total, 1)}]]
if {$partition_instances} {
    puts $file [format "  partition instances %7d" $partition_instances]
}
close $file
