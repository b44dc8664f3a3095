SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
CI_OUT ?= build/ci

.PHONY: all test ci ci-function ci-flow function mutants early checks signoff handoff model clean

all: handoff

include $(wildcard flow/flow.mk flow/top.mk model/murphi/model.mk scripts/checks.mk)

SIGNOFF_CORES ?= 4
LANE_GP_ODB = build/chert_lane/results/asap7/chert_lane/base/3_3_place_gp.odb
TOP_SYNTH_V = build/chert_rf/results/asap7/chert_rf/base/1_synth.v

# functional checks: lock, design description, testbench, coverage and mutants
function:
	$(SIGNOFF) run signoff/chert_rf.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/chert_rf.function
	$(SIGNOFF) run signoff/chert_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/chert_lane.function

# the lane through global placement with its floorplan checks, then the early sign-off of both levels
ci-flow:
	$(MAKE) lane-ci-place
	$(SIGNOFF) run signoff/chert_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_GP_ODB) --out $(CI_OUT)/chert_lane.early
	$(MAKE) check-cells LEVEL=chert_lane PLACED_ODB=$(CURDIR)/$(LANE_GP_ODB)
	$(MAKE) top-synth LANE_VIEW_SOURCE=$(LANE_GP_ODB)
	$(SIGNOFF) run signoff/chert_rf.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_V) --out $(CI_OUT)/chert_rf.early

# own checks: four-state reset simulation, and each own check seen to fail on its bad input
ci-function: function
	$(MAKE) xcheck
	$(MAKE) checks-bad

ci:
	$(MAKE) -j2 ci-function ci-flow

test: ci

clean:
	rm -rf build/*
