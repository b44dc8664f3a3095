TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
include $(PROJECT_DIR)/flow/common/settings.mk

export DESIGN_NAME = chert_rf
export DESIGN_NICKNAME = chert_rf
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export TOP_DIR

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/chert_pkg.sv \
                        $(PROJECT_DIR)/rtl/common/chert_sram_256x128.sv \
                        $(PROJECT_DIR)/rtl/common/chert_sram_64x256.sv \
                        $(PROJECT_DIR)/rtl/common/chert_clock_gate.sv \
                        $(PROJECT_DIR)/rtl/common/chert_reset_sync.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/chert_rf.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# macros: the kit's SRAMs and the lane's abstract
export LANE_VIEWS_DIR ?= $(PROJECT_DIR)/build/chert_lane_views
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export LANE_LEF = $(LANE_VIEWS_DIR)/chert_lane.lef
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS_DIR)/chert_lane_slow.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/chert_lane/results/asap7/chert_lane/$(LANE_VARIANT)/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS_DIR)/chert_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS_DIR)/chert_lane_fast.lib

# outline: four lanes abreast on the south edge under the top's band, lane size from its abstract
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
ifeq ($(words $(LANE_SIZE)),2)
export LANE_WIDTH = $(word 1,$(LANE_SIZE))
export LANE_HEIGHT = $(word 2,$(LANE_SIZE))
else
$(error no SIZE in $(LANE_LEF): write the lane's views first)
endif

# The channels make the lane pitch 118.8 um, a whole number of the M5 and M7 strap pitches, so
# that a strap pair runs down every channel. The band holds the constant file SRAMs (84 um) with
# margins, in whole rows. The strip under the lanes holds the operand port buffers and keeps the
# lanes on the top's row grid and the M1 to M5 track grids (16 rows).
export TOP_CHANNEL = 6.48
export TOP_BAND_HEIGHT = 91.8
export TOP_OPERAND_STRIP = 4.32
export TOP_EDGE_MARGIN = 1.08
TOP_WIDTH := $(shell echo "4 * $(LANE_WIDTH) + 3 * $(TOP_CHANNEL)" | bc)
TOP_HEIGHT := $(shell echo "$(TOP_OPERAND_STRIP) + $(LANE_HEIGHT) + $(TOP_BAND_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(shell echo "$(TOP_HEIGHT) - $(TOP_EDGE_MARGIN)" | bc)

# macro placement and pins
export SRAM_GAP = 4.32
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/check_grid.tcl

# Feed points where the chip's M8 lines cross the M7 straps, each net every 22.5 um. At 45 um the top
# dropped 2.97% VDD and 3.53% VSS with every lane at its own power, against its 2.0% share.
export TOP_FEED_PITCH = 22.5

# scan
export TOP_CHAINS = 4
export LANE_CHAINS = 4
export SCAN_CHAINS = $(TOP_CHAINS)
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/3_3_place_gp_chains.tsv
export SCAN_NOT_LAST = u_reset_sync
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# placement: port buffers next to their ports, then the chains by location. Left to choose, port
# buffering takes the smallest buffer, which is the HB delay cell that hold repair needs here.
export PLACE_DENSITY = 0.40
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place.tcl

# Left to repair, scan_en to its 4,614 pins routed at up to 331 ps of slew (run top_strip). It gets a
# tree of regions of at most 24 pins instead, built after the chains are stitched.
export SCAN_ENABLE_TCL = $(TOP_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/check_supplies.tcl

# clock tree
# The builder itself buffers long branches every 60 um and counts them in its balance. Left to the
# later clock-net repair, a 100 um branch to port registers at the band's west end put them 77 ps
# after the port registers' mean and over the clock-pin slew limit.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_BUF_DISTANCE = 60

# Flat timing puts top-to-lane hold paths a few picoseconds under the top's own reading, so the top
# repairs hold with a wider margin than the default.
export HOLD_SLACK_MARGIN = 15
