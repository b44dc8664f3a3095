FLOW_HOME ?= /opt/orfs/flow
ECO_VARIANT ?= eco
# a route repeats exactly only at its own thread count
ECO_THREADS ?= 6

# The stage times the func mode at sign-off's corners, and stops unless its worst setup and hold
# at each corner are within ECO_AGREEMENT ps of sign-off's own run on the input database.
ECO_MODE ?= func
ECO_CORNERS ?= SS TT FF
ECO_AGREEMENT ?= 2

# Every port budget counts from one reference register, which a session of three corners picks for
# all corners at once and sign-off for each corner alone, so port paths can read a few ps apart. The
# levels allow for that, and the lane, whose leaf clusters spread its registers' arrival wider, aims
# 3 ps further on setup.
TOP_ECO_AGREEMENT ?= 3
LANE_ECO_AGREEMENT ?= 4
LANE_ECO_SETUP_MARGIN ?= 6

# setup repair by the resizer in the placement mode, which sizes cells on extracted wires
ECO_SETUP_REPAIR ?= 0

# Margins in ps on the extracted parasitics. Flat timing reads hold inside a block a few ps worse
# than the block alone, so the hold margin covers that.
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN ?= 6

# An endpoint that hold repair leaves short takes a delay cell only where its setup slack exceeds
# the margin by this much, about twice the cell's delay at the slow corner.
ECO_HOLD_BUFFER ?= HB1xp67_ASAP7_75t_R
ECO_HOLD_SETUP_ROOM ?= 100

# Clock: a register on a port path further than this from the mean clock arrival (sign-off's bound
# is 5% of the period, 50 ps) has its leaf driver moved one flavour toward the mean; register clock
# pins over this slew at the typical corner (sign-off's bound is 60 ps) get a buffer next to them.
ECO_PORT_SKEW ?= 47
ECO_CLOCK_SLEW ?= 54
ECO_CLOCK_SLEW_CORNER ?= TT

# Tiles in um for the check of routed nets after each route, 0 for one box per group of nets. A
# revision's patch routes most of the lane again, and one box would not fit in memory beside the
# router.
ECO_CHECK_TILE ?= 0

# detailed route iterations of each route of changed nets
ECO_ROUTE_ITERATIONS ?= 16

# size of an input buffer moved next to its port, which then drives the long wire to its loads
ECO_PORT_BUFFER ?= BUFx4f

# A clock gate's enable that fails setup has the cells that drive it alone moved next to it from
# further than this many um; a port buffer that then drives their long wire takes at least this size.
# Empty: no such moves.
ECO_GATE_REACH ?= 10
ECO_GATE_DRIVER ?= BUFx6f

# 0: changes of flavour alone, which keep every wire and need no router
# 1: hold repair, delay cells, port buffers moved next to their ports and, with ECO_SETUP_REPAIR,
# setup repair by sizes and buffers as well, with legalization of the changed cells alone and an
# incremental global and detailed route
ECO_PLACEMENT ?= 1

# With placement changes the stage runs at least twice, each time in a session of its own: moves
# first, then hold repair on their extracted wires. A round that leaves a router violation, a pin
# over the slew limit or negative slack is followed by another, up to ECO_MAX_ROUNDS, which routes
# the nets near the violation again and repairs on the new wires. Router violations left after the
# last round stop the stage.
ECO_ROUNDS = $(if $(filter 1,$(ECO_PLACEMENT)),2,1)
ECO_MAX_ROUNDS ?= 8

# A stage may start again at a later round, from the database, parasitics and record that the round
# before it left, when only the later rounds' code has changed. Every round before stays as it was.
ECO_FIRST_ROUND ?= 1

# Checksum of the stage's sources and start databases, which make signoff passes (stage_once). Each
# round that ends writes it next to its results, and a stage started again with the same checksum
# keeps the rounds that carry it and goes on from the first round that doesn't: a stop ends every
# run, and one round of a revision's route takes up to two hours. Empty: every round runs.
ECO_RESUME_KEY ?=

# 1: a round routes both nets of each violation of the round before again, in place of obstructions
# on its markers, as the base's timing ECO ran
ECO_RELEASE_NEIGHBOURS ?= 0

