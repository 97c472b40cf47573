# ============================================================================
# checks.mk : the project's own checks beside signoff
# ============================================================================
PYTHON ?= python3

CHECK_TILE_RESULTS ?= build/rtu_tile/results/asap7/rtu_tile/base
CHECK_TOP_RESULTS  ?= build/girasol_rtu/results/asap7/girasol_rtu/base
CHECK_TILE_REPORTS ?= build/rtu_tile/reports/asap7/rtu_tile/base
CHECK_CASES        := tests/cases/checks

# The furthest flow stage of a level that exists. With none, the final
# database is named, so that the check reports it as missing.
furthest_stage = $(firstword $(wildcard $(addprefix $(1)/,$(2))) $(1)/$(firstword $(2)))
ALL_STAGES     = 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_synth.odb
PLACED_STAGES  = 6_final.odb 5_route.odb 4_cts.odb 3_place.odb
SCAN_STAGES    = $(PLACED_STAGES) 3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# four-state reset: RTL always, and NETLIST (top and tile netlists) when set
NETLIST ?=

# Vt mix: one database or netlist for each level
VT_INPUTS ?= $(call furthest_stage,$(CHECK_TILE_RESULTS),$(ALL_STAGES)) \
             $(call furthest_stage,$(CHECK_TOP_RESULTS),$(ALL_STAGES))

# register file: hierarchical synthesis statistics and the routed tile with
# its parasitics
REGFILE_STAT     ?= $(CHECK_TILE_REPORTS)/synth_stat.txt
REGFILE_DATABASE ?= $(CHECK_TILE_RESULTS)/6_final.odb
REGFILE_SPEF     ?= $(CHECK_TILE_RESULTS)/6_final.spef

# scan shift: chains are stitched after global placement
SCAN_TILE ?= $(call furthest_stage,$(CHECK_TILE_RESULTS),$(SCAN_STAGES))
SCAN_TOP  ?= $(call furthest_stage,$(CHECK_TOP_RESULTS),$(SCAN_STAGES))

# idle power: top and tile databases, with each level's routed parasitics
# once its final database has them (placement estimates until then), given
# as POWER_SPEF = "--spef FILE OWNER ..." ('' for the top, rtu_tile for the tile)
POWER_TOP  ?= $(call furthest_stage,$(CHECK_TOP_RESULTS),$(PLACED_STAGES))
POWER_TILE ?= $(call furthest_stage,$(CHECK_TILE_RESULTS),$(PLACED_STAGES))
routed_spef = $(if $(filter %/6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.spef))
POWER_SPEF ?= $(foreach spef,$(call routed_spef,$(POWER_TOP)),--spef $(spef) '') \
              $(foreach spef,$(call routed_spef,$(POWER_TILE)),--spef $(spef) rtu_tile)

# flat timing: routed netlists and parasitics of both levels
FLAT_TOP       ?= $(CHECK_TOP_RESULTS)/6_final.v
FLAT_TILE      ?= $(CHECK_TILE_RESULTS)/6_final.v
FLAT_TOP_SPEF  ?= $(CHECK_TOP_RESULTS)/6_final.spef
FLAT_TILE_SPEF ?= $(CHECK_TILE_RESULTS)/6_final.spef

.PHONY: own-checks check-fourstate check-vt check-regfile check-scan check-idle-power check-flat-timing \
        check-scripts-fail

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-fourstate:
	$(PYTHON) scripts/check_fourstate.py
	$(if $(strip $(NETLIST)),$(PYTHON) scripts/check_fourstate.py --netlist $(NETLIST))

check-vt:
	$(PYTHON) scripts/check_vt.py $(VT_INPUTS)

check-regfile:
	$(PYTHON) scripts/check_regfile.py --stat $(REGFILE_STAT) --database $(REGFILE_DATABASE) --spef $(REGFILE_SPEF)

check-scan:
	@status=0; \
	$(PYTHON) scripts/check_scan.py --chains 1 $(SCAN_TILE) || status=1; \
	$(PYTHON) scripts/check_scan.py --chains 17 $(SCAN_TOP) $(SCAN_TILE) || status=1; \
	exit $$status

check-idle-power:
	$(PYTHON) scripts/check_idle_power.py $(POWER_TOP) $(POWER_TILE) $(POWER_SPEF)

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_TOP) $(FLAT_TILE) --top-spef $(FLAT_TOP_SPEF) \
	  --tile-spef $(FLAT_TILE_SPEF)

