POST_LAYOUT_OUT = build/post_layout

.PHONY: flat-timing check-layout post-layout-bad

# flat timing of both levels from their sign-off runs' final netlists and parasitics
LANE_SIGNOFF_OUT ?= build/signoff/chert_lane
TOP_SIGNOFF_OUT ?= build/signoff/chert_rf
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_PARASITICS ?= $(TOP_SIGNOFF_OUT)/parasitics
FLAT_LANE_PARASITICS ?= $(LANE_SIGNOFF_OUT)/parasitics
FLAT_FUNC_SDC ?= constraints/chert_rf_func.sdc
FLAT_SHIFT_SDC ?= constraints/chert_rf_shift.sdc
FLAT_JOBS ?= 4
FLAT_TIMEOUT ?= 1800

flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
	  --top-parasitics $(FLAT_TOP_PARASITICS) --lane-parasitics $(FLAT_LANE_PARASITICS) \
	  --sdc func=$(FLAT_FUNC_SDC) --sdc shift=$(FLAT_SHIFT_SDC) \
	  --jobs $(FLAT_JOBS) --timeout $(FLAT_TIMEOUT) --out $(POST_LAYOUT_OUT)/flat_timing

# partition utilization on the lane's final layout, channels and lane positions on the top's
LAYOUT_LANE_DEF ?= build/chert_lane/results/asap7/chert_lane/$(LANE_VARIANT)/6_final.def
LAYOUT_TOP_DEF ?= build/chert_rf/results/asap7/chert_rf/base/6_final.def

check-layout:
	python3 scripts/check_layout.py --lane-def $(LAYOUT_LANE_DEF) $(addprefix --lane-lef ,$(LANE_LEFS)) \
	  --top-def $(LAYOUT_TOP_DEF)

# a lane clocked late behind four buffers must fail flat timing on its arrival, and a shrunk
# lane core with a wide channel must fail the layout check
FLAT_TIMING_BAD = tests/cases/flat_timing_bad
CHECK_LAYOUT_BAD = tests/cases/check_layout_bad

post-layout-bad:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TIMING_BAD)/chert_rf.v --lane-netlist $(FLAT_TIMING_BAD)/chert_lane.v \
	  --top-parasitics $(FLAT_TIMING_BAD)/chert_rf --lane-parasitics $(FLAT_TIMING_BAD)/chert_lane \
	  --sdc func=$(FLAT_TIMING_BAD)/chert_rf_func.sdc --corners slow --out $(POST_LAYOUT_OUT)/flat_timing_bad; \
	  test $$? -eq 1 || { echo "post-layout-bad: flat timing did not fail on its bad input"; exit 1; }
	grep -q "mean arrival" $(POST_LAYOUT_OUT)/flat_timing_bad/flat_timing.txt || \
	  { echo "post-layout-bad: flat timing did not fail on the lanes' clock arrival"; exit 1; }
	mkdir -p $(POST_LAYOUT_OUT)/check_layout_bad
	python3 scripts/check_layout.py --lane-def $(CHECK_LAYOUT_BAD)/lane.def --lane-lef $(CHECK_LAYOUT_BAD)/cells.lef \
	  --top-def $(CHECK_LAYOUT_BAD)/top.def | tee $(POST_LAYOUT_OUT)/check_layout_bad/check_layout.txt; \
	  test $${PIPESTATUS[0]} -eq 1 || { echo "post-layout-bad: the layout check did not fail on its bad input"; exit 1; }
	for miss in "FAIL lane utilization" "FAIL channels" "FAIL lanes"; do \
	  grep -q "$$miss" $(POST_LAYOUT_OUT)/check_layout_bad/check_layout.txt || \
	    { echo "post-layout-bad: the layout check missed '$$miss'"; exit 1; }; \
	done
	@echo "post-layout-bad: flat timing and the layout check failed on their bad inputs, as they must"
