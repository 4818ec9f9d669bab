# Balmhorn-TOU, timing views for hand-off (ps, fF)

# The timing model would count a driving cell on the clock port into every
# arc, so this file keeps the clocks, loads and derates of the functional
# mode and leaves the port drivers and budgets to the chip's own SDC.

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_axi_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Loads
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