# 1: slew repair on placement estimates of the wires, as the revisions' new drivers need
ECO_SLEW_ESTIMATE ?= 0

# From this round on, held nets stay regular nets with their wires in the route, in place of
# special nets, so that the router sees every rule against them. Empty: never
ECO_HOLD_REGULAR_ROUND ?=

# threads of the rounds with held nets regular, whose route reads every held wire in every worker;
# empty: the flow's own
ECO_REGULAR_THREADS ?=

# nets whose pins an earlier run on the same database found without an access point (DRT-1231),
# which in rounds with held nets regular lose their wiring before the first route
ECO_STUCK_NETS ?=

# Both repairs read the sign-off SDC of mode func. Its case analysis on scan_en leaves the hold
# checks of the scan inputs in place, so it also covers the hold paths of mode shift, whose own SDC
# would hide every flop behind a clock gate. The flow's SDC would add only hold repair on scan_en,
# which is constant in both modes.
LANE_ECO_WORK ?= build/chert_lane
LANE_ECO_INPUT_VARIANT ?= base
LANE_ECO_INPUT ?= build/chert_lane/results/asap7/chert_lane/$(LANE_ECO_INPUT_VARIANT)/6_final.odb
LANE_ECO_SDC ?= constraints/chert_lane_$(ECO_MODE).sdc
LANE_ECO_SIGNOFF ?= $(LANE_ECO_WORK)/eco_signoff
LANE_ECO_SPEF ?= $(LANE_ECO_SIGNOFF)/parasitics

TOP_ECO_WORK ?= build/chert_rf
TOP_ECO_INPUT_VARIANT ?= base
TOP_ECO_INPUT ?= build/chert_rf/results/asap7/chert_rf/$(TOP_ECO_INPUT_VARIANT)/6_final.odb
TOP_ECO_SDC ?= constraints/chert_rf_$(ECO_MODE).sdc
TOP_ECO_SIGNOFF ?= $(TOP_ECO_WORK)/eco_signoff
TOP_ECO_SPEF ?= $(TOP_ECO_SIGNOFF)/parasitics
TOP_ECO_LANE_VIEWS ?= $(LANE_VIEWS_DIR)

# Liberty of each corner, in single quotes so that the flow's own make expands them, and the level's own settings
LANE_ECO_LIBS = 'ECO_LIBS_SS=$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	'ECO_LIBS_TT=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	'ECO_LIBS_FF=$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
TOP_ECO_LIBS = 'ECO_LIBS_SS=$$(WC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(LANE_VIEWS_DIR)/chert_lane_slow.lib' \
	'ECO_LIBS_TT=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(LANE_VIEWS_DIR)/chert_lane_typical.lib' \
	'ECO_LIBS_FF=$$(BC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(LANE_VIEWS_DIR)/chert_lane_fast.lib' \
	ECO_AGREEMENT=$(TOP_ECO_AGREEMENT)

