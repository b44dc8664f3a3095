FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

TOP_WORK ?= build/chert_rf
TOP_RESULTS = $(TOP_WORK)/results/asap7/chert_rf/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/chert_rf/base
TOP_NUM_CORES ?= 4

# The platform overwrites a list set elsewhere, so it is extended here. DFFHQx4 has no scan twin.
# The fractional-drive cells stay barred as the platform has them, except the HB delay cells,
# because the SRAM inputs each need about 50 ps of hold at every corner.
TOP_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7*

# The tree arrives early at each lane by the lane's own insertion delay, which grows by tens of
# picoseconds from the lane's tree to its routing, so the top's tree reads the routed lane's views.
TOP_FLOW_BASE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chert_rf/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VARIANT=$(LANE_VARIANT)
TOP_PLACE_FLOW = $(TOP_FLOW_BASE) LANE_VIEWS_DIR=$(CURDIR)/$(LANE_IMPL_VIEWS)
TOP_FLOW = $(TOP_FLOW_BASE) LANE_VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS_DIR)

.PHONY: power-sources power-sources-check lane-views lane-impl-views top-synth top-floorplan top-place top-timing top-grt top-congestion top-route top-finish top-early

# Lane abstracts: LEF and one Liberty a corner, each written in an openroad session of its own,
# from the routed lane with its extracted parasitics. The top reads one LEF from floorplan to
# sign-off, because a top routed against an abstract of the unrouted lane met metal in the lane's
# GDS that the abstract did not block. An early run of the top may take views of an unrouted lane
# (LANE_IMPL_SOURCE and LANE_IMPL_VIEWS).
LANE_RESULTS_FINAL ?= build/chert_lane/results/asap7/chert_lane/$(LANE_VARIANT)
LANE_VIEWS_DIR ?= build/chert_lane_views
LANE_VIEW_SOURCE ?= $(LANE_RESULTS_FINAL)/6_final.odb
LANE_VIEW_SPEF ?= $(LANE_RESULTS_FINAL)/6_final.spef
LANE_IMPL_VIEWS ?= $(LANE_VIEWS_DIR)
LANE_IMPL_SOURCE ?= $(LANE_VIEW_SOURCE)
LANE_IMPL_SPEF = $(if $(filter $(LANE_VIEW_SOURCE),$(LANE_IMPL_SOURCE)),$(LANE_VIEW_SPEF))
LANE_VIEW_FILES = chert_lane.lef chert_lane_slow.lib chert_lane_typical.lib chert_lane_fast.lib

# the slew limit of the kit's cells, which the lane's data inputs take in its timing views
LANE_PIN_MAX_TRANSITION ?= 320

# rules of one set of views: folder, database, parasitics (empty before routing)
define lane_view_rules
$(1)/chert_lane.lef: $(2) $(3) flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc
	$$(call lane_view,lef,WC,$(1),$(2),$(3))

$(1)/chert_lane_slow.lib: $(2) $(3) flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc
	$$(call lane_view,slow,WC,$(1),$(2),$(3))

$(1)/chert_lane_typical.lib: $(2) $(3) flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc
	$$(call lane_view,typical,TC,$(1),$(2),$(3))

$(1)/chert_lane_fast.lib: $(2) $(3) flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc
	$$(call lane_view,fast,BC,$(1),$(2),$(3))
endef

# A view is written to a folder of its own and takes the place of the old one only where its content
# differs, so that a lane stage run again to the same result keeps the views' dates, and the top's
# flow, whose steps go by the dates of the lane's views, does not start again from synthesis.
define lane_view
	rm -rf $(3)/written/$(notdir $@)
	mkdir -p $(3)/written
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	  WORK_HOME=$(CURDIR)/$(3)/work CORNER=$(2) NUM_CORES=1 run \
	  RUN_SCRIPT=$(CURDIR)/flow/chert_rf/lane_views.tcl RUN_LOG_NAME_STEM=lane_view_$(1) \
	  LANE_VIEW=$(1) LANE_VIEWS_DIR=$(CURDIR)/$(3)/written LANE_ODB=$(CURDIR)/$(4) \
	  LANE_VIEWS_SDC=$(CURDIR)/flow/chert_rf/lane_views.sdc LANE_SPEF=$(if $(5),$(CURDIR)/$(5)) \
	  LANE_PIN_MAX_TRANSITION=$(LANE_PIN_MAX_TRANSITION) \
	  LANE_CLOCK_BUILT=$(if $(filter 4_% 5_% 6_%,$(notdir $(4))),1,0)
	test -s $(3)/written/$(notdir $@)
	if cmp -s $(3)/written/$(notdir $@) $@; then \
	  rm $(3)/written/$(notdir $@); echo "$@: written again with the same content, its date kept"; \
	else mv $(3)/written/$(notdir $@) $@; fi
