# ============================================================================
# Makefile : Girasol-RTU build, from synthesis to placement
# ============================================================================
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
OPENROAD   ?= openroad
BUILD      := $(CURDIR)/build

# The flow's stages of one level share files, so they never run side by side,
# even when this file runs under -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list is given on the command line. Synthesis
# maps to LVT alone, and SLVT enters only through timing repair. Stages run
# through the flow's do- targets, so that this file alone decides what is
# rebuilt and a later stage never synthesizes with the wrong list.
DONT_USE_FLOW  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
DONT_USE_SYNTH = $(DONT_USE_FLOW) *_ASAP7_75t_SL

TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rtu_tile/flow.mk WORK_HOME=$(BUILD)/rtu_tile
TOP_FLOW  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/girasol_rtu/flow.mk WORK_HOME=$(BUILD)/girasol_rtu

TILE_RESULTS = $(BUILD)/rtu_tile/results/asap7/rtu_tile/base
TOP_RESULTS  = $(BUILD)/girasol_rtu/results/asap7/girasol_rtu/base

TILE_RTL = rtl/clock_gate.sv $(sort $(wildcard rtl/fp_*.sv rtl/tile_*.sv)) rtl/rtu_tile.sv
TOP_RTL  = rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/stack_ram.sv \
           $(sort $(wildcard rtl/ctl_*.sv)) rtl/girasol_rtu.sv

PIN_SCRIPTS = flow/scripts/pin_slots.tcl
TOP_SCRIPTS = flow/scripts/top_geometry.tcl

# The detailed router's result depends on its thread count, so each level's
# routing and ECO run at a fixed count whatever NUM_CORES is.
TILE_ROUTE_CORES := 8
TOP_ROUTE_CORES  := 14

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a new checkout or a touched file rebuilds nothing.
# The functional SDC is an input of the tree stage: synthesis copies it and
# placement times with ideal clocks, and the tree stage reads it again before
# the port budgets apply, so a change of constraints alone restarts there.
STAMPS = $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

TILE_FLOORPLAN_IN = $(PIN_SCRIPTS) flow/scripts/tile_outline.tcl flow/scripts/tile_pins.tcl \
                    flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl
TOP_FLOORPLAN_IN  = $(PIN_SCRIPTS) $(TOP_SCRIPTS) flow/scripts/top_outline.tcl flow/scripts/top_pins.tcl flow/scripts/top_south_pins.tcl \
                    flow/scripts/scan_swap.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pdn_pins.tcl \
                    flow/scripts/top_fastroute.tcl

$(eval $(call content_stamp,tile_synth,$(TILE_RTL) flow/rtu_tile/config.mk))
$(eval $(call content_stamp,tile_floorplan,$(TILE_FLOORPLAN_IN)))
$(eval $(call content_stamp,tile_place,flow/scripts/scan_stitch.tcl))
$(eval $(call content_stamp,tile_cts,constraints/rtu_tile/func.sdc flow/rtu_tile/backend.mk flow/scripts/clock_rc.tcl flow/scripts/cts_repair.tcl))
$(eval $(call content_stamp,fill,flow/finish.mk))
$(eval $(call content_stamp,eco,flow/scripts/eco.tcl))
$(eval $(call content_stamp,top_eco,flow/scripts/eco.tcl flow/scripts/top_eco.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_clock_tune.tcl \
                                    flow/scripts/top_port_guides.tcl flow/girasol_rtu/eco.mk))
