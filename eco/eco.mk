# Sources of revisions eco1 and eco2. The frozen sources stay as they are, so each revision is a
# copy under build/REVISION/src with the patches of its folder applied in name order. Revision eco2
# is built on eco1 and takes eco1's patches first.
REVISION_SOURCES = rtl tb model tests

# root of the revisions' copies, which a trial run can move out of the way of the real ones
REVISION_SOURCE_ROOT ?= build
REVISION_PATCHES_eco1 = $(sort $(wildcard eco/eco1/*.patch))
REVISION_PATCHES_eco2 = $(REVISION_PATCHES_eco1) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco-sources eco1-sources eco2-sources

eco-sources: eco1-sources eco2-sources

# A patch must apply exactly, without fuzz, or the copy is removed and the target fails.
eco1-sources eco2-sources: %-sources:
	rm -rf $(REVISION_SOURCE_ROOT)/$*/src
	mkdir -p $(REVISION_SOURCE_ROOT)/$*/src
	cp -r $(REVISION_SOURCES) $(REVISION_SOURCE_ROOT)/$*/src/
	find $(REVISION_SOURCE_ROOT)/$*/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REVISION_PATCHES_$*); do \
	  echo "$*: $$patch"; \
	  patch -d $(REVISION_SOURCE_ROOT)/$*/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$*: $$patch does not apply"; rm -rf $(REVISION_SOURCE_ROOT)/$*/src; exit 1; }; \
	done

# Revision eco1 of the lane: the lane's own synthesis on the revision's sources, then the ECO stage
# on the lane's final base database, with the merge select edit, to variant eco1. Synthesis runs in
# the copy's folder, so that the source attributes read as in the frozen netlist.
ECO1_LANE_VARIANT = eco1
ECO1_LANE_RESULTS = build/chert_lane/results/asap7/chert_lane/$(ECO1_LANE_VARIANT)
ECO1_LANE_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	WORK_HOME=$(abspath $(LANE_ECO_WORK)) FLOW_VARIANT=$(ECO1_LANE_VARIANT) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
revision_lane_files = rtl/common/chert_pkg.sv rtl/common/chert_sram_256x32.sv rtl/common/chert_clock_gate.sv \
	$$(LC_ALL=C ls rtl/lane/*.sv | xargs)

.PHONY: lane-eco1 lane-eco1-synth

lane-eco1-synth: eco1-sources
	rm -f $(ECO1_LANE_RESULTS)/1_*
	cd $(REVISION_SOURCE_ROOT)/eco1/src && $(ECO1_LANE_FLOW) synth "VERILOG_FILES=$(revision_lane_files)"
	test -s $(ECO1_LANE_RESULTS)/1_2_yosys.v

# The stage starts from the lane's final base database, checked against sign-off's own timing of it.
ECO1_LANE_INPUT_VARIANT ?= eco
ECO1_LANE_INPUT ?= build/chert_lane/results/asap7/chert_lane/$(ECO1_LANE_INPUT_VARIANT)/6_final.odb
ECO1_LANE_SIGNOFF ?= $(LANE_ECO_WORK)/eco1_signoff
ECO1_SIGNOFF_JOBS ?= $(ECO_THREADS)
ECO1_LANE_PATCH = $(ECO1_LANE_RESULTS)/eco1_patch.tcl
ECO1_LANE_VIEWS ?= build/chert_lane_views_eco1
ECO1_LANE_EDIT = ECO_EDIT_TCL=$(CURDIR)/flow/chert_lane/eco1_edit.tcl ECO_EDIT_PATCH=$(abspath $(ECO1_LANE_PATCH))
ECO1_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: lane-eco1-stage lane-eco1-views

lane-eco1: lane-eco1-synth
	$(MAKE) --no-print-directory lane-eco1-stage
	$(MAKE) --no-print-directory lane-eco1-views

$(ECO1_LANE_SIGNOFF)/report.json: $(ECO1_LANE_INPUT)
	$(SIGNOFF) run signoff/chert_lane.toml -j $(ECO1_SIGNOFF_JOBS) -D variant=$(ECO1_LANE_INPUT_VARIANT) \
	  --only parasitics,slack --out $(ECO1_LANE_SIGNOFF) || test -s $@

# The patch puts the eco1 merge select's cells in place of the base's in every write queue. Each
# route stops at its seventh iteration, since the stubborn-tiles iterations after it double the
# router's memory, and the next round takes over. From round 2 on the held nets stay regular, as in
# the lane's and the top's timing ECO, so that the router sees every rule against them: with special
# nets it does not see corner spacing or end-of-line keep-out against held wires, and its markers
# grow from round to round. That route needs about 21 GB and runs at 14 threads.
lane-eco1 lane-eco1-synth lane-eco1-stage: ECO_THREADS = 8
lane-eco1-stage: ECO_VARIANT = $(ECO1_LANE_VARIANT)
lane-eco1-stage: ECO_SETUP_REPAIR = 1
lane-eco1-stage: ECO_AGREEMENT = $(LANE_ECO_AGREEMENT)
lane-eco1-stage: ECO_SETUP_MARGIN = $(LANE_ECO_SETUP_MARGIN)
lane-eco1-stage: ECO_CHECK_TILE = 30
lane-eco1-stage: ECO_ROUTE_ITERATIONS = 7
lane-eco1-stage: ECO_RELEASE_NEIGHBOURS = 1
lane-eco1-stage: ECO_SLEW_ESTIMATE = 1
lane-eco1-stage: ECO_HOLD_REGULAR_ROUND = 2
lane-eco1-stage: ECO_REGULAR_THREADS = 14
# two rounds beyond the usual for new cells at a repeated short, which move to the least crowded spot nearby
lane-eco1-stage: ECO_MAX_ROUNDS = 10
lane-eco1-stage: $(ECO1_LANE_SIGNOFF)/report.json
	python3 scripts/eco_patch.py --base build/chert_lane/results/asap7/chert_lane/base/1_2_yosys.v \
	  --revision $(ECO1_LANE_RESULTS)/1_2_yosys.v --top chert_lane --module chert_lane_merge_select \
	  $(addprefix --lef ,$(ECO1_CELL_LEFS)) --out $(ECO1_LANE_PATCH)
	$(call eco_stage,$(LANE_ECO_FLOW),$(LANE_ECO_WORK),chert_lane,$(ECO1_LANE_INPUT),$(LANE_ECO_SDC),$(ECO1_LANE_SIGNOFF)/parasitics,$<,$(LANE_ECO_LIBS) $(ECO1_LANE_EDIT))

# the eco1 lane's abstract and timing views, which the tops of revisions eco1 and eco2 read
$(eval $(call lane_view_rules,$(ECO1_LANE_VIEWS),$(ECO1_LANE_RESULTS)/6_final.odb,$(ECO1_LANE_RESULTS)/6_final.spef))

lane-eco1-views: $(addprefix $(ECO1_LANE_VIEWS)/,$(LANE_VIEW_FILES))

# The patch writer must refuse a revision that changes a module other than the named one and its
# parents' wiring: here the base's register module differs.
ECO_PATCH_BAD = tests/cases/eco_patch_bad

.PHONY: eco-patch-bad

eco-patch-bad:
	python3 scripts/eco_patch.py --base $(ECO_PATCH_BAD)/base.v --revision $(ECO_PATCH_BAD)/revision.v \
	  --top top --module pick $(addprefix --lef ,$(ECO1_CELL_LEFS)) --out /dev/null > build/eco_patch_bad.log; \
	  test $$? -eq 1 && grep -q 'hold$$top.u_hold differs' build/eco_patch_bad.log || \
	  { echo "eco-patch-bad: the patch writer did not refuse its bad input"; exit 1; }
	@echo "eco-patch-bad: refused its bad input, as it must"

# Top of revisions eco1 and eco2, each in a flow variant of its own name. Both revisions take the
# eco1 lane, whose abstract must keep the pins and size of the one that the top was laid out against.
REVISION_TOP_WORK ?= build/chert_rf
REVISION_TOP_RESULTS = $(REVISION_TOP_WORK)/results/asap7/chert_rf
REVISION_TOP_THREADS ?= 4
REVISION_LANE_VARIANT ?= eco1
REVISION_LANE_VIEWS ?= build/chert_lane_views_eco1

revision_top_flow = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_rf/config.mk WORK_HOME=$(abspath $(REVISION_TOP_WORK)) \
	FLOW_VARIANT=$(1) NUM_CORES=$(REVISION_TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	LANE_VIEWS_DIR=$(abspath $(REVISION_LANE_VIEWS)) LANE_VARIANT=$(REVISION_LANE_VARIANT)

# The revision's copy of the top's sources, in the order of the frozen configuration. The patches
# add no file to rtl/top, so the frozen folder names them. Synthesis runs in the copy's folder, so
# that the source attributes read as in the frozen netlist: with other names ABC maps untouched
# modules to other cells.
revision_top_files = rtl/common/chert_pkg.sv rtl/common/chert_sram_256x128.sv rtl/common/chert_sram_64x256.sv \
	rtl/common/chert_clock_gate.sv rtl/common/chert_reset_sync.sv $(sort $(wildcard rtl/top/*.sv))

.PHONY: top-eco1-synth top-eco2-synth

top-eco1-synth top-eco2-synth: top-%-synth: %-sources
	rm -f $(REVISION_TOP_RESULTS)/$*/1_*
	cd $(REVISION_SOURCE_ROOT)/$*/src && $(call revision_top_flow,$*) synth 'VERILOG_FILES=$(revision_top_files)'
	cp $(REVISION_TOP_RESULTS)/$*/1_2_yosys.v $(REVISION_TOP_RESULTS)/$*/1_synth.v

# The top's final database, which the top's timing ECO leaves in its own variant
REVISION_TOP_START ?= $(REVISION_TOP_RESULTS)/eco/6_final.odb

.PHONY: top-eco1

top-eco1: top-eco1-synth
	test -s $(REVISION_TOP_START)
	rm -f $(REVISION_TOP_RESULTS)/eco1/6_*
	$(call revision_top_flow,eco1) run RUN_SCRIPT=$(CURDIR)/eco/top_eco1.tcl RUN_LOG_NAME_STEM=6_0_lanes \
	  ECO_ROUND=1 REVISION_START_ODB=$(abspath $(REVISION_TOP_START))
	cp $(basename $(REVISION_TOP_START)).sdc $(REVISION_TOP_RESULTS)/eco1/6_1_fill.sdc
	cp $(basename $(REVISION_TOP_START)).sdc $(REVISION_TOP_RESULTS)/eco1/6_final.sdc
	$(call revision_top_flow,eco1) do-6_report do-gds
	test -s $(REVISION_TOP_RESULTS)/eco1/6_final.gds

# Sign-off's parasitics and timing of the eco1 database, which the ECO stage of eco2 must reproduce
REVISION_ECO1_CONFIG ?= signoff/chert_rf-eco1.toml
REVISION_ECO1_SIGNOFF ?= $(REVISION_TOP_WORK)/reports/asap7/chert_rf/eco1/signoff
REVISION_SIGNOFF_JOBS ?= 3

$(REVISION_TOP_RESULTS)/eco1/6_final.odb:
	$(MAKE) top-eco1

$(REVISION_ECO1_SIGNOFF)/report.json: $(REVISION_TOP_RESULTS)/eco1/6_final.odb
	$(SIGNOFF) run $(REVISION_ECO1_CONFIG) -j $(REVISION_SIGNOFF_JOBS) --only parasitics,slack \
	  --out $(REVISION_ECO1_SIGNOFF) || test -s $@

# Revision eco2: the range check as a netlist edit in the ECO stage's first round, on the eco1
# database. The lanes are on the eco1 abstract already. The clock tree is frozen, so the stage's
# leaf swaps for port skew and its clock-pin buffers are left out.
REVISION_SCAN_CHAINS ?= $(REVISION_TOP_RESULTS)/base/3_3_place_gp_chains.tsv
TOP_ECO2_FLOW = $(call revision_top_flow,eco2) ECO_EDIT_TCL=$(CURDIR)/flow/chert_rf/eco2_edit.tcl \
	ECO2_SCAN_CHAINS=$(abspath $(REVISION_SCAN_CHAINS))

.PHONY: top-eco2 top-eco2-scan-shift

top-eco2: ECO_VARIANT = eco2
top-eco2: ECO_SETUP_REPAIR = 1
top-eco2: ECO_PORT_SKEW =
top-eco2: ECO_CLOCK_SLEW =
top-eco2: ECO_RELEASE_NEIGHBOURS = 1
top-eco2: ECO_SLEW_ESTIMATE = 1
# held nets regular from the first round, since the edit is small
top-eco2: ECO_HOLD_REGULAR_ROUND = 1
top-eco2: ECO_REGULAR_THREADS = 8
# with held nets regular the markers settle by the fifth iteration
top-eco2: ECO_ROUTE_ITERATIONS = 7
# The SE pin of the flop u_return_buffer/u_headers/gen_entry[4].entry[15] can lose its access point
# among the base's held wires and stop the router, so its net is routed again up front.
top-eco2: ECO_STUCK_NETS = scan_enable_region_173_net
top-eco2: $(REVISION_ECO1_SIGNOFF)/report.json top-eco2-synth
	$(call eco_stage,$(TOP_ECO2_FLOW),$(REVISION_TOP_WORK),chert_rf,$(REVISION_TOP_RESULTS)/eco1/6_final.odb,$(TOP_ECO_SDC),$(REVISION_ECO1_SIGNOFF)/parasitics,$<,$(TOP_ECO_LIBS))
	test -s $(REVISION_TOP_RESULTS)/eco2/scan_chains.tsv

# scan shift through the eco2 netlist, one top chain a flop longer
top-eco2-scan-shift:
	$(MAKE) scan-shift LEVEL=chert_rf CHECKS_OUT=$(REVISION_TOP_WORK)/reports/asap7/chert_rf/eco2/checks \
	  SCAN_SOURCE=$(REVISION_TOP_RESULTS)/eco2/6_final.odb SCAN_CHAINS=$(REVISION_TOP_RESULTS)/eco2/scan_chains.tsv \
	  SCAN_LANE_SOURCE=build/chert_lane/results/asap7/chert_lane/$(REVISION_LANE_VARIANT)/6_final.odb
