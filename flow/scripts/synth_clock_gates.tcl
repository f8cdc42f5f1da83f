# SYNTHESIS WITH CLOCK GATES
# Registers that share a load enable get one clock gate in place of a hold
# multiplexer a bit, since the kit has no flop with an enable. The gate is
# inserted just before the flops are mapped, so registers built from
# memories are gated too. Its SE pin is tied low here and joined to scan_en
# by the scan swap on the floorplan.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_BITS)
  yosys opt_clean
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
