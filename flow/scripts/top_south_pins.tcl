# ============================================================================
# top_south_pins.tcl : the south edge's ports and M7 slots
# ============================================================================

# Shader core, register port, clocks and test, on M7 over the south tiles
# across the middle half of the edge, with clk at the centre. top_pins.tcl
# places them at the floorplan and top_pdn.tcl again once the grid is built.
proc top_south_ports {} {
  return {
    ray_valid ray_slot ray_data ray_ready rst_n
    clk
    res_ready res_valid res_beat res_slot res_overflow res_data
    reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
    scan_en test_mode scan_in scan_out
  }
}
proc top_south_slots {} {
  set die     [[ord::get_db_block] getDieArea]
  set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
  return [edge_slots M7 [expr {[$die xMin] + $quarter}] [expr {[$die xMax] - $quarter}]]
}

# The slots whose track is clear of every shape of the supply nets on the
# slot's layer between the die's lower edge and y_high (database units): a
# wire on the track keeps the layer's minimum spacing from each shape, plus
# one track of margin. In run P23 the via stacks from the M8 mesh to the
# south tiles' M5 strap pins put 24 M7 landings on the track of
# ray_data[200]'s pin; the router took the wire off M7 and up the channel
# beside the tile on M3 for 131 um, and its far end saw 405 ps of slew.
proc slots_clear_of_grid {slots y_high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach cut [$via getBoxes] {
            set layer [$cut getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ne ""} {
              dict lappend shapes [$layer getName] \
                [list [expr {$x + [$cut xMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMin]}]]
            }
          }
        } else {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMin]]
        }
      }
    }
  }
  set clear {}
  foreach slot $slots {
    lassign $slot track layer_name
    set layer [$tech findLayer $layer_name]
    set keep  [expr {[$layer getWidth] / 2 + [$layer getSpacing] + [$layer getPitch]}]
    set free 1
    if {[dict exists $shapes $layer_name]} {
      foreach shape [dict get $shapes $layer_name] {
        lassign $shape x_low x_high y_low
        if {$y_low < $y_high && $x_low < $track + $keep && $x_high > $track - $keep} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      lappend clear $slot
    }
  }
  return $clear
}
