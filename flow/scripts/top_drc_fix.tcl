# ============================================================================
# top_drc_fix.tcl : girasol_rtu placement nudge at the router's last markers
# ============================================================================

# Runs after the third fix round, on its routed database (DRC_IN,
# 5_8_fix_done.odb) and the marker file of its routing (DRC_MARKERS). A
# marker that every routing of a run leaves in the same place is not mended
# by routing its nets again: in run P30 the first routing and each ECO
# routing ended with one M2 spacing marker between the VSS rail and the
# clk_regs_2 wire in the three-site gap between clk_chain_2_7 (BUFx4) and
# clkbuf_0_clk_regs_2 (BUFx8), and destroying that net's wire and routing it
# again gave the same marker. This stage:
#   1. reads every marker of DRC_MARKERS (a line it cannot parse is an
#      error);
#   2. for each marker on a signal net, takes the core cells on that net
#      within 0.6 um of the marker, the one with the fewest pins on its
#      nets first, and moves the first that fits 2 to 8 sites away from the
#      marker, in its own row, into sites that the fill alone held;
#   3. destroys the wires of every signal net of the moved cells, of the
#      markers' signal nets and of the scan-enable nets, routes them
#      globally and saves ${DRC_PREFIX}_preroute.odb with the router's
#      arguments.
# The make rule then routes it with top_eco_route.tcl, whose fill session
# writes DRC_OUT. With no marker, this session writes DRC_OUT itself. A
# marker that no move can serve is reported and left to sign-off's drc.
set results $::env(RESULTS_DIR)
set prefix  5_9_drc
set drc_in  5_8_fix_done.odb
set drc_out 5_route.odb
set markers_file $::env(REPORTS_DIR)/5_8_fix_drc.rpt
foreach {name var} {DRC_PREFIX prefix DRC_IN drc_in DRC_OUT drc_out DRC_MARKERS markers_file} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $var $::env($name)
  }
}
foreach stale [list ${prefix}_preroute.odb ${prefix}_routed.odb ${prefix}_route_nets.txt $drc_out] {
  file delete -force $results/$stale
}
if {![file exists $markers_file]} {
  utl::error FLW 850 "top drc fix: no marker file $markers_file from the last routing"
}

# 1. Markers: 'violation type:', then a tab-indented 'srcs:' and 'bbox'
# line, and optional 'congestion information' and 'comment' lines.
set markers {}
set current {}
set handle [open $markers_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    if {[dict size $current] > 0} {
      lappend markers $current
    }
    set current [dict create type [string trim $type] nets {} box {} layer {}]
  } elseif {[dict size $current] == 0} {
    utl::error FLW 851 "top drc fix: $markers_file line $line_number comes before any 'violation type': $line"
  } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        dict lappend current nets [string range $source 4 end]
      }
    }
  } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
               $line -> x1 y1 x2 y2 layer]} {
    dict set current box [list $x1 $y1 $x2 $y2]
    dict set current layer $layer
  } elseif {[regexp {^\s+(congestion information|comment)} $line]} {
    continue
  } else {
    utl::error FLW 852 "top drc fix: $markers_file line $line_number not parsed: $line"
  }
}
close $handle
if {[dict size $current] > 0} {
  lappend markers $current
}
foreach marker $markers {
  if {[llength [dict get $marker box]] != 4} {
    utl::error FLW 853 "top drc fix: a marker of type '[dict get $marker type]' in $markers_file has no bbox line"
  }
}
utl::info FLW 854 "top drc fix: [llength $markers] router markers in $markers_file"

source $::env(SCRIPTS_DIR)/load.tcl
close [open $results/${prefix}_empty.sdc w]
load_design $drc_in ${prefix}_empty.sdc
set block [ord::get_db_block]
if {[llength $markers] == 0} {
  utl::info FLW 855 "top drc fix: no marker; $drc_out written unchanged"
  orfs_write_db $results/$drc_out
  exit
}

set micron [$block getDbUnitsPerMicron]
set reach  [expr {round(0.6 * $micron)}]
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
if {$site_width == 0} {
  utl::error FLW 856 "top drc fix: the block has no rows"
}

remove_fillers
global_route -start_incremental

