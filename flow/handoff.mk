# ============================================================================
# handoff.mk : hand-off views of both levels for GPU integration
# ============================================================================
# Work folders, output folder and run names may be given on the command line,
# so that the views of a copied database are built without touching the flow.
HANDOFF_DIR       ?= $(HANDOFF)
HANDOFF_TILE_WORK ?= $(BUILD)/rtu_tile
HANDOFF_TOP_WORK  ?= $(BUILD)/girasol_rtu
HANDOFF_TILE_RUN  ?= unnamed
HANDOFF_TOP_RUN   ?= unnamed

HANDOFF_TILE_RESULTS = $(HANDOFF_TILE_WORK)/results/asap7/rtu_tile/base
HANDOFF_TOP_RESULTS  = $(HANDOFF_TOP_WORK)/results/asap7/girasol_rtu/base

# The top is timed on the tile views that it was finished with.
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_RESULTS)

HANDOFF_CHECK   = $(HANDOFF_DIR)/check
HANDOFF_STAMPS  = $(HANDOFF_DIR)/stamps
HANDOFF_CORNERS = slow fast typical
HANDOFF_SRAM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_SCRIPTS = $(CURDIR)/flow/scripts
handoff_space  := $(subst ,, )
handoff_comma  := ,

.PHONY: handoff-views handoff-check check-timing-models-fail

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each session reads a level's final database where it lies and keeps its
# log under the hand-off folder. The typical corner gets its libraries here,
# the top's with the SRAM and the tile's typical view.
handoff_session = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/flow.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) \
                  RESULTS_DIR=$(2) DONT_USE_CELLS="$(DONT_USE_FLOW)"

HANDOFF_SESSION_rtu_tile    = $(call handoff_session,rtu_tile,$(HANDOFF_TILE_RESULTS)) \
                              TYPICAL_LIB_FILES="$(TT_LIBS)"
HANDOFF_SESSION_girasol_rtu = $(call handoff_session,girasol_rtu,$(HANDOFF_TOP_RESULTS)) \
                              TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
                              TYPICAL_LIB_FILES="$(TT_LIBS) $(HANDOFF_SRAM) $(HANDOFF_TILE_VIEWS)/rtu_tile_typical.lib"

# Content stamps of the scripts, kept with the views
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).md5: FORCE
	@mkdir -p $(HANDOFF_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call handoff_stamp,views,flow/scripts/write_views.tcl flow/scripts/handoff_views.tcl))
$(eval $(call handoff_stamp,sta,flow/scripts/handoff_sta.tcl))
$(eval $(call handoff_stamp,sdc,flow/scripts/handoff_sdc.tcl))
$(eval $(call handoff_stamp,gds,flow/scripts/handoff_gds.py))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) its results folder, $(3) what its views also wait for,
# $(4) blocks that its GDS must hold (NAME=GDS, or NAME=- for no layout).
# A level's sessions run one after another, each waiting for the last.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The final database, netlist and parasitics are written before the GDS,
# which alone has a rule in the flow.
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $(2)/6_final.spef $$@

# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes slow delays. The clock tree
# paths count the tiles' own trees (handoff_views.tcl).
$(HANDOFF_DIR)/$(1)/$(1)_slow.lib: $(2)/6_final.gds $(HANDOFF_STAMPS)/views.md5 \
                                   constraints/$(1)/func.sdc $(3)
	$$(HANDOFF_SESSION_$(1)) ABSTRACT_SOURCE=6_final CORNERS=slow VIEWS_DIR=$$(@D) \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_slow run

