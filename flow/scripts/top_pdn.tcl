# ============================================================================
# top_pdn.tcl : spine grid, M8 and M9 mesh, tile and SRAM connections
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the block supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# ----------------------------------------------------------------------------
# Spine rails and straps
# ----------------------------------------------------------------------------
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

# M6 straps cover only the spine band, counted from the core bottom.
set geometry [top_geometry]
set micron   [dict get $geometry micron]
set core     [[ord::get_db_block] getCoreArea]
set m6_pitch 4.32
set m6_first [expr {([dict get $geometry spine_low] - [$core yMin]) / double($micron) + 1.5}]
set m6_count [expr {int(([dict get $geometry spine_high] - [dict get $geometry spine_low]) / double($micron) / $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $m6_first -number_of_straps $m6_count

# ----------------------------------------------------------------------------
# Block mesh
# ----------------------------------------------------------------------------
# M8 at a 5.4 um pitch a net: sign-off's IR analysis puts each tile's current
# on the middle of its M5 straps, and the drop is then the strap's run to the
# nearest stack. At a 10.8 um pitch run P24 read 2.11% at tile 15 (limit 2%,
# 17.25 mW a tile); on P23's floorplan with the tiles' current alone the drop
# read 2.05% at 10.8 um, 1.57% at 7.2 um and 1.26% at 5.4 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# M6 and M8 run the same way, so the spine straps reach the mesh through M5
# via stacks where M5 crosses M8. A full stack spans the 1.6 um strap and
# its M6 and M7 landings block the horizontal tracks beneath every M8 strap,
# so the stacks are cut to two rows. pdngen's default arrays put the 32 nm V6
# and V7 cuts 34 nm apart, against the 45 nm that the kit's rules V6.S and
# V7.S ask, so the cuts are pitched at 80 nm (two by two on a 120 nm strap).
set stack_cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles: via stacks from the mesh to their M5 strap pins. The halo spans the
# channels, so no spine strap ends there.
# ----------------------------------------------------------------------------
set channel_halo [expr {[dict get $geometry channel] / double($micron) / 2 + 0.5}]
define_pdn_grid -name tiles -macro -cells rtu_tile -voltage_domains CORE \
  -halo [list $channel_halo 0.5 $channel_halo 0.5]
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------------
# Stack SRAM: its M4 supply pins meet the spine M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
