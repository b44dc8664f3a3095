FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

TOP_WORK = build/chert_rf
TOP_RESULTS = $(TOP_WORK)/results/asap7/chert_rf/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/chert_rf/base
TOP_NUM_CORES ?= 4

# DFFHQx4 has no scan twin, so synthesis may not use it; the platform overwrites a list set elsewhere
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chert_rf/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: lane-views top-synth top-floorplan top-place top-timing top-grt top-congestion top-early

# lane abstract: LEF and one Liberty a corner, each written in an openroad session of its own
LANE_VIEWS_DIR = build/chert_lane_views
LANE_VIEW_SOURCE ?= build/chert_lane/results/asap7/chert_lane/base/3_place.odb
LANE_VIEW_SPEF ?=
LANE_VIEW_CLOCK_BUILT = $(if $(filter 4_% 5_% 6_%,$(notdir $(LANE_VIEW_SOURCE))),1,0)
LANE_VIEW_INPUTS = $(LANE_VIEW_SOURCE) flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc

define lane_view
	rm -f $@
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	  WORK_HOME=$(CURDIR)/$(LANE_VIEWS_DIR)/work CORNER=$(2) run \
	  RUN_SCRIPT=$(CURDIR)/flow/chert_rf/lane_views.tcl RUN_LOG_NAME_STEM=lane_view_$(1) \
	  LANE_VIEW=$(1) LANE_VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS_DIR) LANE_ODB=$(CURDIR)/$(LANE_VIEW_SOURCE) \
	  LANE_VIEWS_SDC=$(CURDIR)/flow/chert_rf/lane_views.sdc LANE_SPEF=$(LANE_VIEW_SPEF) \
	  LANE_CLOCK_BUILT=$(LANE_VIEW_CLOCK_BUILT)
	test -s $@
endef

$(LANE_VIEWS_DIR)/chert_lane.lef: $(LANE_VIEW_INPUTS)
	$(call lane_view,lef,WC)

$(LANE_VIEWS_DIR)/chert_lane_slow.lib: $(LANE_VIEW_INPUTS)
	$(call lane_view,slow,WC)

$(LANE_VIEWS_DIR)/chert_lane_typical.lib: $(LANE_VIEW_INPUTS)
	$(call lane_view,typical,TC)

$(LANE_VIEWS_DIR)/chert_lane_fast.lib: $(LANE_VIEW_INPUTS)
	$(call lane_view,fast,BC)

lane-views: $(addprefix $(LANE_VIEWS_DIR)/,chert_lane.lef chert_lane_slow.lib chert_lane_typical.lib chert_lane_fast.lib)

# top stages, each leaving its database in the results folder
top-synth: lane-views
	$(TOP_FLOW) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	rm -f $(TOP_REPORTS)/synth_cells.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count \
	  CELL_COUNT_STAGE=1_synth CELL_COUNT_REPORT=$(CURDIR)/$(TOP_REPORTS)/synth_cells.txt
	test -s $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-synth
	$(TOP_FLOW) floorplan
	rm -f $(TOP_REPORTS)/feed_points.toml
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/feed_points.tcl RUN_LOG_NAME_STEM=2_feed_points \
	  FEED_POINTS=$(CURDIR)/$(TOP_REPORTS)/feed_points.toml
	test -s $(TOP_REPORTS)/feed_points.toml

top-place: top-floorplan
	$(TOP_FLOW) place
	rm -f $(TOP_REPORTS)/placed_cells.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/cell_count.tcl RUN_LOG_NAME_STEM=3_cell_count \
	  CELL_COUNT_STAGE=3_place CELL_COUNT_REPORT=$(CURDIR)/$(TOP_REPORTS)/placed_cells.txt
	test -s $(TOP_REPORTS)/placed_cells.txt
	$(MAKE) top-timing

# placed timing at the slow corner in mode func, scan_en held by the sign-off SDC
top-timing:
	rm -f $(TOP_REPORTS)/3_timing_func_slow.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_STAGE=3_place TIMING_SDC=$(CURDIR)/constraints/chert_rf_func.sdc \
	  TIMING_REPORT=$(CURDIR)/$(TOP_REPORTS)/3_timing_func_slow.txt
	test -s $(TOP_REPORTS)/3_timing_func_slow.txt

# global route of the band's bus corridor, with a congestion picture
PYTHON ?= $(or $(PYTHON_EXE),python3)

top-grt: top-place
	$(TOP_FLOW) grt
	$(MAKE) top-congestion

top-congestion:
	$(PYTHON) flow/chert_rf/congestion_image.py $(TOP_REPORTS)/5_1_congestion.csv \
	  $(TOP_REPORTS)/5_1_macros.csv $(TOP_REPORTS)/congestion.png

top-early:
	$(SIGNOFF) run signoff/chert_rf.toml --early $(TOP_RESULTS)/3_place.odb
