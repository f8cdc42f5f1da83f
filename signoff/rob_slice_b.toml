[files]
synth = "build/flow/rob_slice-b/results/asap7/rob_slice/base/1_2_yosys.v"
odb = "build/flow/rob_slice-b/results/asap7/rob_slice/base/6_final.odb"
gds = "build/flow/rob_slice-b/results/asap7/rob_slice/base/6_final.gds"
