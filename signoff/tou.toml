include = ["signoff/tou.limits.toml", "signoff/tou.sources.toml"]
name = "tou-$revision"
design = "design.json"

[vars]
revision = "base"

[files]
synth = "build/flow/results/asap7/tou/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tou/base/6_final.odb"
gds = "build/flow/results/asap7/tou/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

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

# Power activity from the steady part of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
