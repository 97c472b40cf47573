# ============================================================================
# top_cts_pre.tcl : clock wire RC and detached SRAM clock
# ============================================================================

# The tree builder puts the stack SRAM on the macro tree with the tiles, where
# it comes out far ahead of the registers it talks to. Its clock pin is
# detached here and hung on the nearest register leaf after the tree.
source $::env(FLOW_SCRIPTS_DIR)/clock_rc.tcl

set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 981 "top_cts_pre: [$inst getName]/clk is not connected"
  }
  lappend ::detached_clock_pins [list $clock_pin [$clock_net getName]]
  $clock_pin disconnect
  utl::info FLW 982 "detached [$inst getName]/clk from [$clock_net getName]"
}

# ----------------------------------------------------------------------------
# Root clock gates at their tiles
# ----------------------------------------------------------------------------
# The tree builder leaves a gated net with one sink unbuffered, so each
# tile's root gate is moved about 2 um into the spine in front of the tile's
# clock pin, and the tree reaches the gates instead of the tiles.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set offset [expr {round(2.0 * $micron)}]
set moved  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set tile_pin NULL
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rtu_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq "NULL"} {
    continue
  }
  lassign [$tile_pin getAvgXY] found pin_x pin_y
  set tile_box [[$tile_pin getInst] getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$pin_y >= [$tile_box yMax]} {
    set y [expr {$pin_y + $offset}]
  } else {
    set y [expr {$pin_y - $offset - $height}]
  }
  $inst setLocation [expr {$pin_x - $width / 2}] $y
  incr moved
}
if {$moved != 16} {
  utl::error FLW 985 "top_cts_pre: moved $moved root clock gates, expected 16"
}

# The enables now cross the spine, so their nets are buffered again. Every
# signal net is also cut into wires of at most 100 um, with a 60% slew and a
# 20% capacitance margin. In run P13 the quadrant broadcast nets (one inverter
# to four tile pins about 280 um apart) read 350 ps here and 600 ps routed at
# SS, against the 320 ps limit, and repair_design by slew alone reported them
# repaired while leaving them as they were; the wire-length bound buffers them.
# In run P14, at a 30% margin, INVx1 drivers of 80 to 93 um gather and drain
# wires read 195 to 222 ps here and 360 to 424 ps routed. At 60% they become
# INVx2 at 107 to 127 ps.
source $::env(FLOW_SCRIPTS_DIR)/top_port_registers.tcl

estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 60 -cap_margin 20

# The clk trunk and the column taps (top_clock_trunk.tcl), drawn after the
# repair so that it keeps its drawn buffers
source $::env(FLOW_SCRIPTS_DIR)/top_clock_trunk.tcl
detailed_placement
utl::info FLW 986 "top_cts_pre: $moved root clock gates placed at their tile clock pins"
