SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
CI_OUT ?= build/ci

.PHONY: all test ci function mutants early checks signoff handoff model clean

all: handoff

include $(wildcard flow/flow.mk flow/top.mk model/murphi/model.mk)

# functional checks of both levels: lock, design description and testbench
function:
	$(SIGNOFF) run signoff/chert_rf.toml --only lock,design,bench --out $(CI_OUT)/chert_rf.function
	$(SIGNOFF) run signoff/chert_lane.toml --only lock,design,bench --out $(CI_OUT)/chert_lane.function

mutants:
	$(SIGNOFF) run signoff/chert_rf.toml --only mutants --out $(CI_OUT)/chert_rf.mutants

test: ci

clean:
	rm -rf build/*
