include = "signoff/chert_lane.limits.toml"
design = "designs/chert_lane-eco1.json"
patience = 3

# revision eco1: the newest-write pick, an ECO on the lane's final base database
[files]
synth = "build/chert_lane/results/asap7/chert_lane/eco1/1_2_yosys.v"
odb = "build/chert_lane/results/asap7/chert_lane/eco1/6_final.odb"
gds = "build/chert_lane/results/asap7/chert_lane/eco1/6_final.gds"

[frozen]
start = "build/chert_lane/results/asap7/chert_lane/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# at most 2% of the start's 34,443 placed cells move
[[goal]]
figure = "cells_moved"
max = 688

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
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# the lane is tested where it stands, so the top's memories are simulated with it
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/tb/models/fakeram7_64x256.sv"]

# hand-off views of revision eco1, against the ones that make handoff-views-eco1 builds
[[rebuilt]]
committed = "handoff/eco1/chert_lane.lef"
built = "build/handoff/eco1/chert_lane.lef"

[[rebuilt]]
committed = "handoff/eco1/chert_lane_*.lib"
built = "build/handoff/eco1/chert_lane_*.lib"

[[rebuilt]]
committed = "handoff/eco1/chert_lane_*.sdc"
built = "build/handoff/eco1/chert_lane_*.sdc"

[[rebuilt]]
committed = "handoff/chert_lane_pins.rst"
built = "build/handoff/eco1/chert_lane_pins.rst"

# the result burst run of the base bench, beyond the bench's twelve runs of this revision
[[extra_bench]]
top = "chert_rf_tb"
files = ["build/eco1/src/rtl/common/chert_sram_256x128.sv", "build/eco1/src/rtl/common/chert_sram_64x256.sv",
  "build/eco1/src/rtl/common/chert_reset_sync.sv", "build/eco1/src/rtl/top/*.sv", "build/eco1/src/tb/chert_rf_tb.sv"]
defines = { CASE_FOLDER = "\"build/eco1/src/tests/cases\"" }
plusargs = ["+test=result_burst"]
