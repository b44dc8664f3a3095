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

# scan shift simulation of a level's stitched netlist
ODB_NETLIST ?= $(CHECKS_OUT)/$(LEVEL)/3_place.v
CHAINS ?= $(LEVEL_RESULTS)/3_3_place_gp_chains.tsv
SCAN_MODELS_chert_lane = tb/models/fakeram7_256x32.sv
SCAN_MODELS_chert_rf = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv $(SCAN_MODELS_chert_lane) \
	$(CHECKS_OUT)/chert_lane/3_place.v

$(CHECKS_OUT)/chert_lane/3_place.v: build/chert_lane/results/asap7/chert_lane/base/3_place.odb
$(CHECKS_OUT)/chert_rf/3_place.v: build/chert_rf/results/asap7/chert_rf/base/3_place.odb
$(CHECKS_OUT)/chert_lane/3_place.v $(CHECKS_OUT)/chert_rf/3_place.v:
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@.partial' > $(@D)/write_netlist.tcl
	timeout 600 openroad -no_init -no_splash -exit -threads 1 $(@D)/write_netlist.tcl
	mv $@.partial $@

scan-shift: $(ODB_NETLIST) $(SCAN_MODELS_$(LEVEL))
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(ODB_NETLIST) --chains $(CHAINS) \
	  $(addprefix --models ,$(SCAN_MODELS_$(LEVEL))) --out $(CHECKS_OUT)/$(LEVEL)/scan_shift

# a small stitched netlist whose chain file has two entries swapped must fail
scan-shift-bad:
	python3 scripts/scan_shift.py --level scan_tiny --netlist tests/cases/scan_shift_bad/scan_tiny.v \
	  --chains tests/cases/scan_shift_bad/swapped_chains.tsv --out $(CHECKS_OUT)/scan_shift_bad; \
	  test $$? -eq 1 || { echo "scan-shift-bad: the check did not fail on its bad input"; exit 1; }
	@echo "scan-shift-bad: failed on its bad input, as it must"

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
