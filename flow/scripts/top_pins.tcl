# ============================================================================
# top_pins.tcl : top pins by interface edge
# ============================================================================

source [file join [file dirname [info script]] pin_slots.tcl]
source [file join [file dirname [info script]] top_geometry.tcl]
source [file join [file dirname [info script]] top_south_pins.tcl]

set block    [ord::get_db_block]
set geometry [top_geometry]
set micron   [dict get $geometry micron]
set die      [$block getDieArea]
set gap      [expr {round(1.0 * $micron)}]

# ----------------------------------------------------------------------------
# West: node cache, on M4 and M6 across the spine
# ----------------------------------------------------------------------------
set low  [expr {[dict get $geometry spine_low] + $gap}]
set high [expr {[dict get $geometry spine_high] - $gap}]
set west {node_valid node_slot node_data node_ready nreq_ready nreq_valid nreq_slot nreq_addr}
place_on_slots [ordered_ports $west] [concat [edge_slots M4 $low $high] [edge_slots M6 $low $high]] west

# ----------------------------------------------------------------------------
# East: triangle unit, on M4 and M6 across the spine
# ----------------------------------------------------------------------------
set east {leaf_ready leaf_valid leaf_data upd_valid upd_data}
place_on_slots [ordered_ports $east] [concat [edge_slots M4 $low $high] [edge_slots M6 $low $high]] east

# ----------------------------------------------------------------------------
# South: shader core, register port, clocks and test, on M7 over the south
# tiles across the middle half of the edge, with clk at the centre
# ----------------------------------------------------------------------------
# top_pdn.tcl places these pins again once the grid is built, on the slots
# whose M7 track no via stack of the grid crosses (slots_clear_of_grid).
place_on_slots [ordered_ports [top_south_ports]] [top_south_slots] south

check_all_placed
