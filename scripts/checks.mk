LEVEL ?= chert_lane
LEVEL_RESULTS = build/$(LEVEL)/results/asap7/$(LEVEL)/base
CHECKS_OUT = build/checks

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad check-cells check-cells-bad checks-bad

# four-state reset simulation of the RTL
xcheck:
	python3 scripts/xcheck.py --out $(CHECKS_OUT)/xcheck

# the same run with the reset of the collector entries' stage valid bits removed must fail
xcheck-bad:
	mkdir -p $(CHECKS_OUT)/xcheck_bad
	patch -s -o - rtl/lane/chert_lane_control.sv tests/cases/xcheck_bad/entry_stage_reset.patch > $(CHECKS_OUT)/xcheck_bad/chert_lane_control.sv
	python3 scripts/xcheck.py --replace $(CHECKS_OUT)/xcheck_bad/chert_lane_control.sv --out $(CHECKS_OUT)/xcheck_bad; \
	  test $$? -eq 1 || { echo "xcheck-bad: the check did not fail on its bad input"; exit 1; }
	@echo "xcheck-bad: failed on its bad input, as it must"

# scan shift simulation of a level's final netlist
# The top's run links in the lane's netlist and shifts through every lane chain by way of the
# top's ports, numbered after the top's own chains as the port contract gives them.
# The final databases are the timing ECO's, which changes no chain.
SCAN_LANE_RESULTS = build/chert_lane/results/asap7/chert_lane
SCAN_LANE_SOURCE ?= $(SCAN_LANE_RESULTS)/$(LANE_VARIANT)/6_final.odb
SCAN_LANE_CHAINS ?= $(SCAN_LANE_RESULTS)/base/3_3_place_gp_chains.tsv
SCAN_TOP_SOURCE ?= build/chert_rf/results/asap7/chert_rf/$(TOP_VARIANT)/6_final.odb
SCAN_SOURCE ?= $(if $(filter chert_lane,$(LEVEL)),$(SCAN_LANE_SOURCE),$(SCAN_TOP_SOURCE))
SCAN_CHAINS ?= $(LEVEL_RESULTS)/3_3_place_gp_chains.tsv
SCAN_LANES = u_lane0 u_lane1 u_lane2 u_lane3

# a database is written as Verilog under the checks folder, a netlist is read as it stands
scan_netlist = $(if $(filter %.odb,$(1)),$(CHECKS_OUT)/$(2)/$(basename $(notdir $(1))).v,$(1))
SCAN_NETLIST = $(call scan_netlist,$(SCAN_SOURCE),$(LEVEL))
SCAN_LANE_NETLIST = $(call scan_netlist,$(SCAN_LANE_SOURCE),chert_lane)

SCAN_MODELS_chert_lane = tb/models/fakeram7_256x32.sv
SCAN_MODELS_chert_rf = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv $(SCAN_MODELS_chert_lane) \
	$(SCAN_LANE_NETLIST)
SCAN_BLOCKS_chert_rf = $(foreach lane,$(SCAN_LANES),$(lane):$(SCAN_LANE_CHAINS))

define scan_netlist_rule
$(1): $(2)
	mkdir -p $$(@D)
	echo 'read_db $$<; write_verilog $$@.partial' > $$@.tcl
	timeout 600 openroad -no_init -no_splash -exit -threads 1 $$@.tcl
	mv $$@.partial $$@
endef

ifneq ($(filter %.odb,$(SCAN_SOURCE)),)
$(eval $(call scan_netlist_rule,$(SCAN_NETLIST),$(SCAN_SOURCE)))
endif
ifeq ($(LEVEL),chert_rf)
ifneq ($(filter %.odb,$(SCAN_LANE_SOURCE)),)
$(eval $(call scan_netlist_rule,$(SCAN_LANE_NETLIST),$(SCAN_LANE_SOURCE)))
endif
endif

scan-shift: $(SCAN_NETLIST) $(SCAN_MODELS_$(LEVEL))
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  $(addprefix --models ,$(SCAN_MODELS_$(LEVEL))) $(addprefix --block ,$(SCAN_BLOCKS_$(LEVEL))) \
	  --out $(CHECKS_OUT)/$(LEVEL)/scan_shift

# Two small stitched netlists must fail: a block whose chain file has two entries swapped, and
# a top whose second block has its two scan_in ports swapped, which must fail on exactly the
# chains of those ports (3 and 4).
SCAN_BAD = tests/cases/scan_shift_bad

scan-shift-bad:
	mkdir -p $(CHECKS_OUT)/scan_shift_bad
	python3 scripts/scan_shift.py --level scan_tiny --netlist $(SCAN_BAD)/scan_tiny.v \
	  --chains $(SCAN_BAD)/swapped_chains.tsv --out $(CHECKS_OUT)/scan_shift_bad/block; \
	  test $$? -eq 1 || { echo "scan-shift-bad: the check did not fail on the swapped chain file"; exit 1; }
	python3 scripts/scan_shift.py --level scan_tiny_top --netlist $(SCAN_BAD)/scan_tiny_top.v \
	  --chains $(SCAN_BAD)/scan_tiny_top_chains.tsv --models $(SCAN_BAD)/scan_tiny.v \
	  --block u_tiny0:$(SCAN_BAD)/scan_tiny_chains.tsv --block u_tiny1:$(SCAN_BAD)/scan_tiny_chains.tsv \
	  --out $(CHECKS_OUT)/scan_shift_bad/top > $(CHECKS_OUT)/scan_shift_bad/top.log; \
	  status=$$?; cat $(CHECKS_OUT)/scan_shift_bad/top.log; \
	  test $$status -eq 1 || { echo "scan-shift-bad: the check did not fail on the swapped top ports"; exit 1; }
	test "$$(sed -n 's/^SCAN FAIL chain \([0-9]*\): [0-9]* errors$$/\1/p' $(CHECKS_OUT)/scan_shift_bad/top.log | xargs)" = "3 4" \
	  || { echo "scan-shift-bad: the swapped top ports failed on other chains than 3 and 4"; exit 1; }
	@echo "scan-shift-bad: failed on its bad inputs, as it must"

# cell counts and SLVT share of a level, synthesized and placed
SYNTH_NETLIST ?= $(LEVEL_RESULTS)/1_2_yosys.v
PLACED_ODB ?= $(LEVEL_RESULTS)/3_place.odb

check-cells:
	python3 scripts/check_cells.py --level $(LEVEL) --netlist $(SYNTH_NETLIST) --odb $(PLACED_ODB)

check-cells-bad:
	python3 scripts/check_cells.py --level slvt_heavy --netlist tests/cases/check_cells_bad/slvt_heavy.v; \
	  test $$? -eq 1 || { echo "check-cells-bad: the check did not fail on its bad input"; exit 1; }
	@echo "check-cells-bad: failed on its bad input, as it must"

checks-bad: xcheck-bad scan-shift-bad check-cells-bad