$(eval $(call content_stamp,top_fix,flow/scripts/top_fix.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_port_guides.tcl flow/girasol_rtu/eco.mk))
$(eval $(call content_stamp,top_drc,flow/scripts/top_drc_fix.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_port_guides.tcl))
$(eval $(call content_stamp,top_clock_eco,flow/scripts/top_clock_eco.tcl flow/scripts/top_fix.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_port_guides.tcl))
$(eval $(call content_stamp,tile_views,flow/scripts/write_views.tcl))
$(eval $(call content_stamp,top_synth,$(TOP_RTL) flow/girasol_rtu/config.mk))
$(eval $(call content_stamp,top_floorplan,$(TOP_FLOORPLAN_IN)))
$(eval $(call content_stamp,top_place,flow/scripts/scan_stitch.tcl))
$(eval $(call content_stamp,top_detail,flow/scripts/place_repair.tcl))
$(eval $(call content_stamp,top_cts,constraints/girasol_rtu/func.sdc flow/girasol_rtu/backend.mk flow/scripts/clock_rc.tcl flow/scripts/cts_repair.tcl \
                                    flow/scripts/top_cts_pre.tcl flow/scripts/top_cts_post.tcl flow/scripts/top_clock_trunk.tcl \
                                    flow/scripts/top_clock_tune.tcl flow/scripts/top_port_registers.tcl))
$(eval $(call content_stamp,top_grt,flow/girasol_rtu/route.mk flow/scripts/top_grt_pre.tcl flow/scripts/top_grt_post.tcl \
                                    flow/scripts/top_port_guides.tcl))
$(eval $(call content_stamp,top_final,flow/girasol_rtu/final.mk flow/scripts/top_final_rc.tcl))

.PHONY: all synth place handoff signoff tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route \
        tile-final tile-views tile-early-views tile-report top-cts top-grt top-route top-final top-views images-routed \
        top-synth top-floorplan top-place top-report flow-ci check-floorplan images clean

all: handoff

synth: tile-synth top-synth

place: tile-place top-place

# ----------------------------------------------------------------------------
# Traversal tile
# ----------------------------------------------------------------------------
tile-synth:     $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place:     $(TILE_RESULTS)/3_place.odb
tile-cts:       $(TILE_RESULTS)/4_cts.odb
tile-grt:       $(TILE_RESULTS)/5_1_grt.odb
tile-route:     $(TILE_RESULTS)/5_route.odb
tile-final:     $(TILE_RESULTS)/6_final.gds
tile-views:     $(TILE_RESULTS)/rtu_tile_typical.lib

$(TILE_RESULTS)/1_synth.odb: $(STAMPS)/tile_synth.md5
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(STAMPS)/tile_floorplan.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(STAMPS)/tile_place.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(STAMPS)/tile_cts.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-5_1_grt

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route

$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_RESULTS)/5_2_route.odb $(STAMPS)/fill.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-5_3_fillcell

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" NUM_CORES=$(TILE_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-5_route.sdc

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-finish do-gds

# Each corner's view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output delays.
# The typical view serves power at TT; its libraries are named here because
# the platform gives the typical corner no list under that name.
TT_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,\
            $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

$(TILE_RESULTS)/rtu_tile_slow.lib: $(TILE_RESULTS)/6_final.gds $(STAMPS)/tile_views.md5
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=6_final CORNERS=fast \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=6_final CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow run

$(TILE_RESULTS)/rtu_tile_typical.lib: $(TILE_RESULTS)/rtu_tile_slow.lib
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=6_final CORNERS=typical \
	  TYPICAL_LIB_FILES="$(TT_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_typical run

# Early views: written from the tile's tree database, so that the top can be
# synthesized, placed, given its tree and routed while the tile routes. The
# routed views replace them from the top's ECO stage on, where the top is
# timed again on the routed tile; the abstract must then be the same on every
# routing layer (flow/scripts/compare_abstracts.py), or the top is stale.
TILE_EARLY = $(BUILD)/rtu_tile/views_early

