# ============================================================================
# top_final_rc.tcl : M8 and M9 resistance for the final report
# ============================================================================

# The platform's setRC.tcl gives M8 and M9 no resistance, and the IR analysis
# of the final report stops on the top's straps there (PSM-0021). The values
# follow the platform's other layers in unit and are those of the kit's
# extraction rules for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
