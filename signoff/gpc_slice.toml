# Check slice partition. The revision file adds the layout judged.
include = ["signoff/gpc_slice.limits.toml", "signoff/gpc_slice.$revision.toml"]
design = "designs/gpc_slice.json"

# stage names the layout judged; CI takes its global placement.
[vars]
revision = "a0"
stage = "6_final"

[[mode]]
name = "func"
sdc = ["flow/sdc/gpc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gpc_slice_shift.sdc"]

# Port budgets, set for the next stepping from the start. A port takes at
# most 30% of the period inside the slice. The check channel's 70% outside
# covers the b0 budget of 50% and the top's run from the pins, since the
# slice sits right above its pins. The reset comes from a copy of the top's
# last reset stage kept for each slice, so the top's side is a flop and its
# wire (30%), and the slice's fanout to every register takes the other 70%.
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

# Kit macro. signoff corrects the kit's model, which ORs a write into the
# old word.
[[macro]]
name = "fakeram_256x64"

# The walker's SRAM, for the top-level bench only. The kit ships an empty
# stub for it.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Checks resolve whole 4 KB granules, so the offset bits of the address are
# not read (interface, "Check channels")
[[allow]]
what = "unread_input"
names = ["chk_req_addr[0]", "chk_req_addr[1]", "chk_req_addr[2]", "chk_req_addr[3]", "chk_req_addr[4]", "chk_req_addr[5]", "chk_req_addr[6]", "chk_req_addr[7]", "chk_req_addr[8]", "chk_req_addr[9]", "chk_req_addr[10]", "chk_req_addr[11]"]
reason = "granule offset: a check reads only address bits 51 to 12"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, while the RTL ties scan_out low"

# Review case S4 (design review), planted again with its fix removed. It
# costs a bench build, so only a release run plants it.
[[fault]]
name = "review_s4_error_beats_installed"
patch = "tests/cases/review_s4_error_beats_installed.patch"
fails = "bench:run/test=axi"
release = true
