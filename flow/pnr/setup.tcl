# Kit views and settings shared by every stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {gpc_slice gpc_walker}

set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

# SS Liberty, LVT first
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAMs have typical views only; the SDC derates them
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Partition timing models at the top
if {$level eq "gpc_top"} {
  foreach partition $partitions {
    read_liberty $::env(BUILD_DIR)/$partition/views/${partition}_ss.lib
  }
}

# Layer RC from the platform, then a lower clock estimate because the
# tree runs on M5 (19 ohm/um) rather than the platform's 51 ohm/um average
proc set_flow_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
