# Check slice, revision a0
[files]
synth = "build/gpc_slice/1_synth.v"
odb = "build/gpc_slice/$stage.odb"
gds = "build/gpc_slice/$stage.gds"
