POST_LAYOUT_OUT = build/post_layout

.PHONY: flat-timing check-layout post-layout-bad pictures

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
LAYOUT_TOP_DEF ?= build/chert_rf/results/asap7/chert_rf/$(TOP_VARIANT)/6_final.def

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

# Layout pictures of both levels' final databases, written under runs/. A database is written as
# DEF under the post-layout folder first, a DEF is read as it stands.
PICTURES_OUT = $(POST_LAYOUT_OUT)/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LANE_DB ?= build/chert_lane/results/asap7/chert_lane/$(LANE_VARIANT)/6_final.odb
PICTURE_TOP_DB ?= build/chert_rf/results/asap7/chert_rf/$(TOP_VARIANT)/6_final.odb
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_TECH_LEF = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef
PICTURE_LANE_ABSTRACT ?= build/chert_lane_views/chert_lane.lef
PICTURE_LANE_LEFS = $(PICTURE_TECH_LEF) $(LANE_LEFS)
PICTURE_TOP_LEFS = $(PICTURE_TECH_LEF) $(filter-out %/fakeram7_256x32.lef,$(LANE_LEFS)) \
	$(PICTURE_LEF_DIR)/fakeram_256x128.lef $(PICTURE_LEF_DIR)/fakeram7_64x256.lef $(PICTURE_LANE_ABSTRACT)

picture_def = $(if $(filter %.odb,$(1)),$(PICTURES_OUT)/$(2).def,$(1))
PICTURE_LANE_DEF = $(call picture_def,$(PICTURE_LANE_DB),chert_lane)
PICTURE_TOP_DEF = $(call picture_def,$(PICTURE_TOP_DB),chert_rf)

define picture_def_rule
$(1): $(2)
	mkdir -p $$(@D)
	echo 'read_db $$<; write_def $$@.partial' > $$@.tcl
	timeout 600 openroad -no_init -no_splash -exit -threads 1 $$@.tcl
	mv $$@.partial $$@
endef

ifneq ($(filter %.odb,$(PICTURE_LANE_DB)),)
$(eval $(call picture_def_rule,$(PICTURE_LANE_DEF),$(PICTURE_LANE_DB)))
endif
ifneq ($(filter %.odb,$(PICTURE_TOP_DB)),)
$(eval $(call picture_def_rule,$(PICTURE_TOP_DEF),$(PICTURE_TOP_DB)))
endif

pictures: $(PICTURE_LANE_DEF) $(PICTURE_TOP_DEF)
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(PICTURE_LANE_DEF) $(addprefix --lef ,$(PICTURE_LANE_LEFS)) \
	  --units runs/chert_lane_units.png --clock runs/chert_lane_clock.png --power runs/chert_lane_power.png
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(PICTURE_TOP_DEF) $(addprefix --lef ,$(PICTURE_TOP_LEFS)) \
	  --units runs/chert_rf_units.png --clock runs/chert_rf_clock.png --power runs/chert_rf_power.png
