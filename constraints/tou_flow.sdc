# Balmhorn-TOU inside the flow: the functional mode with the scan controls
# left free, so that repair also sees the shift paths.

source $::env(TOU_SDC_DIR)/tou_func.sdc

unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_clock -max 500 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_mode scan_en}]
