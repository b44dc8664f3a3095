FLOW_HOME ?= /opt/orfs/flow
ECO_VARIANT ?= eco
ECO_THREADS ?= 4

# Margins in ps on the extracted parasitics. Flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone, so the hold margin covers that.
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN ?= 6

# A hold endpoint takes a delay buffer only where its setup slack exceeds the margin by this much,
# about the buffer's delay at the slow corner.
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_HOLD_SETUP_ROOM ?= 40

# 0: changes of flavour alone, which keep every wire and need no router
# 1: delay buffers and input buffers moved towards their ports as well, which need new placement
# and a detailed route whose first pass covers the whole block (over an hour at four threads)
ECO_PLACEMENT ?= 0

# Both repairs read the sign-off SDC of mode func. Its case analysis on scan_en leaves the hold
# checks of the scan inputs in place, so it also covers the hold paths of mode shift, whose own SDC
# would hide every flop behind a clock gate. The flow's SDC would add only hold repair on scan_en,
# which is constant in both modes.
LANE_ECO_WORK ?= build/chert_lane
LANE_ECO_INPUT ?= build/chert_lane/results/asap7/chert_lane/base/6_final.odb
LANE_ECO_SDC ?= constraints/chert_lane_func.sdc
LANE_ECO_SPEF ?= $(wildcard $(basename $(LANE_ECO_INPUT)).spef)

TOP_ECO_WORK ?= build/chert_rf
TOP_ECO_INPUT ?= build/chert_rf/results/asap7/chert_rf/base/6_final.odb
TOP_ECO_SDC ?= constraints/chert_rf_func.sdc
TOP_ECO_SPEF ?= $(wildcard $(basename $(TOP_ECO_INPUT)).spef)
TOP_ECO_LANE_VIEWS ?= $(LANE_VIEWS_DIR)

LANE_ECO_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	WORK_HOME=$(abspath $(LANE_ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_ECO_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_rf/config.mk \
	WORK_HOME=$(abspath $(TOP_ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEWS_DIR=$(abspath $(TOP_ECO_LANE_VIEWS)) LANE_VARIANT=$(LANE_VARIANT)

.PHONY: lane-eco top-eco

# The ECO leaves its database as the fill stage of its own variant, and the flow's final report and
# GDS follow.
# Arguments: flow, work folder, design, input database, SDC, and SPEF (a file, or a folder of
# CORNER.spef such as sign-off writes; empty to extract the input database)
define eco_stage
	test -s $(4)
	rm -f $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_1_fill.odb
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT_ODB=$(abspath $(4)) ECO_SDC=$(abspath $(5)) ECO_SPEF=$(if $(6),$(abspath $(6))) \
	  ECO_OUTPUT_ODB=$(abspath $(2))/results/asap7/$(3)/$(ECO_VARIANT)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) \
	  ECO_PLACEMENT=$(ECO_PLACEMENT)
	grep -e '^eco ' -e 'FLW-09[67]' $(2)/logs/asap7/$(3)/$(ECO_VARIANT)/5_4_eco.log \
	  > $(2)/reports/asap7/$(3)/$(ECO_VARIANT)/eco_summary.txt
	cp $(basename $(4)).sdc $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_1_fill.sdc
	cp $(basename $(4)).sdc $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.sdc
	$(1) do-6_report do-gds
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.gds
endef

lane-eco:
	$(call eco_stage,$(LANE_ECO_FLOW),$(LANE_ECO_WORK),chert_lane,$(LANE_ECO_INPUT),$(LANE_ECO_SDC),$(LANE_ECO_SPEF))

top-eco:
	$(call eco_stage,$(TOP_ECO_FLOW),$(TOP_ECO_WORK),chert_rf,$(TOP_ECO_INPUT),$(TOP_ECO_SDC),$(TOP_ECO_SPEF))