# Every check runs, and the target fails if any of them failed.
OWN_CHECKS = check-fourstate check-vt check-regfile check-scan check-idle-power check-flat-timing

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# The checks' own failure
# ----------------------------------------------------------------------------
# Each script must fail on its bad input, and for the reason given.
expect_fail = output=$$($(2) 2>&1); status=$$?; echo "$$output" | grep '^CHECK'; \
  if [ $$status -eq 0 ] || ! echo "$$output" | grep -q '^CHECK $(1) FAIL.*$(3)'; then \
    echo "check-scripts-fail: $(1) did not fail on its bad input"; exit 1; \
  fi

# a one-tile top for flat timing
FLAT_CASE = $(CHECK_CASES)/flat_top.v $(CHECK_CASES)/flat_tile.v --top-spef $(CHECK_CASES)/flat_top.spef \
            --sdc $(CHECK_CASES)/flat.sdc --top flat_top --tiles 1

check-scripts-fail:
	@$(call expect_fail,fourstate,$(PYTHON) scripts/check_fourstate.py \
	  --netlist $(CHECK_CASES)/fourstate_unreset.v,leaf_valid)
	@$(call expect_fail,vt,$(PYTHON) scripts/check_vt.py $(CHECK_CASES)/vt_slvt_heavy.v,50.0%)
	@$(call expect_fail,vt,$(PYTHON) scripts/check_vt.py $(CHECK_CASES)/vt_top_only.v,no input for vt_tile)
	@$(call expect_fail,regfile,$(PYTHON) scripts/check_regfile.py --stat $(CHECK_CASES)/regfile_flat_stat.txt \
	  --database $(CHECK_CASES)/none.odb,hierarchy is missing)
	@$(call expect_fail,regfile,$(PYTHON) scripts/check_regfile.py --stat $(CHECK_CASES)/regfile_slow_stat.txt \
	  --database $(CHECK_CASES)/regfile_slow.v --spef $(CHECK_CASES)/regfile_slow.spef \
	  --sdc $(CHECK_CASES)/regfile_slow.sdc --top regfile_slow,worst read path -)
	@$(call expect_fail,regfile,$(PYTHON) scripts/check_regfile.py --stat $(CHECK_CASES)/regfile_slow_stat.txt \
	  --database $(CHECK_CASES)/regfile_slow.v --spef $(CHECK_CASES)/flat_tile.spef \
	  --sdc $(CHECK_CASES)/regfile_slow.sdc --top regfile_slow,drivers without parasitics)
	@$(call expect_fail,scan,$(PYTHON) scripts/check_scan.py $(CHECK_CASES)/scan_unshifted.v,failed: chain 0)
	@$(call expect_fail,scan,$(PYTHON) scripts/check_scan.py $(CHECK_CASES)/scan_sync_end.v,synchronizer first stage)
	@$(call expect_fail,idle-power,$(PYTHON) scripts/check_idle_power.py $(CHECK_CASES)/power_busy_idle.v \
	  --top power_busy_idle --scope power_busy_tb/dut --sdc $(CHECK_CASES)/power_busy_idle.sdc \
	  --captures $(CHECK_CASES)/power_busy_idle.vcd $(CHECK_CASES)/power_busy_idle.vcd,100.0% of full load)
	@$(call expect_fail,idle-power,$(PYTHON) scripts/check_idle_power.py $(CHECK_CASES)/power_gate_open.v \
	  --top power_gate_open --scope power_gate_tb/dut --sdc $(CHECK_CASES)/power_gate_open.sdc \
	  --captures $(CHECK_CASES)/power_gate_open_workload.vcd $(CHECK_CASES)/power_gate_open_idle.vcd,pass the clock)
	@$(call expect_fail,flat-timing,$(PYTHON) scripts/check_flat_timing.py $(FLAT_CASE) \
	  --tile-spef $(CHECK_CASES)/flat_tile.spef,hold fails)
	@$(call expect_fail,flat-timing,$(PYTHON) scripts/check_flat_timing.py $(FLAT_CASE) \
	  --tile-spef $(CHECK_CASES)/flat_tile_stale.spef,nets unannotated)
	@$(call expect_fail,abstract,$(PYTHON) flow/scripts/compare_abstracts.py $(CHECK_CASES)/abstract_early.lef \
	  $(CHECK_CASES)/abstract_moved.lef,pins differ)
	@$(PYTHON) flow/scripts/compare_abstracts.py $(CHECK_CASES)/abstract_early.lef $(CHECK_CASES)/abstract_implant.lef
	@echo "check-scripts-fail: every script failed on its bad input"
