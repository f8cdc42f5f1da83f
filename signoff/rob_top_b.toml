[files]
synth = "build/flow/rob_top-b/results/asap7/rob_top/base/1_2_yosys.v"
odb = "build/flow/rob_top-b/results/asap7/rob_top/base/6_final.odb"
gds = "build/flow/rob_top-b/results/asap7/rob_top/base/6_final.gds"

[[macro]]
name = "rob_slice"
lef = "build/flow/rob_slice-b/results/asap7/rob_slice/base/rob_slice.lef"
gds = "build/flow/rob_slice-b/results/asap7/rob_slice/base/6_final.gds"
lib = { slow = "build/flow/rob_slice-b/views/rob_slice_slow.lib", fast = "build/flow/rob_slice-b/views/rob_slice_fast.lib", typical = "build/flow/rob_slice-b/views/rob_slice_typical.lib" }

[[allow]]
what = "constant_output"
names = ["sack_bitmap[0]"]
reason = "bit 0 of a record is always 0 at the port (interface specification, SACK records)"