endef

$(eval $(call lane_view_rules,$(LANE_IMPL_VIEWS),$(LANE_IMPL_SOURCE),$(LANE_IMPL_SPEF)))
ifneq ($(LANE_VIEWS_DIR),$(LANE_IMPL_VIEWS))
$(eval $(call lane_view_rules,$(LANE_VIEWS_DIR),$(LANE_VIEW_SOURCE),$(LANE_VIEW_SPEF)))
endif

lane-impl-views: $(addprefix $(LANE_IMPL_VIEWS)/,$(LANE_VIEW_FILES))

lane-views: $(addprefix $(LANE_VIEWS_DIR)/,$(LANE_VIEW_FILES))

# top stages, each leaving its database in the results folder
top-synth: lane-impl-views
	$(TOP_PLACE_FLOW) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	rm -f $(TOP_REPORTS)/synth_cells.txt
	$(TOP_PLACE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count \
	  CELL_COUNT_STAGE=1_synth CELL_COUNT_REPORT=$(CURDIR)/$(TOP_REPORTS)/synth_cells.txt
	test -s $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-synth
	$(TOP_PLACE_FLOW) floorplan
	rm -f $(TOP_REPORTS)/feed_points.toml
	$(TOP_PLACE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/feed_points.tcl RUN_LOG_NAME_STEM=2_feed_points \
	  FEED_POINTS=$(CURDIR)/$(TOP_REPORTS)/feed_points.toml
	test -s $(TOP_REPORTS)/feed_points.toml
	$(MAKE) power-sources-check

# The feed points are sign-off inputs, so a copy is committed. It must match the floorplan's.
POWER_SOURCES = signoff/chert_rf.power.toml
define power_sources
	{ echo "# generated by flow/chert_rf/feed_points.tcl through make power-sources"; echo "[power]"; \
	  grep -v '^#' $(TOP_REPORTS)/feed_points.toml; }
endef

power-sources:
	$(power_sources) > $(POWER_SOURCES)

power-sources-check:
	$(power_sources) | diff -q - $(POWER_SOURCES) || \
	  { echo "$(POWER_SOURCES) differs from the floorplan's feed points: run make power-sources"; exit 1; }

top-place: top-floorplan
	$(TOP_PLACE_FLOW) place
	rm -f $(TOP_REPORTS)/placed_cells.txt
	$(TOP_PLACE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/cell_count.tcl RUN_LOG_NAME_STEM=3_cell_count \
	  CELL_COUNT_STAGE=3_place CELL_COUNT_REPORT=$(CURDIR)/$(TOP_REPORTS)/placed_cells.txt
	test -s $(TOP_REPORTS)/placed_cells.txt
	$(MAKE) top-timing

# placed timing at the slow corner in mode func, scan_en held by the sign-off SDC
top-timing:
	rm -f $(TOP_REPORTS)/3_timing_func_slow.txt
	$(TOP_PLACE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chert_rf/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_STAGE=3_place TIMING_SDC=$(CURDIR)/constraints/chert_rf_func.sdc \
	  TIMING_REPORT=$(CURDIR)/$(TOP_REPORTS)/3_timing_func_slow.txt
	test -s $(TOP_REPORTS)/3_timing_func_slow.txt

# global route of the band's bus corridor, with a congestion picture
PYTHON ?= $(or $(PYTHON_EXE),python3)

top-grt: top-place lane-views
	$(TOP_FLOW) grt
	$(MAKE) top-congestion

# the congestion map exists only in a session with the GUI that ran the global route itself
top-congestion:
	rm -f $(TOP_REPORTS)/5_1_congestion.csv
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OPENROAD_ARGS=-gui \
	  RUN_SCRIPT=$(CURDIR)/flow/chert_rf/congestion.tcl RUN_LOG_NAME_STEM=5_1_congestion
	test -s $(TOP_REPORTS)/5_1_congestion.csv
	$(PYTHON) flow/chert_rf/congestion_image.py $(TOP_REPORTS)/5_1_congestion.csv \
	  $(TOP_REPORTS)/5_1_macros.csv $(TOP_REPORTS)/congestion.png

# detailed route with antenna repair and fill, then the final database, parasitics and GDS
top-route: top-grt
	$(TOP_FLOW) route

top-finish: top-route
	$(TOP_FLOW) finish

top-early:
	$(SIGNOFF) run signoff/chert_rf.toml --early $(TOP_RESULTS)/3_place.odb
