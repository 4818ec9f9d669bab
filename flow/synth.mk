# Synthesis

# The stock adder map (FAx1, HAxp5) is too slow for the span adder and the
# pickers at 1111 ps. SYNTH_ARGS keeps Yosys's own ABC run out.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL     = 0
