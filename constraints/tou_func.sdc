# Balmhorn-TOU, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Register clock
# The gate passes one whole clk pulse in every two clk cycles, so axi_clk
# rises on clk edges 1, 5, 9... and falls on edges 2, 6, 10... of clk's
# edge list: half the frequency with clk's own high phase.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_axi_clock_gate.u_cell/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Scan is off in functional use.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {mx_* l2_*} -filter "direction == output"]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# Matrix unit
set inputs [get_ports mx_* -filter "direction == input"]
set outputs [get_ports mx_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 390 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 390 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# L2 port
set inputs [get_ports l2_* -filter "direction == input"]
set outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 600 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 600 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# Dispatch
set inputs [get_ports dsp_* -filter "direction == input"]
set outputs [get_ports dsp_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 500 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 500 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# Register port
set inputs [get_ports s_axi_* -filter "direction == input"]
set outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$register_clock -max 1000 $inputs
set_input_delay {*}$register_clock -min 0 $inputs
set_output_delay {*}$register_clock -max 1000 $outputs
set_output_delay {*}$register_clock -min 0 $outputs

# Clock phase
# The clock controller drives axi_clk_phase from its own clk register. Half
# a period is kept for it, as for dispatch.
set_input_delay {*}$core_clock -max 500 [get_ports axi_clk_phase]
set_input_delay {*}$core_clock -min 0 [get_ports axi_clk_phase]

# Scan ports
# They carry nothing in this mode, but scan_out still has a path from the
# last flop of its chain, which can lie at the east end. Only 100 ps is kept
# outside; the tester's own budget is in the shift mode.
set_input_delay {*}$core_clock -max 100 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers. The wire to that stage is bounded
# to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold has no meaning for an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
