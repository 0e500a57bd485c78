# Top level. The revision file adds the functional mode: func in a0, func_b0
# with the next stepping's port budgets in b0.
include = ["signoff/gpc_top.limits.toml", "signoff/gpc_top.$revision.toml"]
design = "designs/gpc_top.json"

# stage names the layout judged
[vars]
revision = "a0"
stage = "6_final"

[files]
synth = "build/gpc_top/1_synth.v"
odb = "build/gpc_top/$stage.odb"

[[mode]]
name = "shift"
sdc = ["flow/sdc/gpc_top_shift.sdc"]

# Hardened partitions
[[macro]]
name = "gpc_slice"

[[macro]]
name = "gpc_walker"

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets from outside, each taken only by its two-flop synchroniser"

# Each domain's reset as seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.top_stage_n", "u_reset.ring_node_rst_n"]
reason = "the synchronised reset of one clock enters a two-flop synchroniser in the other"

# Register ring crossing, request side
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle_q"]
reason = "request toggle, one change for each register request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.payload_q", "u_ring_node.write_q"]
reason = "request payload, held from before the toggle changes until the response toggle comes back"

# Register ring crossing, response side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response_toggle_q"]
stages = 3
reason = "response toggle, one stage longer than the core reset synchroniser so that a core reset is seen first"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_*"]
reason = "response status and data, held from before the toggle changes until the next request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, while the RTL ties scan_out low"
