# ============================================================================
# top_pdn_pins.tcl : the south pins again, once the grid is built
# ============================================================================

# Runs after pdngen (POST_PDN_TCL). The south pins are placed again on the
# M7 tracks that no grid shape crosses between the die edge and 16 um into
# the spine, where the port registers stand: over the south tiles the via
# stacks from the M8 mesh to the tiles' M5 strap pins land on M7.
source [file join [file dirname [info script]] top_geometry.tcl]
set geometry [top_geometry]
set micron   [dict get $geometry micron]
source [file join [file dirname [info script]] pin_slots.tcl]
source [file join [file dirname [info script]] top_south_pins.tcl]
set south_ports [ordered_ports [top_south_ports]]
set south_all   [top_south_slots]
set south_clear [slots_clear_of_grid $south_all \
  [expr {[dict get $geometry spine_low] + round(16.0 * $micron)}]]
if {[llength $south_clear] < [llength $south_ports]} {
  utl::error FLW 944 "top_pdn_pins: [llength $south_ports] south ports but [llength $south_clear] M7 slots clear of the grid"
}
place_on_slots $south_ports $south_clear south
utl::info FLW 945 "top_pdn_pins: [llength $south_ports] south pins placed on [llength $south_clear] of [llength $south_all] M7 slots clear of the grid"
