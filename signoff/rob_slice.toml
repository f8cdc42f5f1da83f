include = "signoff/rob_slice.limits.toml"
name = "rob_slice-$variant"
design = "designs/rob_slice_$variant.json"
patience = 4

[vars]
variant = "a"

[files]
synth = "build/flow/rob_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.odb"
gds = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"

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
