# ============================================================================
# ci.mk : continuous-integration checks
# ============================================================================
CI_LOG   := $(BUILD)/ci
CI_CORES ?= 7
SIGNOFF  ?= signoff
comma    := ,
FUNCTION := lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage

.PHONY: ci ci-function-top ci-function-tile ci-model ci-flow ci-top-synth ci-early-tile ci-early-top ci-own

# Each step writes its verdict to build/ci/NAME.status. The function runs and
# the flow share the machine: one signoff run at a time beside one flow run.
ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	-$(MAKE) --no-print-directory ci-model
	-$(MAKE) --no-print-directory -j 2 ci-function-top ci-flow
	-$(MAKE) --no-print-directory -j 2 ci-function-tile ci-early-top
	-$(MAKE) --no-print-directory ci-early-tile
	-$(MAKE) --no-print-directory ci-own
	@passed=$$(grep -lx pass $(CI_LOG)/*.status | wc -l); \
	 failed=$$(grep -Lx pass $(CI_LOG)/*.status | wc -l); \
	 for file in $$(grep -Lx pass $(CI_LOG)/*.status); do echo "ci: failed $$(basename $$file .status)"; done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -eq 7

# verdict of one step: pass when the command exits 0
ci_step = ( $(2) ) > $(CI_LOG)/$(1).log 2>&1 && echo pass > $(CI_LOG)/$(1).status \
          || { echo fail > $(CI_LOG)/$(1).status; tail -40 $(CI_LOG)/$(1).log; }

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage at both levels
# ----------------------------------------------------------------------------
ci-function-top:
	@$(call ci_step,function_top,$(SIGNOFF) run signoff/girasol_rtu.toml --only $(FUNCTION) -j $(CI_CORES))
	@tail -3 $(CI_LOG)/function_top.log

ci-function-tile:
	@$(call ci_step,function_tile,$(SIGNOFF) run signoff/rtu_tile.toml --only $(FUNCTION) -j $(CI_CORES))
	@tail -3 $(CI_LOG)/function_tile.log

ci-model:
	@$(call ci_step,model,python3 -m unittest discover -s model)
	@tail -3 $(CI_LOG)/model.log

# ----------------------------------------------------------------------------
# Flow: the tile through placement with its floorplan check, then its views
# and the top's synthesis for the early constraint runs
# ----------------------------------------------------------------------------
ci-flow:
	@$(call ci_step,flow,$(MAKE) --no-print-directory flow-ci && $(MAKE) --no-print-directory ci-top-synth)
	@tail -3 $(CI_LOG)/flow.log

# The top's synthesis reads the tile's views. CI stops the tile at placement,
# so its views are written from the placed database, one corner a session,
# also as the top's early views, and the top is synthesized by the flow directly, outside the dependency
# chain of the routed tile.
ci-top-synth: $(TILE_RESULTS)/3_place.odb
	for corner in fast slow; do \
	  $(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=3_place CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	$(TILE_FLOW) DONT_USE_CELLS="$(DONT_USE_FLOW)" ABSTRACT_SOURCE=3_place CORNERS=typical \
	  TYPICAL_LIB_FILES="$(TT_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_typical run
	mkdir -p $(TILE_EARLY)
	cp $(TILE_RESULTS)/rtu_tile.lef $(TILE_RESULTS)/rtu_tile_fast.lib $(TILE_RESULTS)/rtu_tile_slow.lib \
	  $(TILE_RESULTS)/rtu_tile_typical.lib $(TILE_EARLY)/
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

ci-early-tile:
	@$(call ci_step,early_tile,$(SIGNOFF) run signoff/rtu_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES))
	@tail -3 $(CI_LOG)/early_tile.log

ci-early-top:
	@$(call ci_step,early_top,$(SIGNOFF) run signoff/girasol_rtu.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_CORES))
	@tail -3 $(CI_LOG)/early_top.log

# ----------------------------------------------------------------------------
# The project's own scripts, each seen failing on its bad input
# ----------------------------------------------------------------------------
ci-own:
	@$(call ci_step,own,$(MAKE) --no-print-directory check-scripts-fail check-timing-models-fail check-fourstate)
	@tail -3 $(CI_LOG)/own.log
