include = "signoff/rob_top.limits.toml"
name = "rob_top-$variant"
design = "designs/rob_top_$variant.json"
patience = 8

[vars]
variant = "a"

[files]
synth = "build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb = "build/flow/rob_top/results/asap7/rob_top/base/6_final.odb"
gds = "build/flow/rob_top/results/asap7/rob_top/base/6_final.gds"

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

[[macro]]
name = "rob_slice"
lef = "build/flow/rob_slice/results/asap7/rob_slice/base/rob_slice.lef"
gds = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"
lib = { slow = "build/flow/rob_slice/views/rob_slice_slow.lib", fast = "build/flow/rob_slice/views/rob_slice_fast.lib", typical = "build/flow/rob_slice/views/rob_slice_typical.lib" }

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