LANE_ECO_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_lane/config.mk \
	WORK_HOME=$(abspath $(LANE_ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_ECO_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/chert_rf/config.mk \
	WORK_HOME=$(abspath $(TOP_ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEWS_DIR=$(abspath $(TOP_ECO_LANE_VIEWS)) LANE_VARIANT=$(LANE_VARIANT) \
	ECO_HOOK_TCL=$(CURDIR)/flow/chert_rf/lane_abstract.tcl

.PHONY: lane-eco top-eco

# Sign-off's parasitics and timing of the input database. A run with negative slack fails, and it
# still serves once its report is written.
$(LANE_ECO_SIGNOFF)/report.json: $(LANE_ECO_INPUT)
	$(SIGNOFF) run signoff/chert_lane.toml -j $(ECO_THREADS) -D variant=$(LANE_ECO_INPUT_VARIANT) \
	  --only parasitics,slack --out $(LANE_ECO_SIGNOFF) || test -s $@

$(TOP_ECO_SIGNOFF)/report.json: $(TOP_ECO_INPUT)
	$(SIGNOFF) run signoff/chert_rf.toml -j $(ECO_THREADS) -D variant=$(TOP_ECO_INPUT_VARIANT) \
	  --only parasitics,slack --out $(TOP_ECO_SIGNOFF) || test -s $@

# The ECO leaves its database as the fill stage of its own variant, and the flow's final report and
# GDS follow.
ECO_STAGE_ARGS = RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl ECO_ROOT=$(CURDIR) \
	ECO_MODE=$(ECO_MODE) 'ECO_CORNERS=$(ECO_CORNERS)' ECO_AGREEMENT=$(ECO_AGREEMENT) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_CHECK_TILE=$(ECO_CHECK_TILE) \
	ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) \
	ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_GATE_REACH=$(ECO_GATE_REACH) ECO_GATE_DRIVER=$(ECO_GATE_DRIVER) ECO_PLACEMENT=$(ECO_PLACEMENT) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_CORNER=$(ECO_CLOCK_SLEW_CORNER) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_RELEASE_NEIGHBOURS=$(ECO_RELEASE_NEIGHBOURS) ECO_SLEW_ESTIMATE=$(ECO_SLEW_ESTIMATE) \
	ECO_HOLD_REGULAR_ROUND=$(ECO_HOLD_REGULAR_ROUND) 'ECO_STUCK_NETS=$(ECO_STUCK_NETS)'

# Arguments: flow, work folder, design, input database, SDC, SPEF folder (CORNER.spef),
# sign-off report of the input database, and the Liberty of each corner with the level's own settings
define eco_stage
	test -s $(4)
	results=$(2)/results/asap7/$(3)/$(ECO_VARIANT); logs=$(2)/logs/asap7/$(3)/$(ECO_VARIANT); \
	if [ $(ECO_FIRST_ROUND) = 1 ]; then \
	  kept=$$(for round in $$(seq 1 $(ECO_MAX_ROUNDS)); do \
	    [ -n "$(ECO_RESUME_KEY)" ] && [ "$$(cat $$results/5_4_eco_$$round.key 2>/dev/null)" = "$(ECO_RESUME_KEY)" ] || break; \
	    echo $$round; done | tail -n 1); \
	  for file in $$results/5_4_eco_* $$logs/5_4_eco_*.log; do \
	    round=$${file##*/5_4_eco_}; round=$${round%%[._]*}; \
	    case $$round in ''|*[!0-9]*) rm -f $$file;; *) [ $$round -le 0$$kept ] || rm -f $$file;; esac; \
	  done; \
	else \
	  for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_MAX_ROUNDS)); do \
	    rm -f $$results/5_4_eco_$$round.* $$results/5_4_eco_$${round}_* $$logs/5_4_eco_$$round.log $$logs/5_4_eco_$${round}_*.log; \
	  done; \
	fi; \
	rm -f $$results/6_1_fill.odb
	results=$(abspath $(2))/results/asap7/$(3)/$(ECO_VARIANT); \
	input=$(abspath $(4)); spef=$(abspath $(6)); round=$(ECO_FIRST_ROUND); \
	if [ $$round -gt 1 ]; then \
	  last=$$results/5_4_eco_$$((round - 1)); \
	  for file in $$last.odb $$last.spef $$last.record.tcl; do \
	    test -s $$file || { echo "eco: no $$file to start round $$round from"; exit 1; }; \
	  done; \
	  cp $$last.record.tcl $$results/5_4_eco_input.tcl; input=$$last.odb; spef=$$last.spef; \
	fi; \
	while :; do \
	  cores=; \
	  if [ -n "$(ECO_REGULAR_THREADS)" ] && [ -n "$(ECO_HOLD_REGULAR_ROUND)" ] && [ $$round -ge 0$(ECO_HOLD_REGULAR_ROUND) ]; then \
	    cores=NUM_CORES=$(ECO_REGULAR_THREADS); fi; \
	  if [ -n "$(ECO_RESUME_KEY)" ] && [ "$$(cat $$results/5_4_eco_$$round.key 2>/dev/null)" = "$(ECO_RESUME_KEY)" ]; then \
	    echo "eco: round $$round stands from a run with the same sources and start"; \
	    cp $$results/5_4_eco_$$round.record.tcl $$results/5_4_eco_input.tcl; \
	  else \
	  $(1) run $(ECO_STAGE_ARGS) $(8) $$cores RUN_LOG_NAME_STEM=5_4_eco_$$round ECO_ROUND=$$round \
	    ECO_INPUT_ODB=$$input ECO_SDC=$(abspath $(5)) ECO_SPEF=$$spef ECO_SIGNOFF_REPORT=$(abspath $(7)) \
	    ECO_OUTPUT_ODB=$$results/5_4_eco_$$round.odb || exit 1; \
	  if [ -n "$(ECO_RESUME_KEY)" ]; then echo "$(ECO_RESUME_KEY)" > $$results/5_4_eco_$$round.key; fi; \
	  fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ] && [ ! -s $$results/5_4_eco_$$round.violations ] && \
	    [ "$$(cat $$results/5_4_eco_$$round.open 2>/dev/null || echo 0)" = 0 ]; then break; fi; \
	  if [ $$round -ge $(ECO_MAX_ROUNDS) ] && [ -s $$results/5_4_eco_$$round.violations ]; then \
	    echo "eco: router violations left after round $$round"; exit 1; fi; \
	  if [ $$round -ge $(ECO_MAX_ROUNDS) ]; then echo "eco: timing or slew left open after round $$round"; break; fi; \
	  input=$$results/5_4_eco_$$round.odb; spef=$$results/5_4_eco_$$round.spef; round=$$((round + 1)); \
	done; \
	cp $$results/5_4_eco_$$round.odb $$results/6_1_fill.odb
	grep -h -e '^eco ' -e 'FLW-09[5-9]' $(2)/logs/asap7/$(3)/$(ECO_VARIANT)/5_4_eco_*.log \
	  > $(2)/reports/asap7/$(3)/$(ECO_VARIANT)/eco_summary.txt
	cp $(basename $(4)).sdc $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_1_fill.sdc
	cp $(basename $(4)).sdc $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.sdc
	$(1) do-6_report do-gds
	test -s $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.gds
