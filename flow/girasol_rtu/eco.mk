# ============================================================================
# eco.mk : girasol_rtu steps of the routed-database ECO
# ============================================================================
export ECO_LEVEL_TCL = $(FLOW_SCRIPTS)/top_eco.tcl

# Hold margin of the ECO's buffers in front of port-input endpoints, in ps
# (top_eco.tcl, level_eco_after_hold).
export ECO_PORT_HOLD_MARGIN = 15

# Fix on the final routing's extraction (top_fix.tcl): setup and hold
# margins in ps at SS and FF. Sign-off extracts the same way, so the margins
# cover only the rerouted nets of the fix itself.
export FIX_SETUP_MARGIN = 3
export FIX_HOLD_MARGIN  = 3
# Further hold margin at the tiles' input pins, in ps: the top times a tile
# by its view, and on run P24 the view read +9.8 ps of hold at FF at
# tiles[11].u_tile/ld_ray[136], where flat timing (both netlists, each with
# its own SPEF) read -1.2 ps into the tile's register behind that pin.
export FIX_TILE_HOLD_EXTRA = 12
