# Walker, revision a0
[files]
synth = "build/gpc_walker/1_synth.v"
odb = "build/gpc_walker/$stage.odb"
gds = "build/gpc_walker/$stage.gds"
