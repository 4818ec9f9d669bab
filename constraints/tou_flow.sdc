# Balmhorn-TOU inside the flow: the functional mode with the scan controls
# left free, so that repair also sees the shift paths.

source $::env(TOU_SDC_DIR)/tou_func.sdc

unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_clock -max 500 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_mode scan_en}]

# Neither sign-off mode times a change of scan_en or scan_mode: the functional
# mode holds both at 0 and the shift mode at 1, and at-speed capture is not a
# mode of this block. Their nets reach every scan flop and clock gate (12,000
# pins) and only need buffering for slew and load, which repair_design gives
# them without a setup budget. Hold from the pins stays timed.
set_false_path -setup -from [get_ports {scan_mode scan_en}]

# With both corners in one session, axi_clk takes the slow corner's latency
# up to its gate at the fast corner as well, so hold between clk and axi_clk
# reads up to 300 ps short in the flow and hold repair spends thousands of
# buffers on misses that a timer with one corner loaded does not see. Hold
# on these crossings is repaired in sessions of their own instead, with one
# corner loaded and the functional constraints (crossing_hold.tcl): after the
# global route, and on the routed database at the start of the ECO.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