endef

# The lane's timing ECO also sizes cells for setup, and moves the cells that alone drive a failing
# clock-gate enable next to the gate. From round 2 on its held nets stay regular, so that the router
# sees every rule against them, and both nets of each violation are routed again. Such a route reads
# every held wire in each worker, so it runs at 14 threads, and its markers settle by the fifth
# iteration, so it stops at the seventh.
lane-eco: ECO_SETUP_REPAIR = 1
lane-eco: ECO_RELEASE_NEIGHBOURS = 1
lane-eco: ECO_HOLD_REGULAR_ROUND = 2
lane-eco: ECO_REGULAR_THREADS = 14
lane-eco: ECO_ROUTE_ITERATIONS = 7
lane-eco: ECO_MAX_ROUNDS = 10
# the check of the routed nets in tiles, since one box beside the router's session runs out of memory
lane-eco: ECO_CHECK_TILE = 30
# The D pin of u_collector/gen_entry[5].gen_source[2].data[97] can lose its access point among the
# base's held wires and stop the router, so its net is routed again up front.
lane-eco: ECO_STUCK_NETS = u_collector/_0380_
lane-eco: ECO_AGREEMENT = $(LANE_ECO_AGREEMENT)
lane-eco: ECO_SETUP_MARGIN = $(LANE_ECO_SETUP_MARGIN)
lane-eco: $(LANE_ECO_SIGNOFF)/report.json
	$(call eco_stage,$(LANE_ECO_FLOW),$(LANE_ECO_WORK),chert_lane,$(LANE_ECO_INPUT),$(LANE_ECO_SDC),$(LANE_ECO_SPEF),$<,$(LANE_ECO_LIBS))

# From round 2 on the top's held nets stay regular, so that the router can move a held wire that
# stands against a new one in the operand strip, and both nets of each violation are routed again.
top-eco: ECO_RELEASE_NEIGHBOURS = 1
top-eco: ECO_HOLD_REGULAR_ROUND = 2
top-eco: ECO_REGULAR_THREADS = 8
top-eco: ECO_ROUTE_ITERATIONS = 7
top-eco: $(TOP_ECO_SIGNOFF)/report.json
	$(call eco_stage,$(TOP_ECO_FLOW),$(TOP_ECO_WORK),chert_rf,$(TOP_ECO_INPUT),$(TOP_ECO_SDC),$(TOP_ECO_SPEF),$<,$(TOP_ECO_LIBS))
