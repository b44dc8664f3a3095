LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)
include $(PROJECT_DIR)/flow/common/settings.mk

export DESIGN_NAME = chert_lane
export DESIGN_NICKNAME = chert_lane
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/chert_pkg.sv \
                        $(PROJECT_DIR)/rtl/common/chert_sram_256x32.sv \
                        $(PROJECT_DIR)/rtl/common/chert_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/chert_lane.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# outline in um: the core on the site and row grid, and a margin to the die for the pins
export LANE_CORE_WIDTH = 110.16
export LANE_CORE_HEIGHT = 160.92
export LANE_CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(LANE_CORE_WIDTH) + 2 * $(LANE_CORE_MARGIN), $(LANE_CORE_HEIGHT) + 2 * $(LANE_CORE_MARGIN) }')
export CORE_AREA = $(LANE_CORE_MARGIN) $(LANE_CORE_MARGIN) \
                   $(shell awk 'BEGIN { print $(LANE_CORE_WIDTH) + $(LANE_CORE_MARGIN), $(LANE_CORE_HEIGHT) + $(LANE_CORE_MARGIN) }')

# floorplan: pins, then the bank array over the logic strip, then the scan swap
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export LANE_STRIP_HEIGHT = 68.2
export LANE_ROW_GAP = 1.2
export LANE_CHANNEL_DENSITY = 0.5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# placement: the strip takes about two thirds of the cells in 56% of the free area, which at the
# 46% target puts it near 55%, and the target density leaves it a few points more
export PLACE_DENSITY = 0.58

# The outline is sized for the final area at 46%. The clock tree, hold and timing repair added 5.1
# points from global placement to global route in the run lane_final, so the placed floorplan check
# aims 5.1 points lower.
export LANE_PLACED_GROWTH = 5.1
export LANE_CHAINS = 4
export SCAN_CHAINS = $(LANE_CHAINS)
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/3_3_place_gp_chains.tsv
# Global placement pulls the port buffers towards their loads, and the wire from the port then breaks
# the input slew limit. Each goes back next to its port before the chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/release_blockages.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/hold_cells.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of up to 30 sinks within 80 um, where the builder's own choice was 10 within 50 um,
# and no dummy loads: about 110 fewer tree buffers and no dummy-load inverters, with the clock 7 to
# 25 ps earlier on average and the same spread (run lane_clock_area).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 80
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# Hold repair aims past the few picoseconds that flat timing of the block in the top loses. At a
# margin of 6 ps the run lane_final still missed hold at FF by 6.9 ps once routed and extracted,
# and its setup at SS by 17 ps.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 10

# routing
export MAX_ROUTING_LAYER = M6

# each stage is rebuilt when one of its own scripts changes
LANE_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(LANE_RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_COMMON)/floorplan.tcl $(FLOW_COMMON)/scan_swap.tcl
$(LANE_RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_COMMON)/floorplan.tcl
$(LANE_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_COMMON)/pdn.tcl
$(LANE_RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_COMMON)/global_place.tcl $(FLOW_COMMON)/port_buffers.tcl \
	$(FLOW_COMMON)/ports.tcl $(FLOW_COMMON)/scan_stitch.tcl
$(LANE_RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_COMMON)/release_blockages.tcl
$(LANE_RESULTS_DIR)/4_1_cts.odb: $(FLOW_COMMON)/pre_cts.tcl $(FLOW_COMMON)/post_cts.tcl $(FLOW_COMMON)/hold_cells.tcl
$(LANE_RESULTS_DIR)/5_1_grt.odb: $(FLOW_COMMON)/hold_cells.tcl
