[files]
synth = "build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb = "build/flow/rob_top/results/asap7/rob_top/base/6_final.odb"
gds = "build/flow/rob_top/results/asap7/rob_top/base/6_final.gds"

[[macro]]
name = "rob_slice"
lef = "build/flow/rob_slice/results/asap7/rob_slice/base/rob_slice.lef"
gds = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"
lib = { slow = "build/flow/rob_slice/views/rob_slice_slow.lib", fast = "build/flow/rob_slice/views/rob_slice_fast.lib", typical = "build/flow/rob_slice/views/rob_slice_typical.lib" }

[[allow]]
what = "constant_output"
names = ["sack_valid", "sack_flow", "sack_head_psn", "sack_bitmap"]
reason = "rev A ties the SACK port off; rev B drives it"

[[allow]]
what = "unread_input"
names = ["sack_ready"]
reason = "rev A ties the SACK port off, so its ready is not read until rev B"
