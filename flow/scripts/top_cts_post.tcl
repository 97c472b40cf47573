# ============================================================================
# top_cts_post.tcl : SRAM clock on the register tree, then repair
# ============================================================================

# The leaf buffer chosen for a detached SRAM clock pin must lie on the
# ungated tree of the pin's own clock: walking up from its input through
# buffers only must end on the clock's root net.
proc clock_root_of {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

set block [ord::get_db_block]
foreach entry $::detached_clock_pins {
  lassign $entry clock_pin root_name
  set root [$block findNet $root_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best_net  NULL
  set best_dist 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set leaf [$output getNet]
    if {$leaf eq "NULL" || [clock_root_of $leaf] ne $root} {
      continue
    }
    set box [$inst getBBox]
    set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dist [expr {abs($box_x - $pin_x) + abs($box_y - $pin_y)}]
    if {$best_net eq "NULL" || $dist < $best_dist} {
      set best_net  $leaf
      set best_dist $dist
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 983 "top_cts_post: no register leaf of $root_name for [[$clock_pin getInst] getName]"
  }
  $clock_pin connect $best_net
  utl::info FLW 984 "[[$clock_pin getInst] getName]/clk on [$best_net getName], [expr {$best_dist / 1000.0}] um away"
}

# Column chains tuned to the tiles' insertion delay (top_clock_tune.tcl)
source $::env(FLOW_SCRIPTS_DIR)/top_clock_tune.tcl

source $::env(FLOW_SCRIPTS_DIR)/cts_repair.tcl