# cells of each row, for the free-site test
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
proc drc_fix_fits {inst x} {
  upvar #0 row_cells row_cells rows rows
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y [$box yMin]
  if {![dict exists $rows $y]} {
    return 0
  }
  lassign [dict get $rows $y] row_left row_right
  if {$x < $row_left || $x + $width > $row_right} {
    return 0
  }
  foreach other [dict get $row_cells $y] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
      return 0
    }
  }
  # a macro, a tile or a placement blockage over the new sites
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] < $x + $width && [$blockage_box xMax] > $x &&
        [$blockage_box yMin] < [$box yMax] && [$blockage_box yMax] > $y} {
      return 0
    }
  }
  return 1
}
proc drc_fix_pins {inst} {
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr pins [llength [$net getITerms]]
    }
  }
  return $pins
}

# 2. One move for each marker on a signal net
set moved {}
set nets {}
set unserved 0
foreach marker $markers {
  lassign [dict get $marker box] x1 y1 x2 y2
  set left   [expr {round($x1 * $micron)}]
  set bottom [expr {round($y1 * $micron)}]
  set right  [expr {round($x2 * $micron)}]
  set top    [expr {round($y2 * $micron)}]
  set centre [expr {($left + $right) / 2}]
  set candidates {}
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 857 "top drc fix: no net $name named by a marker"
    }
    if {[$net isSpecial]} {
      continue
    }
    dict set nets $name $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - $right, $left - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $top, $bottom - [$box yMax]))}]
      if {$dx <= $reach && $dy <= $reach} {
        lappend candidates [list [drc_fix_pins $inst] [expr {$dx + $dy}] $inst]
      }
    }
  }
  set done 0
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    set inst [lindex $candidate 2]
    if {[dict exists $moved [$inst getName]]} {
      set done 1
      break
    }
    set box [$inst getBBox]
    set direction [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? -1 : 1}]
    lassign [$inst getLocation] x y
    for {set sites 2} {$sites <= 8} {incr sites} {
      set new_x [expr {$x + $direction * $sites * $site_width}]
      if {[drc_fix_fits $inst [expr {[$box xMin] + $direction * $sites * $site_width}]]} {
        $inst setLocation $new_x $y
        dict set moved [$inst getName] $inst
        utl::info FLW 858 [format "top drc fix: %s marker on %s at (%.3f, %.3f): %s (%s) moved %d sites %s" \
          [dict get $marker type] [dict get $marker layer] $x1 $y1 [$inst getName] [[$inst getMaster] getName] \
          $sites [expr {$direction < 0 ? "west" : "east"}]]
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    incr unserved
    utl::warn FLW 859 [format "top drc fix: no cell could move off the %s marker on %s at (%.3f, %.3f), nets %s" \
      [dict get $marker type] [dict get $marker layer] $x1 $y1 [dict get $marker nets]]
  }
}
if {[dict size $moved] == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::warn FLW 860 "top drc fix: no cell moved ($unserved markers left to sign-off); $drc_out written unchanged"
  orfs_write_db $results/$drc_out
  exit
}
check_placement -verbose

# 3. Wires of the moved cells' nets and of the markers' nets
foreach inst [dict values $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# The scan-enable nets are routed again whole, as in each fix round
# (top_fix.tcl): in this stage's first test on P30's first routing, the
# routing of the three nets above stopped on DRT-1231 at the SE pin of
# u_leaf_queue/storage[645], a flop that no move had touched.
set scan_enable_nets 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $nets [$net getName]]} {
    incr scan_enable_nets
  }
  dict set nets [$net getName] $net
}
utl::info FLW 863 "top drc fix: $scan_enable_nets scan-enable nets added to the nets routed again"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# port nets that the incremental route took off M7 are routed again, as in
# top_fix.tcl
source $::env(FLOW_SCRIPTS_DIR)/top_geometry.tcl
source $::env(FLOW_SCRIPTS_DIR)/top_port_guides.tcl
foreach net [top_port_guides] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set nets [$net getName] $net
}
utl::info FLW 861 "top drc fix: [dict size $moved] cells moved, $unserved markers unserved, [dict size $nets] nets to route"

set handle [open $results/${prefix}_route_args.txt w]
puts $handle "-output_drc $::env(REPORTS_DIR)/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1"
close $handle
close [open $results/${prefix}_route_nets.txt w]
write_db $results/${prefix}_preroute.odb
utl::info FLW 862 "top drc fix: database saved for routing (${prefix}_preroute.odb)"
