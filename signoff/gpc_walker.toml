# Walker partition
include = "signoff/gpc_walker.limits.toml"
design = "designs/gpc_walker.json"

# stage names the layout judged; CI takes its global placement.
[vars]
revision = "a0"
stage = "6_final"

[files]
synth = "build/gpc_walker/1_synth.v"
odb = "build/gpc_walker/$stage.odb"
gds = "build/gpc_walker/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/gpc_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gpc_walker_shift.sdc"]

# Port budgets, set for the next stepping from the start. The AXI4 ports
# take a buffer, hold delay and the flop inside (20%, 189 ps), because in b0
# the corridor run to the moved bus takes about 125 ps of the 396 ps that
# the 55% budget and the uncertainty leave: 125 + 189 = 314 ps. The 12%
# first set here left no room for the hold delay that the pins' flops need.
# The reset comes from a copy of the top's last reset stage kept for the
# walker alone, so the top's side is a flop and its wire (30%), and the
# walker's fanout to every register takes the other 70%. Every other port
# takes at most 30% of the period inside the walker.
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 80]
output_pct = [0, 80]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The kit ships only an empty stub for this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The slices' SRAM, for the top-level bench only
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, while the RTL ties scan_out low"
