HANDOFF_OUT ?= build/handoff
HANDOFF_COMMITTED ?= handoff
HANDOFF_REVISIONS = base eco1 eco2
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_CORNERS = slow typical fast

# Sign-off configurations of each revision. Revision eco2 changes only the top and keeps the lane of eco1.
HANDOFF_LANE_CONFIG_base ?= signoff/chert_lane.toml
HANDOFF_TOP_CONFIG_base ?= signoff/chert_rf.toml
HANDOFF_LANE_CONFIG_eco1 ?= signoff/chert_lane-eco1.toml
HANDOFF_TOP_CONFIG_eco1 ?= signoff/chert_rf-eco1.toml
HANDOFF_LANE_CONFIG_eco2 ?= signoff/chert_lane-eco1.toml
HANDOFF_TOP_CONFIG_eco2 ?= signoff/chert_rf-eco2.toml

HANDOFF_LANE_SRAM_LIBS = $(HANDOFF_LIB_DIR)/fakeram7_256x32.lib
HANDOFF_TOP_SRAM_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 1
HANDOFF_STA = sta -no_init -no_splash -exit

.PHONY: handoff handoff-update handoff-figures handoff-pins handoff-revision-views handoff-revision-copies \
  handoff-revision-manifest handoff-revision-flat handoff-revision-update handoff-revision-update-views \
  handoff-figures-table $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) handoff-views-$(revision) \
    handoff-inputs-$(revision) handoff-update-$(revision) handoff-update-views-$(revision))

# Each revision reads its databases, GDS and modes from its two sign-off configurations. The views
# that sign-off compares ([[rebuilt]]) need no sign-off run, and make handoff-views-REVISION builds
# them alone. The parasitics and the flat timing come from that revision's sign-off runs.
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(addprefix handoff-inputs-,$(HANDOFF_REVISIONS)): handoff-inputs-%:
	python3 scripts/handoff_files.py inputs --revision $* --lane $(HANDOFF_LANE_CONFIG_$*) \
	  --top $(HANDOFF_TOP_CONFIG_$*) --signoff-dir $(HANDOFF_SIGNOFF_DIR) --out $(HANDOFF_OUT)/$*/inputs.mk

$(addprefix handoff-views-,$(HANDOFF_REVISIONS)): handoff-views-%: handoff-inputs-%
	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-revision-views HANDOFF_REVISION=$*

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: handoff-views-%
	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-revision-copies HANDOFF_REVISION=$*
	$(MAKE) --no-print-directory handoff-revision-manifest HANDOFF_REVISION=$*
	$(MAKE) --no-print-directory handoff-revision-flat HANDOFF_REVISION=$*

# committed copies of the compared views, the manifests, the pin tables and the figures
handoff-update: $(addprefix handoff-update-,$(HANDOFF_REVISIONS)) handoff-pins handoff-figures

$(addprefix handoff-update-,$(HANDOFF_REVISIONS)): handoff-update-%: handoff-inputs-%
	$(MAKE) --no-print-directory handoff-revision-update HANDOFF_REVISION=$*

# The compared views alone, which a revision's sign-off needs before its manifest can exist, since
# the manifest follows the sign-off run whose parasitics it lists.
$(addprefix handoff-update-views-,$(HANDOFF_REVISIONS)): handoff-update-views-%: handoff-inputs-%
	$(MAKE) --no-print-directory handoff-revision-update-views HANDOFF_REVISION=$*

# The pins are frozen, so one table a level serves every revision, and sign-off compares it with
# each revision's own.
handoff-pins:
	mkdir -p $(HANDOFF_COMMITTED)
	for level in chert_rf chert_lane; do \
	  test -s $(HANDOFF_OUT)/base/$${level}_pins.rst || { echo "no $${level} pin table: run make handoff-base"; exit 1; }; \
	  cp $(HANDOFF_OUT)/base/$${level}_pins.rst $(HANDOFF_COMMITTED)/; \
	done

# the revisions whose columns the table has, all of them unless named
HANDOFF_FIGURE_REVISIONS ?= $(HANDOFF_REVISIONS)

handoff-figures: $(addprefix handoff-inputs-,$(HANDOFF_FIGURE_REVISIONS))
	$(MAKE) --no-print-directory handoff-figures-table HANDOFF_FIGURES=1

ifdef HANDOFF_FIGURES
include $(foreach revision,$(HANDOFF_FIGURE_REVISIONS),$(HANDOFF_OUT)/$(revision)/inputs.mk)

handoff-figures-table:
	mkdir -p $(HANDOFF_COMMITTED)
	python3 scripts/figures.py $(foreach revision,$(HANDOFF_FIGURE_REVISIONS),--revision $(revision) \
	  $(HANDOFF_OUT)/$(revision) $(HANDOFF_$(revision)_LANE_SIGNOFF) $(HANDOFF_$(revision)_TOP_SIGNOFF)) \
	  --out $(HANDOFF_COMMITTED)/figures.rst
