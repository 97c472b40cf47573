# ============================================================================
# final.mk : girasol_rtu settings of the final report
# ============================================================================
# The platform gives M8 and M9 no resistance, so the final report's IR
# analysis stops on the top's M8 and M9 straps (PSM-0021) until they have it.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl

# The tiles enter the GDS merge as the routed tile's own GDS.
export ADDITIONAL_GDS += $(PROJECT_DIR)/build/rtu_tile/results/asap7/rtu_tile/base/6_final.gds
