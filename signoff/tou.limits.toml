# Balmhorn-TOU sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 96000                   # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[power.macro_mw]
fakeram7_64x256 = 2.5           # counted for each line-buffer macro

[routing]
top_layer = "M7"                # M8 and M9 carry power only

# Clocks. The first entry that matches binds, so the divided clock comes first.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, in the functional mode.
[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
load_ff = 5

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Outline at RTL freeze: the frozen base netlist, after scan replacement, fills
# 43 % of the core outside the macros (50,332.5 um2 of die). Both revisions
# keep it.
[[goal]]
figure = "die_area_um2"
min = 50300
max = 50400

# The line buffer: sixteen 64x256 macros.
[[goal]]
figure = "macro_area_um2"
min = 24897

# Sustained aggregate throughput of the workload run: one 64-byte row per cycle.
[[goal]]
figure = "bench_rows_per_kcycle"
min = 1000

# Hidden L2 round trip: about 350 cycles at 24 entries, scaling with the entry count.
[[goal]]
figure = "hidden_round_trip_at_24"
value = "bench_l2_latency_cycles * 24 / bench_entries"
min = 350