endif

ifdef HANDOFF_REVISION
include $(HANDOFF_OUT)/$(HANDOFF_REVISION)/inputs.mk

handoff_input = $(HANDOFF_$(HANDOFF_REVISION)_$(1))
HANDOFF_DIR = $(HANDOFF_OUT)/$(HANDOFF_REVISION)
HANDOFF_LANE_ODB := $(call handoff_input,LANE_ODB)
HANDOFF_LANE_SPEF := $(call handoff_input,LANE_SPEF)
HANDOFF_TOP_ODB := $(call handoff_input,TOP_ODB)
HANDOFF_TOP_SPEF := $(call handoff_input,TOP_SPEF)

# files of each level, by level and mode
handoff_level_files = $(1).odb $(1).gds $(1).lef $(1).v $(1)_pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(call handoff_input,$(2)_MODES),$(1)_$(mode).sdc)
HANDOFF_FILES = $(call handoff_level_files,chert_rf,TOP) $(call handoff_level_files,chert_lane,LANE)
HANDOFF_VIEWS = $(filter %.lef %.lib %.sdc %.v %_pins.rst,$(HANDOFF_FILES))
HANDOFF_UPDATED = $(filter %.lef %.lib %.sdc,$(HANDOFF_FILES))

# One session of scripts/handoff_views.tcl: view, output, tool, environment. The log stays in work/.
define handoff_session
	mkdir -p $(HANDOFF_DIR)/work
	env HANDOFF_VIEW=$(1) HANDOFF_OUTPUT=$(CURDIR)/$(2) HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) $(4) \
	  timeout $(HANDOFF_TIMEOUT) $(3) $(CURDIR)/scripts/handoff_views.tcl > $(HANDOFF_DIR)/work/$(notdir $(2)).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(notdir $(2)).log; \
	       echo "$(2) not written, see $(HANDOFF_DIR)/work/$(notdir $(2)).log"; exit 1; }
	test -s $(2)
endef

# partition views, as the top reads them
$(eval $(call lane_view_rules,$(HANDOFF_DIR),$(HANDOFF_LANE_ODB),$(HANDOFF_LANE_SPEF)))

# netlists, pin tables and the top's abstract
$(HANDOFF_DIR)/chert_rf.v: $(HANDOFF_TOP_ODB) scripts/handoff_views.tcl
	$(call handoff_session,netlist,$@,$(HANDOFF_OPENROAD),HANDOFF_ODB=$(CURDIR)/$<)

$(HANDOFF_DIR)/chert_lane.v: $(HANDOFF_LANE_ODB) scripts/handoff_views.tcl
	$(call handoff_session,netlist,$@,$(HANDOFF_OPENROAD),HANDOFF_ODB=$(CURDIR)/$<)

$(HANDOFF_DIR)/chert_rf.lef: $(HANDOFF_TOP_ODB) scripts/handoff_views.tcl
	$(call handoff_session,lef,$@,$(HANDOFF_OPENROAD),HANDOFF_ODB=$(CURDIR)/$<)

$(HANDOFF_DIR)/chert_rf_pins.rst: $(HANDOFF_TOP_ODB) scripts/pin_order.tcl
	PIN_ORDER_ODB=$(CURDIR)/$< PIN_ORDER_OUTPUT=$(CURDIR)/$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl
	test -s $@

$(HANDOFF_DIR)/chert_lane_pins.rst: $(HANDOFF_LANE_ODB) scripts/pin_order.tcl
	PIN_ORDER_ODB=$(CURDIR)/$< PIN_ORDER_OUTPUT=$(CURDIR)/$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl
	test -s $@

# the block's timing model, both levels flat with their own parasitics, one corner a session
$(addprefix $(HANDOFF_DIR)/chert_rf_,$(addsuffix .lib,$(HANDOFF_CORNERS))): $(HANDOFF_DIR)/chert_rf_%.lib: \
  $(HANDOFF_DIR)/chert_rf.v $(HANDOFF_DIR)/chert_lane.v $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_SPEF) \
  scripts/handoff_views.tcl scripts/handoff_model.sdc
	$(call handoff_session,model,$@,$(HANDOFF_STA),HANDOFF_CORNER=$* \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_LANE_SRAM_LIBS) $(HANDOFF_TOP_SRAM_LIBS)' \
	  HANDOFF_TOP_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/chert_rf.v HANDOFF_LANE_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/chert_lane.v \
	  HANDOFF_TOP_SPEF=$(CURDIR)/$(HANDOFF_TOP_SPEF) HANDOFF_LANE_SPEF=$(CURDIR)/$(HANDOFF_LANE_SPEF) \
	  HANDOFF_MODEL_SDC=$(CURDIR)/scripts/handoff_model.sdc)