$(TILE_EARLY)/rtu_tile_typical.lib: $(TILE_RESULTS)/4_cts.odb $(STAMPS)/tile_views.md5
	for corner in fast slow; do \
	  $(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=4_cts CORNERS=$$corner VIEWS_DIR=$(TILE_EARLY) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=early_views_$$corner run || exit 1; \
	done
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=4_cts CORNERS=typical VIEWS_DIR=$(TILE_EARLY) \
	  TYPICAL_LIB_FILES="$(TT_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=early_views_typical run

tile-early-views: $(TILE_EARLY)/rtu_tile_typical.lib

$(BUILD)/rtu_tile/abstract.match: $(TILE_EARLY)/rtu_tile_typical.lib $(TILE_RESULTS)/rtu_tile_typical.lib \
                                  flow/scripts/compare_abstracts.py
	python3 flow/scripts/compare_abstracts.py $(TILE_EARLY)/rtu_tile.lef $(TILE_RESULTS)/rtu_tile.lef > $@.new
	mv $@.new $@

tile-report: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" REPORT_STAGE=3_place CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_slow run

# ----------------------------------------------------------------------------
# Top with sixteen tiles and the stack SRAM
# ----------------------------------------------------------------------------
top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds
top-views:     $(TOP_RESULTS)/girasol_rtu_typical.lib

$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/top_synth.md5 $(TILE_EARLY)/rtu_tile_typical.lib
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top_floorplan.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top_place.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(STAMPS)/top_detail.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/scripts/place_repair.tcl \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_grt.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_2_route.odb $(STAMPS)/fill.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" do-5_3_fillcell

$(TOP_RESULTS)/5_4_eco_done.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(STAMPS)/top_eco.md5 $(BUILD)/rtu_tile/abstract.match
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_OUT=5_4_eco_done.odb RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run

# The fix on the final routing's extraction (top_fix.tcl), and the routing
# of what it changed, in two rounds: the second judges the first one's cells
# on their own routed wires.
$(TOP_RESULTS)/5_5_fix_done.odb: $(TOP_RESULTS)/5_4_eco_done.odb $(STAMPS)/top_fix.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  FIX_PREFIX=5_5_fix FIX_IN=5_4_eco_done.odb FIX_OUT=5_5_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_fix.tcl RUN_LOG_NAME_STEM=5_5_fix run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_PREFIX=5_5_fix ECO_ROUTE_OUT=5_5_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_5_fix_route run

$(TOP_RESULTS)/5_6_fix_done.odb: $(TOP_RESULTS)/5_5_fix_done.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  FIX_PREFIX=5_6_fix FIX_IN=5_5_fix_done.odb FIX_OUT=5_6_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_fix.tcl RUN_LOG_NAME_STEM=5_6_fix run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_PREFIX=5_6_fix ECO_ROUTE_OUT=5_6_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_6_fix_route run

# The clock ECO (top_clock_eco.tcl: useful skew and clock-pin slew) on the
# fix's routed database, and the routing of what it changed.
$(TOP_RESULTS)/5_7_clock_done.odb: $(TOP_RESULTS)/5_6_fix_done.odb $(STAMPS)/top_clock_eco.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_eco.tcl RUN_LOG_NAME_STEM=5_7_clock run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_PREFIX=5_7_clock ECO_ROUTE_OUT=5_7_clock_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_7_clock_route run

# A third fix round (top_fix.tcl) on the clock ECO's routing: the clock nets
# that it routed again move the arrival of their subtrees.
$(TOP_RESULTS)/5_8_fix_done.odb: $(TOP_RESULTS)/5_7_clock_done.odb $(STAMPS)/top_fix.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  FIX_PREFIX=5_8_fix FIX_IN=5_7_clock_done.odb FIX_OUT=5_8_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_fix.tcl RUN_LOG_NAME_STEM=5_8_fix run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_PREFIX=5_8_fix ECO_ROUTE_OUT=5_8_fix_done.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_8_fix_route run

# A marker that the third round's routing leaves (top_drc_fix.tcl): the
# nearest cell on its net moves a few sites into the fill, and its nets are
# routed again.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_8_fix_done.odb $(STAMPS)/top_drc.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  DRC_PREFIX=5_9_drc DRC_IN=5_8_fix_done.odb DRC_OUT=5_route.odb \
	  DRC_MARKERS=$(BUILD)/girasol_rtu/reports/asap7/girasol_rtu/base/5_8_fix_drc.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_drc_fix.tcl RUN_LOG_NAME_STEM=5_9_drc run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) NUM_CORES=$(TOP_ROUTE_CORES) \
	  ECO_ROUTE_PREFIX=5_9_drc ECO_ROUTE_OUT=5_route.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_9_drc_route run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top_final.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) do-finish do-gds

