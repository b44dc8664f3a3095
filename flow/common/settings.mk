export PLATFORM = asap7

# synthesis
# The stock adder map and Yosys's own ABC pass gave slow logic at 1 GHz. ABC maps once, with the
# speed script, and LVT comes first so that flops and clock buffers are LVT, which keeps SLVT near a third.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# the SDCs set their period by mode, which the flow's pattern cannot read
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners after synthesis, the typical-only SRAM view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan
export SCAN_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# Repair keeps a margin under the limits, since placement estimates read lower slew and load than
# the routed wires.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
