# Balmhorn-TOU, scan shift mode (ps, fF)

# Test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Shift: every flop takes SI, and every clock gate passes every edge.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

# Scan chains
# The tester drives scan_in and samples scan_out with 3 ns of the 10 ns
# shift cycle on its own side.
set_input_delay {*}$test_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0 [get_ports scan_out*]

# Functional ports
# They carry nothing during shift, but their registers still toggle, so
# they keep the same tester budget.
set inputs [get_ports {mx_* l2_* dsp_* s_axi_* axi_clk_phase} -filter "direction == input"]
set outputs [get_ports {mx_* l2_* dsp_* s_axi_*} -filter "direction == output"]
set_input_delay {*}$test_clock -max 3000 $inputs
set_input_delay {*}$test_clock -min 0 $inputs
set_output_delay {*}$test_clock -max 3000 $outputs
set_output_delay {*}$test_clock -min 0 $outputs

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers. The wire to that stage is bounded
# to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold has no meaning for an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
