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

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# Sign-off bounds the clock-pin slew at 60 ps at TT. In run P13 one routed
# leaf of 13 registers spread over about 130 um reached 62.1 ps at TT, where
# its placement estimate at SS read 88.6 ps; the estimate at SS runs about
# 1.4 times the routed figure at TT. Each clock net with a register pin over
# 55 ps here (SS, placement estimate) has its driver upsized, BUFx4 to BUFx8
# to BUFx12 to BUFx16f, for up to three rounds. Where a pin is still over
# 60 ps, the net's register pins over 50 ps get a BUFx8 of their own at
# their centroid, fed from the same net as the leaf's own buffer, so that they
# keep about the leaf's arrival (buffer-driven nets only; tile and SRAM pins
# stay). In run P14 the new buffer hung below the leaf, and one port register
# (u_node_input/west_children[351]) arrived 46.4 ps after the port registers'
# mean, against 45.45 ps.
proc clock_sinks_over {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend found $pin
    }
  }
  return $found
}

proc clock_drivers_of {pins} {
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Clock pins of the clk registers that a port's path starts or ends at, and
# those of the registers that capture from an input port
proc port_register_clock_pins {} {
  set skip [get_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]
  set inputs  [delete_from_list [all_inputs] $skip]
  set outputs [delete_from_list [all_outputs] $skip]
  set found [dict create input {} output {}]
  foreach side {input output} {
    # endpoints first: a property query may run the search again and free the paths
    set pins {}
    if {$side eq "input"} {
      foreach path [find_timing_paths -from $inputs -group_path_count 20000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    } else {
      foreach path [find_timing_paths -to $outputs -group_path_count 20000 -endpoint_path_count 1] {
        lappend pins [get_property $path startpoint]
      }
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in {rtu_tile fakeram_256x64}} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
      if {[llength $clock_pin] != 1} {
        continue
      }
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        dict set found $side [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc repair_clock_pin_slew {} {
  set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
              BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  estimate_parasitics -placement
  set upsized 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins [clock_sinks_over 55.0]
    set changed 0
    foreach name [clock_drivers_of $pins] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![dict exists $larger $master]} {
        continue
      }
      replace_cell $cell [dict get $larger $master]
      incr changed
    }
    utl::info FLW 987 "top_cts_post: clock slew round $round, [llength $pins] register pins over 55 ps, $changed drivers upsized"
    incr upsized $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }

  set block [ord::get_db_block]
  set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set split 0
  foreach name [clock_drivers_of [clock_sinks_over 60.0]] {
    if {![string match BUFx* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {$ref in {rtu_tile fakeram_256x64}} {
        continue
      }
      if {[get_property $pin is_register_clock] && $slew ne "" && $slew > 50.0} {
        lappend far [sta::sta_to_db_pin $pin]
      }
    }
    if {[llength $far] == 0} {
      continue
    }

    # Far pins more than 30 um apart in y are split at their middle, so that
    # each group gets a sibling of its own. In run P18's first tree stage one
    # sibling at the centre of 13 pins that lay on both edges of the spine
    # (tile_rst[1] at its root gate on the south edge, the request-queue
    # port registers near the north edge) still drove them at 82 ps at TT.
    set ys {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      lappend ys $y
    }
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set groups [list $far]
    if {$y_high - $y_low > 30 * [$block getDbUnitsPerMicron]} {
      set middle [expr {($y_low + $y_high) / 2}]
      set low {}
      set high {}
      foreach iterm $far y $ys {
        if {$y < $middle} {
          lappend low $iterm
        } else {
          lappend high $iterm
        }
      }
      set groups [list $low $high]
    }

    # a sibling of the leaf buffer for each group, fed from its input net
    set driver [$block findInst $name]
    foreach group $groups {
      incr split
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set inst [odb::dbInst_create $block $split_master "clk_slew_split_$split"]
      set out [odb::dbNet_create $block "clk_slew_split_net_$split"]
      $out setSigType CLOCK
      [$inst findITerm A] connect [[$driver findITerm A] getNet]
      [$inst findITerm Y] connect $out
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      utl::info FLW 988 "top_cts_post: [llength $group] register pins of $name on [$inst getName]"
    }
  }
  estimate_parasitics -placement
  set left [clock_sinks_over 55.0]
  set worst 0.0
  foreach pin $left {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  utl::info FLW 989 [format "top_cts_post: %d clock drivers upsized, %d nets split; %d register pins over 55 ps, worst %.1f ps" \
    $upsized $split [llength $left] $worst]
}
repair_clock_pin_slew

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Registers that capture from a south input port get 30 ps of extra hold
# margin here, in the flow alone. In run P14 such paths (ray_data into
# load_ray) held +5 ps at this stage and -26.8 ps at global route: their
# wires cross the south tiles on M7, and the column trees settle. Sign-off
# keeps the SDC's 8 ps. The margin goes on the clock pins of registers whose
# data pin a south port drives through buffers alone, so that no
# register-to-register hold check takes it. Given to the west and east input
# registers too (773 in all), it put about five hold buffers on each
# node_data input at the west end of the spine, where global routing then
# overflowed (run P15).
proc driving_port {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return NULL
}

set port_hold_margin 30
set hold_uncertainty 8
set south_edge [expr {[[[ord::get_db_block] getDieArea] yMin] + [[ord::get_db_block] getDbUnitsPerMicron]}]
set input_pins {}
foreach clock_pin [dict values [dict get [port_register_clock_pins] input]] {
  set data [[[sta::sta_to_db_pin $clock_pin] getInst] findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  set port [driving_port $data]
  if {$port ne "NULL" && [[$port getBBox] yMin] < $south_edge} {
    lappend input_pins $clock_pin
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_margin}] $input_pins
utl::info FLW 990 "top_cts_post: $port_hold_margin ps more hold margin at [llength $input_pins] registers fed by south input ports"

# Hold is repaired with the kit's delay cells. The flow bars every *xp* cell
# (DONT_USE_CELLS), so the hold repair of runs P19 and P20 strung BUFx2 cells,
# about 9 ps each at FF: P20's tree stage put 4,580 of them in, 3,555 of them
# in the 40 um strip at the west pins, and P19's ECO routing stalled there at
# 8,763 router violations. The west input budgets need about 80 ps at FF
# each (the reference register launched early and the capture clocked late
# under the 5% derates). HB4xp67 gives about 28 ps at FF for 1.4 times
# BUFx2's area, the best delay for its area of the buffers, so the repair,
# which picks its hold cell by that measure, needs about a third as many.
# The delay cells are freed for the hold repair alone; setup repair and every
# later stage keep the flow's list.
estimate_parasitics -placement
repair_timing_helper -setup
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[llength $hold_cells] == 0} {
  utl::error FLW 906 "top_cts_post: no HB delay cells in the libraries"
}
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
utl::info FLW 907 "top_cts_post: hold cells by master: $hold_masters"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_min_period
report_tns
report_wns
report_worst_slack -min
