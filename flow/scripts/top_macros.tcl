# ============================================================================
# top_macros.tcl : tile rows, stack SRAM and keep-outs
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]

set block    [ord::get_db_block]
set geometry [top_geometry]
set micron   [dict get $geometry micron]
set width    [dict get $geometry width]
set height   [dict get $geometry height]
set columns  [dict get $geometry columns]
set die      [$block getDieArea]
set core     [$block getCoreArea]

proc microns {value} {
  upvar micron micron
  return [expr {double($value) / $micron}]
}

# ----------------------------------------------------------------------------
# Tiles: 0 to 7 in the south row (R0), 8 to 15 in the north row (MX), west
# to east, so that every pin edge faces the spine
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    if {![regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      utl::error FLW 971 "top_macros: no tile index in [$inst getName]"
    }
    lappend tiles [list $index $inst]
  }
}
if {[llength $tiles] != 2 * [llength $columns]} {
  utl::error FLW 972 "top_macros: [llength $tiles] tiles for [llength $columns] columns in two rows"
}

foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry index inst
  set column [expr {$index % [llength $columns]}]
  set x [lindex $columns $column]
  if {$index < [llength $columns]} {
    set y [dict get $geometry south_row]
    set orientation R0
  } else {
    set y [dict get $geometry north_row]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Stack SRAM at the spine centre, pins on its west edge facing the stack
# controller, which the placer draws to the SRAM pins
# ----------------------------------------------------------------------------
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 1} {
  utl::error FLW 973 "top_macros: expected one stack SRAM, found [llength $rams]"
}
set ram        [lindex $rams 0]
set ram_master [$ram getMaster]
set spine_low  [dict get $geometry spine_low]
set spine_high [dict get $geometry spine_high]
set ram_x [snap [expr {[$die xCenter]}] [expr {round(0.432 * $micron)}]]
set ram_y [snap [expr {($spine_low + $spine_high - [$ram_master getHeight]) / 2}] [expr {round(0.27 * $micron)}]]

# The SRAM's pins are 24 nm squares on M4 at its west edge, reached only
# along M4, so each must sit on an M4 track: on the row grid alone they lay
# 18 nm off their tracks and the detailed router found no path to them
# (DRT-0255). The SRAM is moved down to the nearest position that puts its
# pins on the track grid.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_origin}]
set pin_box   [lindex [[lindex [[$ram_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set ram_y [expr {$ram_y - (($ram_y + $pin_centre - $m4_origin) % $m4_pitch)}]
place_macro -macro_name [$ram getName] -location [list [microns $ram_x] [microns $ram_y]] \
  -orientation R0 -exact
$ram setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Keep-outs: channels and the margins beside and beyond the tile rows hold
# no cells, so the top logic stays in the spine
# ----------------------------------------------------------------------------
set south_row [dict get $geometry south_row]
set north_row [dict get $geometry north_row]
set pin_clearance [expr {round($::env(TOP_PIN_CLEARANCE) * $micron)}]

foreach row [list $south_row $north_row] {
  set low  $row
  set high [expr {$row + $height}]
  odb::dbBlockage_create $block [$die xMin] $low [lindex $columns 0] $high
  for {set column 1} {$column < [llength $columns]} {incr column} {
    set west_edge [expr {[lindex $columns [expr {$column - 1}]] + $width}]
    odb::dbBlockage_create $block $west_edge $low [lindex $columns $column] $high
  }
  odb::dbBlockage_create $block [expr {[lindex $columns end] + $width}] $low [$die xMax] $high
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $south_row
odb::dbBlockage_create $block [$die xMin] [expr {$north_row + $height}] [$die xMax] [$die yMax]

# A strip along each pin edge keeps the tile pins reachable.
odb::dbBlockage_create $block [$die xMin] $spine_low [$die xMax] [expr {$spine_low + $pin_clearance}]
odb::dbBlockage_create $block [$die xMin] [expr {$spine_high - $pin_clearance}] [$die xMax] $spine_high

