# Top level. The revision file adds the layout judged and the functional
# mode: func on the a0 layout, func_b0 with the next stepping's port budgets
# on the b0 ECO's layout. The bump file gives the supplies' feed points.
include = ["signoff/gpc_top.limits.toml", "signoff/gpc_top.$revision.toml", "signoff/gpc_top.bumps.toml"]
design = "designs/gpc_top.json"

# stage names the layout judged
[vars]
revision = "a0"
stage = "6_final"

[[mode]]
name = "shift"
sdc = ["flow/sdc/gpc_top_shift.sdc"]

# Hardened partitions: their routed GDS, and the abstract and timing models
# written from the routed database, one corner a session
[[macro]]
name = "gpc_slice"
lef = "build/gpc_slice/views/gpc_slice.lef"
gds = "build/gpc_slice/6_final.gds"
lib = { SS = "build/gpc_slice/views/gpc_slice_ss.lib", TT = "build/gpc_slice/views/gpc_slice_tt.lib", FF = "build/gpc_slice/views/gpc_slice_ff.lib" }

[[macro]]
name = "gpc_walker"
lef = "build/gpc_walker/views/gpc_walker.lef"
gds = "build/gpc_walker/6_final.gds"
lib = { SS = "build/gpc_walker/views/gpc_walker_ss.lib", TT = "build/gpc_walker/views/gpc_walker_tt.lib", FF = "build/gpc_walker/views/gpc_walker_ff.lib" }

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
from = ["u_reset.top_stage_n", "ring_node_rst_n"]
reason = "the synchronised reset of one clock enters a two-flop synchroniser in the other"

# Register ring crossing. Each side changes its toggle once a transfer, and
# the far side takes the held payload only on the synchronised change.
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle"]
reason = "request toggle of the ring node, one change for each register request"

[[crossing]]
scheme = "synchroniser"
from = ["response_toggle"]
stages = 3
reason = "response toggle of the register file, one stage longer than the core reset synchroniser so that a core reset is seen first"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_data"]
reason = "request payload, held from before the request toggle changes until the response toggle comes back"

[[crossing]]
scheme = "qualified"
from = ["response_status", "response_data"]
reason = "response status and data, held from before the response toggle changes until the next request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, while the RTL ties scan_out low"

# The same fixed AR fields at the top's pins
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "the walker issues only aligned INCR reads of one or four beats with fixed attributes"

# Review cases S1 to S5 (design review), each planted again with its fix
# removed. Every one costs a bench build, so only a release run plants them.
[[fault]]
name = "review_s1_no_install_in_range"
patch = "tests/cases/review_s1_no_install_in_range.patch"
fails = "bench:run/test=inv"
release = true

[[fault]]
name = "review_s2_done_before_stale_walks"
patch = "tests/cases/review_s2_done_before_stale_walks.patch"
fails = "bench:run/test=inv"
release = true

[[fault]]
name = "review_s3_memory_keeps_reads"
patch = "tests/cases/review_s3_memory_keeps_reads.patch"
fails = "bench:run/test=reset_core"
release = true

[[fault]]
name = "review_s4_error_beats_installed"
patch = "tests/cases/review_s4_error_beats_installed.patch"
fails = "bench:run/test=axi"
release = true

[[fault]]
name = "review_s5_response_mid_packet"
patch = "tests/cases/review_s5_response_mid_packet.patch"
fails = "bench:run/test=ring"
release = true

# The walk cache's install queue drops an install that meets a full queue in
# the cycle its head is written. The axi run fills the queue on purpose.
[[fault]]
name = "walker_install_push_dropped"
patch = "tests/cases/walker_install_push_dropped.patch"
fails = "bench:run/test=axi"
release = true

# The AXI4 port's valid without its rst_n gate. Reads are then taken in the
# cycles after rst_n falls, which the reset_core run's checker forbids.
[[fault]]
name = "axi_arvalid_ungated"
patch = "tests/cases/axi_arvalid_ungated.patch"
fails = "bench:run/test=reset_core"
release = true
