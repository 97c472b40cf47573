# ============================================================================
# top_port_registers.tcl : south port registers under their pins
# ============================================================================

# Sourced by top_cts_pre.tcl before the repair. The south ports reach the
# spine over the south tiles on M7, and placement left their registers
# wherever their other pins pulled them: in run P15 u_ray_loader/load_ray[62]
# stood about 300 um from its pin, behind three wire repeaters, and missed
# setup by 11.2 ps at SS while registers near their pins needed hold buffers.
# Each register that a south input port drives through buffers and inverters
# alone is moved with those cells to the spine's south edge straight above its
# pin, so that every such wire is the tile crossing. Output registers stay:
# moved too (run P16), their own inputs from the drain and the loader's
# control missed setup by up to 44.8 ps.
# The west handshake's registers (node_valid into u_node_input) are not
# moved. ready and closed also take the leaf queue's room from the east end,
# and the cooldown bits and read_valid feed logic in the spine's middle;
# three ways of moving them toward the pin were tried on run P19's placement
# and each left a worse path than it mended (runs/top_p19.rst).

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the lowest row above the south tiles
set south_top 0
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile" && [[$inst getBBox] yMax] <= $middle_y} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set edge_y [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $south_top && $y < $edge_y} {
    set edge_y $y
  }
}
if {$south_top == 0 || $edge_y == [[$block getDieArea] yMax]} {
  utl::error FLW 950 "top_port_registers: no row above the south tiles"
}
set south_limit [expr {[[$block getDieArea] yMin] + $micron}]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set moved_registers 0
set farthest 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] >= $south_limit || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]

  # the buffers between the pin and its register
  set chain {}
  set register NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
      set register $inst
      break
    }
    if {![is_repeater $inst]} {
      break
    }
    lappend chain $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {$register eq "NULL"} {
    continue
  }

  lassign [$register getLocation] old_x old_y
  set farthest [expr {max($farthest, abs($old_x - $pin_x) + abs($old_y - $edge_y))}]
  foreach inst [concat $chain [list $register]] {
    if {[$inst isFixed]} {
      continue
    }
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $edge_y
    $inst setPlacementStatus PLACED
  }
  incr moved_registers
}
utl::info FLW 951 [format "top_port_registers: %d south input registers moved to the spine edge above their pins, farthest %.1f um" \
  $moved_registers [expr {$farthest / double($micron)}]]
