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
