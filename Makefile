SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
CI_OUT ?= build/ci

.PHONY: all test ci ci-function ci-flow check-floorplan-bad function signoff signoff-flow signoff-runs own-checks model clean

all: signoff

# each level's final database: the timing ECO's variant on top of the routed base
LANE_VARIANT ?= eco
TOP_VARIANT ?= eco

include $(wildcard flow/flow.mk flow/top.mk flow/eco.mk model/murphi/model.mk scripts/checks.mk scripts/post_layout.mk \
  scripts/handoff.mk eco/eco.mk)

SIGNOFF_CORES ?= 4
# Each level's sign-off run writes its figures to runs/signoff.csv, which its record check reads.
SIGNOFF_RECORD ?= --record

LANE_GP_ODB = build/chert_lane/results/asap7/chert_lane/base/3_3_place_gp.odb
TOP_SYNTH_V = build/chert_rf/results/asap7/chert_rf/base/1_synth.v

# Functional checks (lock, design description, testbench, coverage and mutants) on both levels of the
# base and of the revisions, whose runs read the copies with their patches applied. Three runs go at
# once, each with its output kept together, and every run goes on when another fails.
FUNCTION_CONFIGS = chert_rf chert_lane chert_lane-eco1 chert_rf-eco1 chert_rf-eco2
FUNCTION_JOBS ?= 3

function:
	$(MAKE) --no-print-directory -k -j$(FUNCTION_JOBS) --output-sync=target $(addprefix function-,$(FUNCTION_CONFIGS))

.PHONY: $(addprefix function-,$(FUNCTION_CONFIGS))

$(addprefix function-,$(FUNCTION_CONFIGS)): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*.function

function-chert_rf-eco1 function-chert_lane-eco1: eco1-sources
function-chert_rf-eco2: eco2-sources

# the lane through global placement with its floorplan checks, then the early sign-off of both levels
ci-flow:
	$(MAKE) lane-ci-place
	$(SIGNOFF) run signoff/chert_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_GP_ODB) --out $(CI_OUT)/chert_lane.early
	$(MAKE) check-cells LEVEL=chert_lane PLACED_ODB=$(CURDIR)/$(LANE_GP_ODB)
	$(MAKE) top-synth LANE_IMPL_SOURCE=$(LANE_GP_ODB) LANE_IMPL_VIEWS=build/chert_lane_views
	$(SIGNOFF) run signoff/chert_rf.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_V) --out $(CI_OUT)/chert_rf.early

# own checks: four-state reset simulation, and each own check seen to fail on its bad input
ci-function: function
	$(MAKE) xcheck
	$(MAKE) checks-bad
	$(MAKE) check-floorplan-bad
	$(MAKE) post-layout-bad
	$(MAKE) eco-patch-bad
	$(MAKE) eco-keep-mapping-bad

FLOORPLAN_BAD = tests/cases/check_floorplan_bad

check-floorplan-bad:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/lane.def --lef $(FLOORPLAN_BAD)/cells.lef \
	  --settings $(FLOORPLAN_BAD)/settings.mk --chains $(FLOORPLAN_BAD)/chains.tsv; \
	  test $$? -eq 1 || { echo "check-floorplan-bad: the check did not fail on its bad input"; exit 1; }
	@echo "check-floorplan-bad: failed on its bad input, as it must"

ci:
	$(MAKE) -j2 ci-function ci-flow

test: ci

# Sign-off from a clean checkout: the lane to GDS and its timing ECO, the lane's views from that
# database, the top to GDS and its timing ECO, then revision eco1 of the lane (synthesis, ECO stage
# and views) and the tops of eco1 and eco2. Each revision's hand-off views that sign-off compares and
# the command on each of its levels (the lane before its top, since a top's levels check reads the
# lane's run) start as soon as that revision's databases stand, beside the flow stages still running,
# then the own checks, the eco2 scan shift and the hand-off with flat timing of each revision. A flow
# stage that fails stops what starts from it; every other step runs, and the target fails if any
# failed.
SIGNOFF_CONFIGS = chert_lane chert_rf chert_lane-eco1 chert_rf-eco1 chert_rf-eco2
SIGNOFF_CONFIGS_base = chert_lane chert_rf
SIGNOFF_CONFIGS_eco1 = chert_lane-eco1 chert_rf-eco1
SIGNOFF_CONFIGS_eco2 = chert_rf-eco2
# cores of a sign-off run beside the lane's eco1 stage, which routes at 14 threads from its second round
SIGNOFF_BESIDE_CORES ?= 2

