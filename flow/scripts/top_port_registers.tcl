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

# ----------------------------------------------------------------------------
# Handshake valid inputs at their pins
# ----------------------------------------------------------------------------
# node_valid enters at the west end of the spine and meets only the final
# select of five registers (u_node_input: the ready port's ready and closed,
# the west input register's valid and the two cooldown bits). The placer put
# them about 330 um from the pin, beside the packet state that also feeds
# them, and in run P18 the path took 356 ps from the pin to ready/D, four wire
# repeaters and three gates, and missed setup by 39.1 ps on the ECO's view.
# Each port named here has its forward cone, the gates between the pin and the
# first registers, moved to the row nearest the pin at the core's edge, with
# each of those registers whose outputs reach only the cone or output ports
# (ready, closed and the cooldown bits). The long wire then falls on the
# paths from the packet state into the cone, which have the whole cycle. A
# register that also feeds other logic (the west input register's valid,
# read by the slot lookup) stays, so that the paths it launches keep their
# length. A cone of more than port_cone_limit cells, or one that reaches
# anything but a register's D pin, is left where it is. The other handshake
# inputs (nreq_ready, leaf_ready, upd_valid) had no setup miss in run P18 and
# are not moved.
set handshake_ports {node_valid}
set port_cone_limit 48

proc port_cone {net limit} {
  set cells {}
  set registers {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$current getBTerms]] > 1} {
      return {}
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isCore]} {
        return {}
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] ne "D"} {
          return {}
        }
        if {[lsearch -exact $registers $inst] < 0} {
          lappend registers $inst
        }
        continue
      }
      if {[regexp {^(ICG|DLL|DHL)} [$master getName]]} {
        return {}
      }
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
            dict set seen [[$out getNet] getName] 1
            lappend queue [$out getNet]
          }
        }
      }
      if {[llength $cells] + [llength $registers] > $limit} {
        return {}
      }
    }
  }
  return [list $cells $registers]
}

# whether every load of the cell's outputs is in the allowed set or an output
# port, through repeaters; the scan input of the next flop in the chain is
# not counted (the chains were stitched at placement, in placement order)
proc drives_only {inst allowed} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      set next [$load getInst]
      if {[dict exists $allowed $next]} {
        continue
      }
      if {![is_repeater $next] || ![drives_only $next $allowed]} {
        return 0
      }
    }
  }
  return 1
}

set core [$block getCoreArea]
foreach port $handshake_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 905 "top_port_registers: no port or net $port"
  }
  set cone [port_cone [$bterm getNet] $port_cone_limit]
  if {[llength $cone] == 0 || [llength [lindex $cone 1]] == 0} {
    utl::warn FLW 906 "top_port_registers: $port has no cone of at most $port_cone_limit cells ending at register D pins; left in place"
    continue
  }
  lassign $cone cells captured
  set allowed [dict create]
  foreach inst [concat $cells $captured] {
    dict set allowed $inst 1
  }
  set registers {}
  set staying {}
  foreach inst $captured {
    if {[drives_only $inst $allowed]} {
      lappend registers $inst
    } else {
      lappend staying [$inst getName]
    }
  }
  if {[llength $registers] == 0} {
    utl::warn FLW 935 "top_port_registers: every register of the $port cone also feeds other logic ([join $staying {, }]); left in place"
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # the row nearest the pin, and the core edge on the pin's side
  set best_row NULL
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$best_row eq "NULL" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set row_box [$best_row getBBox]
  set west [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2}]
  set y [$row_box yMin]
  set x [expr {$west ? [$row_box xMin] : [$row_box xMax]}]
  set farthest 0
  foreach inst [concat $registers $cells] {
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set farthest [expr {max($farthest, abs($old_x - $pin_x) + abs($old_y - $pin_y))}]
    set width [[$inst getMaster] getWidth]
    if {$west} {
      $inst setLocation $x $y
      set x [expr {$x + $width}]
    } else {
      set x [expr {$x - $width}]
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
  }
  set names {}
  foreach inst $registers {
    lappend names [$inst getName]
  }
  utl::info FLW 907 [format "top_port_registers: %s cone of %d cells and %d registers moved to its pin, farthest %.1f um: %s; staying: %s" \
    $port [llength $cells] [llength $registers] [expr {$farthest / double($micron)}] [join $names {, }] [join $staying {, }]]
}
