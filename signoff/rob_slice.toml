include = ["signoff/rob_slice.limits.toml", "signoff/rob_slice_sources.toml", "signoff/rob_slice_$variant.toml"]
name = "rob_slice-$variant"
design = "designs/rob_slice_$variant.json"
patience = 4

[vars]
variant = "a"

[[mode]]
name = "func"
sdc = ["constraints/rob_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Each slice port keeps 35% of its clock's period inside the slice.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.config_ack_core", "u_ring_node.u_crossing.config_req", "u_ring_node.u_crossing.snap_ack_core", "u_ring_node.u_crossing.snap_req"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_side_rst_n", "u_ring_node.u_crossing.core_aligning"]
reason = "each end of the handshakes takes the far domain's reset state through a two-flop synchroniser and re-aligns its toggles while it is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.image_ring"]
to = ["u_ring_node.u_crossing.image_core"]
reason = "the configuration image is held while its request toggle crosses, and the core loads it only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.snap_hold"]
to = ["u_ring_node.u_crossing.snap_copy"]
reason = "the counter snapshot is held while its acknowledge toggle crosses, and the ring side copies it only on the synchronised toggle"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take scan_en and no slice flop has an asynchronous reset, so test mode has nothing to bypass in the slice; the pin keeps the slice's interface equal to the top's test controls"

# RTL COMPARISON
[[retimed]]
registers = ["u_timer.evict_reason[2]", "u_context.s2_reason[2]", "u_context.s3_reason[2]"]
reason = "bit 2 of the eviction and clear reason codes is always 1, so synthesis replaces these unreset flops with a constant"
