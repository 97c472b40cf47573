# ============================================================================
# route.mk : girasol_rtu settings of global and detailed routing
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl

# Setup misses left after the tree sit on port paths that the clock skew at
# the port registers decides, which repair cannot fix, so repair at global
# route works on the worst 5% of endpoints and skips its last pass.
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP  = 1

# Repair at global route walked the top's nets at about 1,000 a minute with
# incremental routing (run P10), so it is skipped here: the tree stage repairs
# on placement estimates and the ECO stage repairs on the routed extraction.
export SKIP_INCREMENTAL_REPAIR = 1
