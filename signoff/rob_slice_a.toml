[files]
synth = "build/flow/rob_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.odb"
gds = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"

[[allow]]
what = "constant_output"
names = ["sack_valid", "sack_flow", "sack_head_psn", "sack_bitmap"]
reason = "rev A ties the SACK port off; rev B drives it"

[[allow]]
what = "unread_input"
names = ["sack_credit"]
reason = "rev A ties the SACK port off, so its credit return is not read until rev B"
