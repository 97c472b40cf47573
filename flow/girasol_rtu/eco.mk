# ============================================================================
# eco.mk : girasol_rtu steps of the routed-database ECO
# ============================================================================
export ECO_LEVEL_TCL = $(FLOW_SCRIPTS)/top_eco.tcl
