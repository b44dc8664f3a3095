include = "signoff/chert_lane.limits.toml"
design = "designs/chert_lane.json"
patience = 3

# the final database: eco, the timing ECO on the routed base
[vars]
variant = "eco"

[files]
synth = "build/chert_lane/results/asap7/chert_lane/base/1_2_yosys.v"
odb = "build/chert_lane/results/asap7/chert_lane/$variant/6_final.odb"
gds = "build/chert_lane/results/asap7/chert_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chert_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chert_lane_shift.sdc"]

# partition budgets: inputs from the top's launch registers, operands through the top's pin stub
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# the lane is tested where it stands, so the top's memories are simulated with it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# hand-off views of revision base, against the ones that make handoff-views-base builds
[[rebuilt]]
committed = "handoff/base/chert_lane.lef"
built = "build/handoff/base/chert_lane.lef"

[[rebuilt]]
committed = "handoff/base/chert_lane_*.lib"
built = "build/handoff/base/chert_lane_*.lib"

[[rebuilt]]
committed = "handoff/base/chert_lane_*.sdc"
built = "build/handoff/base/chert_lane_*.sdc"

[[rebuilt]]
committed = "handoff/chert_lane_pins.rst"
built = "build/handoff/base/chert_lane_pins.rst"