# constraints of each mode as sign-off sets them, written out on the final layout
handoff_sdc_environment = HANDOFF_ODB=$(CURDIR)/$(HANDOFF_$(1)_ODB) HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_$(1)_SPEF) \
  HANDOFF_SDC='$(addprefix $(CURDIR)/,$(call handoff_input,$(1)_SDC_$(2)))'

$(foreach mode,$(call handoff_input,TOP_MODES),$(HANDOFF_DIR)/chert_rf_$(mode).sdc): $(HANDOFF_DIR)/chert_rf_%.sdc: \
  $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chert_lane_$(corner).lib) \
  $(foreach mode,$(call handoff_input,TOP_MODES),$(call handoff_input,TOP_SDC_$(mode))) scripts/handoff_views.tcl
	$(call handoff_session,sdc,$@,$(HANDOFF_OPENROAD),$(call handoff_sdc_environment,TOP,$*) \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_TOP_SRAM_LIBS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_BLOCK_LIBS_$(corner)=$(CURDIR)/$(HANDOFF_DIR)/chert_lane_$(corner).lib))

$(foreach mode,$(call handoff_input,LANE_MODES),$(HANDOFF_DIR)/chert_lane_$(mode).sdc): $(HANDOFF_DIR)/chert_lane_%.sdc: \
  $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_SPEF) \
  $(foreach mode,$(call handoff_input,LANE_MODES),$(call handoff_input,LANE_SDC_$(mode))) scripts/handoff_views.tcl
	$(call handoff_session,sdc,$@,$(HANDOFF_OPENROAD),$(call handoff_sdc_environment,LANE,$*) \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_LANE_SRAM_LIBS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_BLOCK_LIBS_$(corner)=))

handoff-revision-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# databases and GDS as signed off, and each level's parasitics from a sign-off run on that database
handoff-revision-copies: handoff-revision-views
	python3 scripts/handoff_files.py signed --signoff $(call handoff_input,LANE_SIGNOFF) --database $(HANDOFF_LANE_ODB)
	python3 scripts/handoff_files.py signed --signoff $(call handoff_input,TOP_SIGNOFF) --database $(HANDOFF_TOP_ODB)
	cp $(HANDOFF_LANE_ODB) $(HANDOFF_DIR)/chert_lane.odb
	cp $(call handoff_input,LANE_GDS) $(HANDOFF_DIR)/chert_lane.gds
	cp $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/chert_rf.odb
	cp $(call handoff_input,TOP_GDS) $(HANDOFF_DIR)/chert_rf.gds
	for corner in slow:SS typical:TT fast:FF; do \
	  cp $(call handoff_input,LANE_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/chert_lane_$${corner%:*}.spef && \
	  cp $(call handoff_input,TOP_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/chert_rf_$${corner%:*}.spef || exit 1; \
	done

handoff-revision-manifest:
	python3 scripts/handoff_files.py manifest --revision $(HANDOFF_REVISION) --folder $(HANDOFF_DIR) $(HANDOFF_FILES)

# Flat timing of both levels from the sign-off parasitics, for the figures. A miss is recorded
# there and does not stop the hand-off, a run that cannot be judged does.
handoff-revision-flat:
	$(foreach mode,$(call handoff_input,TOP_MODES),$(if $(filter-out 1,$(words $(call handoff_input,TOP_SDC_$(mode)))),\
	  $(error flat timing takes one SDC file for mode $(mode), and $(call handoff_input,TOP_CONFIG) names several)))
	python3 scripts/flat_timing.py --top-netlist $(HANDOFF_DIR)/chert_rf.v --lane-netlist $(HANDOFF_DIR)/chert_lane.v \
	  --top-parasitics $(call handoff_input,TOP_SIGNOFF)/parasitics --lane-parasitics $(call handoff_input,LANE_SIGNOFF)/parasitics \
	  $(foreach mode,$(call handoff_input,TOP_MODES),--sdc $(mode)=$(call handoff_input,TOP_SDC_$(mode))) \
	  --jobs $(HANDOFF_THREADS) --timeout $(HANDOFF_TIMEOUT) --out $(HANDOFF_DIR)/flat_timing; \
	  test $$? -le 1

handoff-revision-update:
	test -s $(HANDOFF_DIR)/manifest.tsv || { echo "no manifest in $(HANDOFF_DIR): run make handoff-$(HANDOFF_REVISION)"; exit 1; }
	mkdir -p $(HANDOFF_COMMITTED)/$(HANDOFF_REVISION)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_UPDATED) manifest.tsv) $(HANDOFF_COMMITTED)/$(HANDOFF_REVISION)/

handoff-revision-update-views: handoff-revision-views
	mkdir -p $(HANDOFF_COMMITTED)/$(HANDOFF_REVISION)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_UPDATED)) $(HANDOFF_COMMITTED)/$(HANDOFF_REVISION)/
endif