$(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib
	$$(HANDOFF_SESSION_$(1)) ABSTRACT_SOURCE=6_final CORNERS=fast VIEWS_DIR=$$(@D) \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_fast run

$(HANDOFF_DIR)/$(1)/$(1)_typical.lib: $(HANDOFF_DIR)/$(1)/$(1)_fast.lib
	$$(HANDOFF_SESSION_$(1)) ABSTRACT_SOURCE=6_final CORNERS=typical VIEWS_DIR=$$(@D) \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_typical run

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_typical.lib
	test -s $$@ && touch $$@

# Boundary timing of the routed database, one corner a session
$(HANDOFF_CHECK)/$(1)_slow_sta.csv: $(HANDOFF_DIR)/$(1)/$(1)_typical.lib $(HANDOFF_STAMPS)/sta.md5
	@mkdir -p $$(@D)
	$$(HANDOFF_SESSION_$(1)) CORNERS=slow HANDOFF_STA_CSV=$$@.new \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sta.tcl RUN_LOG_NAME_STEM=handoff_sta_slow run
	mv $$@.new $$@

$(HANDOFF_CHECK)/$(1)_fast_sta.csv: $(HANDOFF_CHECK)/$(1)_slow_sta.csv
	$$(HANDOFF_SESSION_$(1)) CORNERS=fast HANDOFF_STA_CSV=$$@.new \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sta.tcl RUN_LOG_NAME_STEM=handoff_sta_fast run
	mv $$@.new $$@

$(HANDOFF_CHECK)/$(1)_typical_sta.csv: $(HANDOFF_CHECK)/$(1)_fast_sta.csv
	$$(HANDOFF_SESSION_$(1)) CORNERS=typical HANDOFF_STA_CSV=$$@.new \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sta.tcl RUN_LOG_NAME_STEM=handoff_sta_typical run
	mv $$@.new $$@

# Constraints of each mode with their reference registers, read with the
# flow's corners; the functional session writes the netlist with supply pins.
$(HANDOFF_DIR)/$(1)/$(1)_func.sdc: $(HANDOFF_CHECK)/$(1)_typical_sta.csv constraints/$(1)/func.sdc \
                                   $(HANDOFF_STAMPS)/sdc.md5
	$$(HANDOFF_SESSION_$(1)) HANDOFF_SDC=$(CURDIR)/constraints/$(1)/func.sdc HANDOFF_SDC_OUT=$$@.new \
	  HANDOFF_PG_NETLIST=$$(@D)/$(1)_pg.v RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_func run
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/$(1)_pg.v: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc
	test -s $$@ && touch $$@

$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc constraints/$(1)/shift.sdc
	$$(HANDOFF_SESSION_$(1)) HANDOFF_SDC=$(CURDIR)/constraints/$(1)/shift.sdc HANDOFF_SDC_OUT=$$@.new \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift run
	mv $$@.new $$@

$(HANDOFF_CHECK)/$(1)_gds.txt: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_STAMPS)/gds.md5 \
                               $(patsubst -,,$(foreach block,$(4),$(lastword $(subst =, ,$(block)))))
	@mkdir -p $$(@D)
	klayout -b -r $(HANDOFF_SCRIPTS)/handoff_gds.py -rd gds=$$< -rd top=$(1) \
	  -rd blocks=$(subst $(handoff_space),$(handoff_comma),$(strip $(4))) -rd out=$$@.new
	mv $$@.new $$@

HANDOFF_FILES += $(foreach name,$(1).gds $(1).lef $(1).v $(1)_pg.v $(1).spef $(1)_func.sdc $(1)_shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib),$(HANDOFF_DIR)/$(1)/$(name))
HANDOFF_MODELS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
                    $(HANDOFF_CHECK)/$(1)_$(corner)_sta.csv)
HANDOFF_REPORTS += $(HANDOFF_CHECK)/$(1)_gds.txt
endef

$(eval $(call handoff_level,rtu_tile,$(HANDOFF_TILE_RESULTS),,))
$(eval $(call handoff_level,girasol_rtu,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TILE_VIEWS)/rtu_tile_typical.lib,\
  rtu_tile=$(HANDOFF_DIR)/rtu_tile/rtu_tile.gds fakeram_256x64=-))

# ----------------------------------------------------------------------------
# Liberty against STA, and the manifest
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/timing_models.txt: $(HANDOFF_MODELS) scripts/check_timing_models.py
	python3 scripts/check_timing_models.py --table $@.new $(HANDOFF_MODELS)
	mv $@.new $@

# Written afresh by every run, so that it names the commit of the run.
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF_DIR)/timing_models.txt FORCE
	python3 flow/scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  --level rtu_tile $(HANDOFF_TILE_RESULTS) $(HANDOFF_TILE_RUN) \
	  --level girasol_rtu $(HANDOFF_TOP_RESULTS) $(HANDOFF_TOP_RUN)

handoff-views: $(HANDOFF_FILES)

handoff-check: $(HANDOFF_DIR)/timing_models.txt $(HANDOFF_REPORTS)

# The comparison must fail on a fast model that carries slow delays, and on
# an STA table that is not there.
check-timing-models-fail:
	@$(call expect_fail,timing-models,python3 scripts/check_timing_models.py \
	  $(CHECK_CASES)/timing_model_slow_delays.lib $(CHECK_CASES)/timing_model_fast_sta.csv,differs by)
	@$(call expect_fail,timing-models,python3 scripts/check_timing_models.py \
	  $(CHECK_CASES)/timing_model_slow_delays.lib $(CHECK_CASES)/none.csv,missing input)
	@echo "check-timing-models-fail: the comparison failed on both bad inputs"
