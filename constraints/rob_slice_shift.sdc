source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts every chain at 100 MHz on both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# TEST CONTROLS
# Shift mode holds scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS
# Half the shift period on each side of the boundary.
set core_inputs [get_ports {rst_n arr_valid arr_flow* arr_psn* arr_handle* arr_length*
    rel_credit spill_credit sack_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {arr_credit rel_valid rel_flow* rel_psn* rel_handle* rel_length*
    rel_error spill_valid spill_flow* spill_psn* spill_handle* spill_length* spill_reason*
    spill_error sack_valid sack_flow* sack_head_psn* sack_bitmap*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# CLOCK CROSSINGS
# The two shift clocks come from separate tester channels and are not aligned.
# Chains never cross between them, and the functional crossings behind the
# ring toggles keep a bound of one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side into the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check into the ring domain, the toggle qualifies the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check into the core domain, the toggle qualifies the data.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
