include = ["signoff/chert_rf.limits.toml", "signoff/chert_rf.power.toml"]
design = "designs/chert_rf-eco2.json"
patience = 4

# revision eco2: the range check and STATUS bit 5, an ECO on the top's final eco1 database
[files]
synth = "build/chert_rf/results/asap7/chert_rf/eco2/1_synth.v"
odb = "build/chert_rf/results/asap7/chert_rf/eco2/6_final.odb"
gds = "build/chert_rf/results/asap7/chert_rf/eco2/6_final.gds"

[frozen]
start = "build/chert_rf/results/asap7/chert_rf/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_intake/status[5]*"]
reason = "u_intake/status[5] is the out-of-range flag, the one new flop, and a new sink on the ungated leaf that clocks the other STATUS flops. Each of the top's gated leaves opens only for some transfers, and none for both every operation and every STATUS read, so the flag on a gated leaf would miss its set or its clear"

# at most 2% of the base's 24,129 placed cells move, which eco1 only adds to
[[goal]]
figure = "cells_moved"
max = 482

[[mode]]
name = "func"
sdc = ["constraints/chert_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chert_rf_shift.sdc"]

# the lane of revision eco1, which serves eco2 unchanged
[[macro]]
name = "chert_lane"
lef = "build/chert_lane_views_eco1/chert_lane.lef"
gds = "build/chert_lane/results/asap7/chert_lane/eco1/6_final.gds"
lib = { slow = "build/chert_lane_views_eco1/chert_lane_slow.lib", typical = "build/chert_lane_views_eco1/chert_lane_typical.lib", fast = "build/chert_lane_views_eco1/chert_lane_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/src/tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous at the block's pin and enters a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "no configuration register is wider than 16 bits, so the upper half of every read response is zero"


# The design's bench holds twelve runs at most, so return_order, which reads no STATUS and whose lane is the eco1
# lane that passes it in chert_rf-eco1, runs as an extra bench here.
[[extra_bench]]
top = "chert_rf_tb"
files = ["build/eco2/src/tb/chert_rf_tb.sv"]
defines = { CASE_FOLDER = '"build/eco2/src/tests/cases"' }
plusargs = ["+test=return_order"]

# hand-off views of revision eco2, against the ones that make handoff-views-eco2 builds
[[rebuilt]]
committed = "handoff/eco2/chert_rf.lef"
built = "build/handoff/eco2/chert_rf.lef"

[[rebuilt]]
committed = "handoff/eco2/chert_rf_*.lib"
built = "build/handoff/eco2/chert_rf_*.lib"

[[rebuilt]]
committed = "handoff/eco2/chert_rf_*.sdc"
built = "build/handoff/eco2/chert_rf_*.sdc"

[[rebuilt]]
committed = "handoff/chert_rf_pins.rst"
built = "build/handoff/eco2/chert_rf_pins.rst"

# the eco1 lane's views as revision eco2 hands them off
[[rebuilt]]
committed = "handoff/eco2/chert_lane.lef"
built = "build/handoff/eco2/chert_lane.lef"

[[rebuilt]]
committed = "handoff/eco2/chert_lane_*.lib"
built = "build/handoff/eco2/chert_lane_*.lib"

[[rebuilt]]
committed = "handoff/eco2/chert_lane_*.sdc"
built = "build/handoff/eco2/chert_lane_*.sdc"

[[rebuilt]]
committed = "handoff/chert_lane_pins.rst"
built = "build/handoff/eco2/chert_lane_pins.rst"

# the result burst run of the base bench, beyond the bench's twelve runs of this revision
[[extra_bench]]
top = "chert_rf_tb"
files = ["build/eco2/src/tb/chert_rf_tb.sv"]
defines = { CASE_FOLDER = "\"build/eco2/src/tests/cases\"" }
plusargs = ["+test=result_burst"]
