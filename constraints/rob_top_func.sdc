source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1100 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the reset synchronisers act.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ARRIVAL AND SACK (north)
set core_side [at_mean_arrival clk]
set north_inputs [get_ports {arr_valid arr_flow* arr_psn* arr_handle* arr_length* sack_ready}]
set north_outputs [get_ports {arr_ready sack_valid sack_flow* sack_head_psn* sack_bitmap*}]
set_input_delay {*}$core_side -max 495 $north_inputs
set_input_delay {*}$core_side -min 0 $north_inputs
set_output_delay {*}$core_side -max 495 $north_outputs
set_output_delay {*}$core_side -min 0 $north_outputs

# RELEASE (south)
set_input_delay {*}$core_side -max 440 [get_ports rel_ready]
set_input_delay {*}$core_side -min 0 [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_flow* rel_psn* rel_handle* rel_length* rel_error}]
set_output_delay {*}$core_side -max 440 $release_outputs
set_output_delay {*}$core_side -min 0 $release_outputs

# AXI4 SPILL MASTER (south)
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_wvalid axi_wdata* axi_wstrb*
    axi_wlast axi_bready}]
set_input_delay {*}$core_side -max 605 $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max 605 $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs

# RING (west)
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# SCAN (west)
# Scan data only moves in shift mode. In functional mode the tester holds it,
# and half a period on each side keeps the chain ends timed with a hold check.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_side -max 550 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 550 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$ring_side -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_side -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both resets assert asynchronously and release through a synchroniser, so the
# port has no fixed relation to either clock. The assertion keeps a bound of
# one period of its own clock, so every synchroniser flop sees it in the same
# cycle, and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_n]
# Same bound for the ring reset, at the ring period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]
# No hold check on the asynchronous ring reset.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The ring nodes move configuration and counter snapshots between the clocks
# behind a synchronised toggle, so these paths keep a bound of one core period
# and drop the hold check, which a toggle handshake does not need.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side into the core.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check into the ring domain, the toggle qualifies the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check into the core domain, the toggle qualifies the data.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
