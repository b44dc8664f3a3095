FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# the platform assigns DONT_USE_CELLS, so only the command line can extend it
# The lane's write queues hold the complement of their data, and synthesis then maps their
# multiplexers to AO221, AO222 and OR3 cells, all SLVT, which took the synthesized lane to 40.9% SLVT
# against the 35% bound; these three cells are kept to their LVT and RVT forms.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
	AO221x1_ASAP7_75t_SL AO222x2_ASAP7_75t_SL OR3x1_ASAP7_75t_SL

LANE_WORK_HOME ?= $(CURDIR)/build/chert_lane
LANE_RESULTS = $(LANE_WORK_HOME)/results/asap7/chert_lane/base
# ORFS runs serially: under a parallel make its floorplan rules race, since 2_1_floorplan.sdc has no rule of
# its own and appears only as a side product of 2_1_floorplan.odb
LANE_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	WORK_HOME=$(LANE_WORK_HOME) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

LANE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
LANE_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(LANE_RESULTS)/3_3_place_gp.def \
	$(addprefix --lef ,$(LANE_LEFS)) \
	--settings flow/common/settings.mk --settings flow/chert_lane/config.mk \
	--chains $(LANE_RESULTS)/3_3_place_gp_chains.tsv

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-finish lane-ci-place lane-check-floorplan

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan:
	$(LANE_FLOW) floorplan

lane-place:
	$(LANE_FLOW) place

lane-cts:
	$(LANE_FLOW) cts

# global route with timing and antenna repair, 5_1_grt.odb
lane-grt:
	$(LANE_FLOW) grt

# detailed route with antenna repair, then fill, 5_2_route.odb and 5_3_fillcell.odb
lane-route:
	$(LANE_FLOW) route

# final database, parasitics and GDS, 6_final.odb and 6_final.gds
lane-finish:
	$(LANE_FLOW) finish

# synthesis through global placement, then the constraint, macro and supply checks
lane-ci-place:
	$(LANE_FLOW) floorplan
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_DEF=$(LANE_RESULTS)/3_3_place_gp.def \
	CHECK_SDC_FILES='$(CURDIR)/constraints/chert_lane.sdc' \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_3_check_place
	$(LANE_CHECK_FLOORPLAN)

lane-check-floorplan:
	$(LANE_CHECK_FLOORPLAN)