$(TOP_RESULTS)/girasol_rtu_slow.lib: $(TOP_RESULTS)/6_final.gds $(STAMPS)/tile_views.md5
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) ABSTRACT_SOURCE=6_final CORNERS=fast \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) ABSTRACT_SOURCE=6_final CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow run

$(TOP_RESULTS)/girasol_rtu_typical.lib: $(TOP_RESULTS)/girasol_rtu_slow.lib
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" TILE_VIEWS=$(TILE_RESULTS) ABSTRACT_SOURCE=6_final CORNERS=typical \
	  TYPICAL_LIB_FILES="$(TT_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(TILE_RESULTS)/rtu_tile_typical.lib" \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_typical run

top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" REPORT_STAGE=3_place CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=placed_slow run

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------
HANDOFF = $(BUILD)/handoff
SIGNOFF_CORES ?= 8

include flow/handoff.mk

handoff: $(HANDOFF_DIR)/manifest.csv

# Each level is judged once it is built: under make -j3 the tile's sign-off
# runs while the top is still routed (the top's waits for it), and the
# top's runs beside the hand-off views and the own checks (it reads the level's results, not the views).
# Every step runs and writes its exit status, and the target fails if any of
# them failed. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS      ?=
TILE_SIGNOFF_CORES ?= 4
VERDICTS            = $(BUILD)/verdicts

.PHONY: signoff signoff-tile signoff-top signoff-own
signoff-tile: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/rtu_tile
	@$(SIGNOFF) run signoff/rtu_tile.toml -j $(TILE_SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/rtu_tile

# The top's check 'levels' reads the tile's own run, which empties its
# folder when it starts: the top is judged after the tile. In run P28 the
# two ran side by side and levels failed ('no run of its own has judged
# this GDS'); run alone afterwards on the same GDS, it passed.
signoff-top: $(TOP_RESULTS)/6_final.gds $(TILE_RESULTS)/rtu_tile_typical.lib signoff-tile
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/girasol_rtu
	@$(SIGNOFF) run signoff/girasol_rtu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/girasol_rtu

signoff-own: handoff
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/own-checks
	@$(MAKE) --no-print-directory own-checks NETLIST="$(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v"; \
	  echo $$? > $(VERDICTS)/own-checks

signoff: signoff-tile signoff-top signoff-own
	@failed=""; \
	for step in rtu_tile girasol_rtu own-checks; do \
	  [ "$$(cat $(VERDICTS)/$$step 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# The keep-outs are judged on the legal placement: the stitch puts the scan
# output's port buffer at its pin, outside the core, until legalisation.
flow-ci: $(TILE_RESULTS)/3_place.odb
	LEVEL=rtu_tile STAGE=3_place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(TILE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	LEVEL=rtu_tile STAGE=3_place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=girasol_rtu STAGE=3_place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Pictures are rendered headless and reduced to a 16-colour palette.
images: $(TILE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	mkdir -p runs $(BUILD)/images
	IMAGE_ODB=$(TILE_RESULTS)/3_place.odb IMAGE_FILE=$(BUILD)/images/rtu_tile_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/layout_image.tcl
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(BUILD)/images/girasol_rtu_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/layout_image.tcl
	convert $(BUILD)/images/rtu_tile_place.png -colors 16 png8:runs/rtu_tile_place.png
	convert $(BUILD)/images/girasol_rtu_place.png -colors 16 png8:runs/girasol_rtu_place.png

images-routed: $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	mkdir -p runs $(BUILD)/images
	for level in rtu_tile girasol_rtu; do \
	  IMAGE_ODB=$(BUILD)/$$level/results/asap7/$$level/base/6_final.odb IMAGE_FILE=$(BUILD)/images/$${level}_route.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/scripts/routed_image.tcl || exit 1; \
	  convert $(BUILD)/images/$${level}_route.png -resize 50% -colors 16 png8:runs/$${level}_route.png || exit 1; \
	done

include scripts/checks.mk
include ci.mk

clean:
	rm -rf $(BUILD)/rtu_tile $(BUILD)/girasol_rtu
