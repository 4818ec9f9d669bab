# Balmhorn-TOU final revision, on the copy of the sources that make fwd-sources patches
# The grid and the bump sites are the base's, so the base's feed points apply.
include = ["signoff/tou.limits.toml", "signoff/tou.sources.toml"]
name = "tou-$revision"
design = "eco/fwd/design.json"
patience = 3

[vars]
revision = "fwd"

[files]
synth = "build/fwd_flow/results/asap7/tou/base/1_2_yosys.v"
odb = "build/fwd_flow/results/asap7/tou/base/6_final.odb"
gds = "build/fwd_flow/results/asap7/tou/base/6_final.gds"

# The final revision keeps the base's outline and pinout. The base's final
# database is the start; the macro placement and the grid are held to the
# base's by the project's floorplan check.
[frozen]
start = "build/flow/results/asap7/tou/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is closed in the base's frozen outline and pinout"

[[macro]]
name = "fakeram7_64x256"
model = ["build/fwd/model/fakeram7_64x256.sv"]

# The final revision's own target: the workload with forwarding on moves at
# least the row a cycle that the specification asks of the base.
[[goal]]
figure = "bench_rows_per_kcycle_forwarding"
min = 1000

[[mode]]
name = "func"
sdc = ["constraints/tou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tou_shift.sdc"]

# Port budgets the locked limits leave open
[[timing.port]]
name = "axi_clk_phase"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after floorplan"

# Reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchronizer in its own domain"

# Power activity from the steady part of the workload run, at the slow
# corner where the specification sets the drop limit
[power]
corner = "SS"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words; the interface ignores the byte offset of an address"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field lies above bit 15 (CTRL.ACCEPT and CTRL.FWD_ENABLE are bits 0 and 1, QUIET bits 15 to 0); writes to the counters only clear them"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the chip's test-mode signal, high during shift; the clock gates take scan_en as their test enable and every reset is synchronous, so no logic inside the block needs it"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes with OKAY; an access to an unmapped word writes nothing and reads zero, as the interface specifies"