signoff:
	$(MAKE) --no-print-directory signoff-flow-lane
	@mkdir -p build/logs; status=0; top=0; eco1=0; \
	$(MAKE) --no-print-directory signoff-flow-lane-eco1 > build/logs/signoff-flow-lane-eco1.log 2>&1 & eco1_job=$$!; \
	if $(MAKE) --no-print-directory signoff-flow-top-base; then \
	  $(MAKE) --no-print-directory signoff-revision-base SIGNOFF_CORES=$(SIGNOFF_BESIDE_CORES) || status=1; \
	else top=1; status=1; fi; \
	wait $$eco1_job || { eco1=1; status=1; }; \
	echo "signoff: top base and timing ECO ended with $$top, lane eco1 with $$eco1 (build/logs/signoff-flow-lane-eco1.log)"; \
	if [ $$top = 0 ] && [ $$eco1 = 0 ] && $(MAKE) --no-print-directory signoff-flow-top-eco1; then \
	  $(MAKE) --no-print-directory signoff-revision-eco1 > build/logs/signoff-revision-eco1.log 2>&1 & runs_job=$$!; \
	  eco2=0; $(MAKE) --no-print-directory signoff-flow-top-eco2 || { eco2=1; status=1; }; \
	  wait $$runs_job || status=1; \
	  echo "signoff: revision eco1's sign-off runs are in build/logs/signoff-revision-eco1.log"; \
	  if [ $$eco2 = 0 ]; then \
	    $(MAKE) --no-print-directory signoff-revision-eco2 || status=1; \
	    $(MAKE) -k own-checks || status=1; \
	    $(MAKE) top-eco2-scan-shift || status=1; \
	    $(MAKE) handoff || status=1; \
	  fi; \
	else status=1; fi; \
	echo "signoff: ended with $$status"; exit $$status

