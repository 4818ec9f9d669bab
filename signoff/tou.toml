include = "signoff/tou.limits.toml"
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
