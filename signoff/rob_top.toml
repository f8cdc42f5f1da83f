include = ["signoff/rob_top.limits.toml", "signoff/rob_top_sources_$variant.toml", "signoff/rob_top_$variant.toml"]
name = "rob_top-$variant"
design = "designs/rob_top_$variant.json"
patience = 8

[vars]
variant = "a"

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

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
reason = "scan chains are stitched by location after global placement; the RTL passes the chains through the slices only"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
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
from = ["u_ring_node.spill_enable", "u_axi_master.bursts_outstanding", "u_ring_node.u_crossing.config_ack_core", "u_ring_node.u_crossing.config_req", "u_ring_node.u_crossing.snap_ack_core", "u_ring_node.u_crossing.snap_req"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes, and the spill enable and the outstanding-burst flag for the status register, each from a register of its own through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_core_reset.u_sync.stage2"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1", "u_ring_reset.u_sync.stage2"]
reason = "the ring reset asserts asynchronously and is released through a two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.local_stage3", "u_ring_node.u_crossing.core_aligning"]
reason = "each end of the ring node's handshakes takes the far domain's reset state through a two-flop synchroniser and re-aligns its toggles while it is asserted"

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
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "burst addresses are 32-byte aligned"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst has at most 8 beats, so the upper bits of its length are 0"

[[allow]]
what = "constant_output"
names = [
  "axi_wdata[72]", "axi_wdata[73]", "axi_wdata[74]", "axi_wdata[75]", "axi_wdata[76]", "axi_wdata[77]", "axi_wdata[78]", "axi_wdata[79]",
  "axi_wdata[80]", "axi_wdata[81]", "axi_wdata[82]", "axi_wdata[83]", "axi_wdata[84]", "axi_wdata[85]", "axi_wdata[86]", "axi_wdata[87]",
  "axi_wdata[88]", "axi_wdata[89]", "axi_wdata[90]", "axi_wdata[91]", "axi_wdata[92]", "axi_wdata[93]", "axi_wdata[94]", "axi_wdata[95]",
  "axi_wdata[96]", "axi_wdata[97]", "axi_wdata[98]", "axi_wdata[99]", "axi_wdata[100]", "axi_wdata[101]", "axi_wdata[102]", "axi_wdata[103]",
  "axi_wdata[104]", "axi_wdata[105]", "axi_wdata[106]", "axi_wdata[107]", "axi_wdata[108]", "axi_wdata[109]", "axi_wdata[110]", "axi_wdata[111]",
  "axi_wdata[112]", "axi_wdata[113]", "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]", "axi_wdata[117]", "axi_wdata[118]", "axi_wdata[119]",
  "axi_wdata[120]", "axi_wdata[121]", "axi_wdata[122]", "axi_wdata[123]", "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]", "axi_wdata[200]",
  "axi_wdata[201]", "axi_wdata[202]", "axi_wdata[203]", "axi_wdata[204]", "axi_wdata[205]", "axi_wdata[206]", "axi_wdata[207]", "axi_wdata[208]",
  "axi_wdata[209]", "axi_wdata[210]", "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]", "axi_wdata[214]", "axi_wdata[215]", "axi_wdata[216]",
  "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]", "axi_wdata[220]", "axi_wdata[221]", "axi_wdata[222]", "axi_wdata[223]", "axi_wdata[224]",
  "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]", "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]", "axi_wdata[231]", "axi_wdata[232]",
  "axi_wdata[233]", "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]", "axi_wdata[239]", "axi_wdata[240]",
  "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]", "axi_wdata[246]", "axi_wdata[247]", "axi_wdata[248]",
  "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]"
]
reason = "bits 126 to 72 of each 128-bit spill record are 0 (interface specification, spill records)"
