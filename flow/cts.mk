# Clock tree
# The macros' clock pins are taken off clk before the tree is built and put
# back on it afterwards, ahead of the registers, by cts_macro_clock.tcl.
export PRE_CTS_TCL  = $(TOU_FLOW_DIR)/scripts/cts_prepare.tcl
# Own trunk along the bus band (cts_trunk.tcl): its buffers and the height of
# its line (um), in the band between the macro field and the north edge
export TOU_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export TOU_TRUNK_Y      = 111.24
export POST_CTS_TCL = $(TOU_FLOW_DIR)/scripts/post_cts.tcl

# CTS_ARGS replaces the flow's own tree options, so all of them are here.
# The trunk has its own BUFx24 (TOU_TRUNK_BUFFER). Below it the tree builder
# puts its root buffer at the top of every gated net, even one of 16 sinks,
# and BUFx24 there took 7 % of the cell area, most of it in the bus band.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L

# A register further than this from its leaf buffer (um) moves to a nearer
# leaf buffer of the register tree (cts_leaf_outliers.tcl).
export TOU_LEAF_REACH = 40

# A gated group of registers whose mean lies further than this from the
# goal (ps at SS) gets its latency changed at its entry (cts_gate_trim.tcl).
export TOU_GATE_TOLERANCE = 15
# A group whose registers mostly capture from input pins is placed this far
# ahead of the goal (ps at SS), inside the port skew window of 55.6 ps, so
# that its hold from the pins needs fewer buffers. The ungated registers that
# capture from the pins hang on input taps of their own (cts_trunk.tcl),
# which the tap balance places this far ahead.
export TOU_INPUT_ADVANCE = 30

# Macro clock advance over the register mean at FF (ps). The plan needs at
# least 60 at FF; at the SS/FF ratio of run 010 (about 1.5) 70 ps gives about
# 105 ps at SS, inside the 120 ps that the macro input paths can give up.
export TOU_MACRO_CLOCK_ADVANCE = 70

# Reach of a macro group's clock feed (um) from the nearest point of its
# trunk net. A channel's south group lies 62 um below the trunk line.
export TOU_MACRO_FEED_REACH = 80

# Clock gates copied before the tree (gate_split.tcl), and the registers under one copy.
# The slot field gates clock 148 registers each, and with one deep subtree
# apiece they came out up to 75 ps behind the other groups, which set the
# trim's goal for all of them.
# The lanes' store and load gates clock 128 registers each through a tree of
# their own, and came out 11 and 25 ps behind the register mean at SS, where
# the store parts, which capture from the pins, should be 30 ps ahead.
# The issue stage's skid gate and the intake's span gate clock registers
# spread along the band.
# The intake's dispatch gate clocks the registers that capture the dsp_*
# pins; as one group it came out 73 ps behind the goal, and its 100 or so
# registers then took 830 hold buffers (run 039).
export TOU_SPLIT_GATES = *u_write_gate.u_cell *u_write_meta_gate.u_cell *u_read_gate.u_cell \
  *u_field_gate.u_cell *u_store_gate.u_cell *u_load_gate.u_cell *u_skid_gate.u_cell *u_span_gate.u_cell \
  *u_dispatch_gate.u_cell
export TOU_GATE_SINKS  = 16
# A gate's sinks are parted first where they lie more than this far apart
# (um), so that no copy clocks registers in two channels, whose clock wire
# the global route then detours.
export TOU_GATE_GAP    = 15

# Timing repair after the tree
# Repair waits for post_cts.tcl, which reads the constraints again so that
# the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export TOU_FLOW_SDC           = $(TOU_ROOT)/constraints/tou_flow.sdc
export HOLD_SLACK_MARGIN      = 10
export TOU_HOLD_BUFFER_PERCENT     = 12
# Hold repair may use the kit's delay cells, which the flow's ban on *xp*
# cells would bar. About 3,400 of run 037's tree's 5,900 hold buffers were
# BUFx2 of 12 ps at FF in chains of three or four on the store and L2
# response data inputs, whose registers need about 40 ps at FF: the early
# and late derates on a 400 ps insertion delay, which an input budget
# against a register pin does not credit back, the clock uncertainty and the
# hold time. A delay cell does that with fewer cells in the band.
export TOU_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export TOU_SETUP_REPAIR_ITERATIONS = 300