# A stage of the flow runs again only when the content of its inputs has changed since it last ran
# to its end: the committed sources of the layout and the databases that it starts from, whose
# checksum its stamp under build/stamps keeps. A checkout laid anew gives every file a new date,
# and a stop ends every run, so stages judged by dates would start the whole flow again each time,
# and the ECO stages, which are phony, would run again in any case. An ECO stage also keeps the
# rounds that ended in a run with the same checksum (ECO_RESUME_KEY). The sources are those of the
# layout: the design descriptions, the revisions' bench patches and the scripts of checks, hand-off and
# figures are left out, and the stages that route a level or write the lane's views leave out the ECO
# stage's own files too. The lane's stages leave out the top's own sources (its RTL, constraints and
# flow files), apart from the recipe and scripts that write the lane's views, which the views and the
# lane's eco1 stage read.
# A lane's GDS carries the date on which it was written, so a top stage counts the lane's final
# database, from which the GDS is made, in its place.
# Arguments: stage, the files that it starts from, and the file that it leaves last.
STAGE_STAMPS = build/stamps
STAGE_SOURCES_ALL = $(filter-out eco/%-bench.patch,$(shell git ls-files rtl flow constraints eco scripts/*.mk scripts/eco_patch.py \
	scripts/check_floorplan.py 2>/dev/null))
STAGE_ECO_SOURCES = flow/eco.mk flow/common/eco_timing.tcl flow/common/eco_check.tcl flow/chert_rf/lane_abstract.tcl \
	flow/chert_lane/eco1_edit.tcl flow/chert_rf/eco2_edit.tcl scripts/eco_patch.py $(filter eco/%,$(STAGE_SOURCES_ALL))
STAGE_VIEW_SOURCES = flow/top.mk flow/chert_rf/lane_views.tcl flow/chert_rf/lane_views.sdc
STAGE_TOP_SOURCES = $(filter-out $(STAGE_VIEW_SOURCES),$(filter rtl/top/% constraints/chert_rf% flow/chert_rf/% \
	eco/top_eco1.tcl,$(STAGE_SOURCES_ALL)))
STAGE_LEVEL_SOURCES = $(if $(filter lane-finish lane-eco,$(1)),$(filter-out $(STAGE_TOP_SOURCES) $(STAGE_VIEW_SOURCES),\
	$(STAGE_SOURCES_ALL)),$(if $(filter lane-views lane-eco1,$(1)),$(filter-out $(STAGE_TOP_SOURCES),$(STAGE_SOURCES_ALL)),\
	$(STAGE_SOURCES_ALL)))
STAGE_REVISION_SOURCES = scripts/eco_keep_mapping.py
STAGE_SOURCES = $(if $(filter lane-finish lane-views top-finish,$(1)),$(filter-out $(STAGE_ECO_SOURCES),\
	$(call STAGE_LEVEL_SOURCES,$(1))),$(call STAGE_LEVEL_SOURCES,$(1))) \
	$(if $(filter lane-eco1 top-eco1 top-eco2,$(1)),$(STAGE_REVISION_SOURCES))
LANE_FINAL_DIR = build/chert_lane/results/asap7/chert_lane
TOP_FINAL_DIR = build/chert_rf/results/asap7/chert_rf
define stage_once
	@mkdir -p $(STAGE_STAMPS); \
	sum=$$( { cat $(call STAGE_SOURCES,$(1)); for file in $(2); do test -s $$file && cat $$file || echo "no $$file"; done; } \
	  | sha256sum | cut -d' ' -f1); \
	if [ -s $(STAGE_STAMPS)/$(1) ] && [ "$$(cat $(STAGE_STAMPS)/$(1))" = $$sum ] && [ -s $(3) ]; then \
	  echo "$(1): its inputs are as at its last whole run, whose results stand"; \
	else \
	  rm -f $(STAGE_STAMPS)/$(1); $(MAKE) $(1) ECO_RESUME_KEY=$$sum && echo $$sum > $(STAGE_STAMPS)/$(1); \
	fi
endef
LANE_VIEW_STAMP_FILES = $(addprefix $(LANE_VIEWS_DIR)/,$(LANE_VIEW_FILES))
LANE_ECO1_VIEW_FILES = $(addprefix build/chert_lane_views_eco1/,$(LANE_VIEW_FILES))

# The top's base and timing ECO and the lane's revision eco1 start from the lane's final database
# alone and write to folders of their own, so the two run side by side: eco1's stage in the
# background, its output in build/logs/signoff-flow-lane-eco1.log, and the tops of eco1 and eco2
# after both. Each keeps its own fixed thread count, so its results are those of a run alone.
.PHONY: signoff-flow-lane signoff-flow-top-base signoff-flow-lane-eco1 signoff-flow-top-eco1 signoff-flow-top-eco2 \
  $(addprefix signoff-revision-,$(HANDOFF_REVISIONS))

signoff-flow-lane:
	$(call stage_once,lane-finish,,$(LANE_FINAL_DIR)/base/6_final.gds)
	$(call stage_once,lane-eco,$(LANE_FINAL_DIR)/base/6_final.odb,$(LANE_FINAL_DIR)/eco/6_final.gds)
	$(call stage_once,lane-views,$(LANE_FINAL_DIR)/eco/6_final.odb $(LANE_FINAL_DIR)/eco/6_final.spef,$(LANE_VIEWS_DIR)/chert_lane_fast.lib)

signoff-flow-top-base:
	$(call stage_once,top-finish,$(LANE_VIEW_STAMP_FILES) $(LANE_FINAL_DIR)/eco/6_final.odb,$(TOP_FINAL_DIR)/base/6_final.gds)
	$(call stage_once,top-eco,$(TOP_FINAL_DIR)/base/6_final.odb $(LANE_VIEW_STAMP_FILES) $(LANE_FINAL_DIR)/eco/6_final.odb,$(TOP_FINAL_DIR)/eco/6_final.gds)

signoff-flow-lane-eco1:
	$(call stage_once,lane-eco1,$(LANE_FINAL_DIR)/eco/6_final.odb,build/chert_lane_views_eco1/chert_lane_fast.lib)

# Ahead of its netlist patch, the eco1 lane's netlist takes the base's mapping of each module whose
# source, and whose hierarchy's sources, eco1 leaves alone, since synthesis of the same RTL in the
# revision numbers and orders that module's cells otherwise. The patch then checks the result.
.PHONY: lane-eco1-keep-mapping eco-keep-mapping-bad
lane-eco1-stage: lane-eco1-keep-mapping
lane-eco1-keep-mapping:
	python3 scripts/eco_keep_mapping.py --base $(LANE_FINAL_DIR)/base/1_2_yosys.v \
	  --revision $(ECO1_LANE_RESULTS)/1_2_yosys.v --base-rtl rtl --revision-rtl $(REVISION_SOURCE_ROOT)/eco1/src/rtl \
	  --top chert_lane --out $(ECO1_LANE_RESULTS)/1_2_yosys.v > $(ECO1_LANE_RESULTS)/eco1_keep_mapping.log
	grep 'modules keep' $(ECO1_LANE_RESULTS)/eco1_keep_mapping.log

# Bad input of the mapping keeper and the patch writer together: a module other than the named one
# changes its source, so it keeps the revision's mapping and the patch writer refuses it, while a
# module whose source stands keeps the base's mapping, which the revision had numbered otherwise.
ECO_KEEP_MAPPING_BAD = tests/cases/eco_keep_mapping_bad

eco-keep-mapping-bad:
	@mkdir -p build
	python3 scripts/eco_keep_mapping.py --base $(ECO_KEEP_MAPPING_BAD)/base.v --revision $(ECO_KEEP_MAPPING_BAD)/revision.v \
	  --base-rtl $(ECO_KEEP_MAPPING_BAD)/rtl_base --revision-rtl $(ECO_KEEP_MAPPING_BAD)/rtl_revision --top top \
	  --out build/eco_keep_mapping_bad.v > build/eco_keep_mapping_bad.log
	grep -q 'keep$$top.u_keep: base mapping kept' build/eco_keep_mapping_bad.log && \
	  grep -q 'hold$$top.u_hold: revision mapping' build/eco_keep_mapping_bad.log || \
	  { echo "eco-keep-mapping-bad: the mapping keeper did not sort its modules as it must"; exit 1; }
	python3 scripts/eco_patch.py --base $(ECO_KEEP_MAPPING_BAD)/base.v --revision build/eco_keep_mapping_bad.v \
	  --top top --module pick $(addprefix --lef ,$(ECO1_CELL_LEFS)) --out /dev/null > build/eco_keep_mapping_patch.log; \
	  test $$? -eq 1 && grep -q 'hold$$top.u_hold differs' build/eco_keep_mapping_patch.log && \
	  ! grep -q 'keep$$top.u_keep differs' build/eco_keep_mapping_patch.log || \
	  { echo "eco-keep-mapping-bad: the patch writer did not refuse the changed module alone"; exit 1; }
	@echo "eco-keep-mapping-bad: the changed module kept its new mapping and was refused, as it must"

signoff-flow-top-eco1:
	$(call stage_once,top-eco1,$(TOP_FINAL_DIR)/eco/6_final.odb $(LANE_ECO1_VIEW_FILES) $(LANE_FINAL_DIR)/eco1/6_final.odb,$(TOP_FINAL_DIR)/eco1/6_final.gds)

signoff-flow-top-eco2:
	$(call stage_once,top-eco2,$(TOP_FINAL_DIR)/eco1/6_final.odb,$(TOP_FINAL_DIR)/eco2/6_final.gds)

# the whole flow alone, in the order of make signoff, without sign-off runs
signoff-flow:
	$(MAKE) --no-print-directory signoff-flow-lane
	@mkdir -p build/logs; \
	$(MAKE) --no-print-directory signoff-flow-lane-eco1 > build/logs/signoff-flow-lane-eco1.log 2>&1 & eco1=$$!; \
	$(MAKE) --no-print-directory signoff-flow-top-base; top=$$?; \
	wait $$eco1; eco1=$$?; \
	echo "signoff-flow: top base and timing ECO ended with $$top, lane eco1 with $$eco1 (build/logs/signoff-flow-lane-eco1.log)"; \
	[ $$top = 0 ] && [ $$eco1 = 0 ]
	$(MAKE) --no-print-directory signoff-flow-top-eco1
	$(MAKE) --no-print-directory signoff-flow-top-eco2

# one revision's compared hand-off views, then the command on each of its levels
$(addprefix signoff-revision-,$(HANDOFF_REVISIONS)): signoff-revision-%:
	status=0; \
	$(MAKE) --no-print-directory handoff-views-$* || status=1; \
	for config in $(SIGNOFF_CONFIGS_$*); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	done; \
	exit $$status

# sign-off alone on the flow's databases
signoff-runs:
	status=0; \
	$(MAKE) $(addprefix handoff-views-,$(HANDOFF_REVISIONS)) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) top-eco2-scan-shift || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

own-checks: xcheck checks-bad check-floorplan-bad post-layout-bad eco-patch-bad eco-keep-mapping-bad flat-timing check-layout
	$(MAKE) scan-shift LEVEL=chert_lane
	$(MAKE) scan-shift LEVEL=chert_rf
	$(MAKE) check-cells LEVEL=chert_lane
	$(MAKE) check-cells LEVEL=chert_rf SYNTH_NETLIST=build/chert_rf/results/asap7/chert_rf/base/1_synth.v

clean:
	rm -rf build/*
