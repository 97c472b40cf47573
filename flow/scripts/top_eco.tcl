# ============================================================================
# top_eco.tcl : girasol_rtu steps of the ECO stage (sourced by eco.tcl)
# ============================================================================

# The SDC written at global route counts the port budgets from the register
# picked as the mean clock arrival on placement estimates. Sign-off picks
# that register again on the routed extraction, so the level's SDC is read
# here, once the SPEF is in (eco.tcl loads the database with an empty SDC).
# The chains below then move the register trees by a few picoseconds about
# that register; OpenSTA cannot unset port delays that name a reference pin,
# so the pick is not made again.
proc level_eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  foreach key [array names ::clock_arrival::chosen] {
    utl::info FLW 995 "top eco: [lindex [split $key ,] 0] port budgets count from [lindex [split $key ,] 1]"
  }
}

# Repair ahead of the flow's timing repair:
# 1. The column delay chains are tuned again, now on the routed extraction
#    and against the routed tile's insertion delay (top_clock_tune.tcl).
# 2. Port registers more than 20 ps from their mean arrival are hung on the
#    nearest leaf of the column trees that reaches them closer to the mean
#    (rehang_port_registers below).
# Slew is not repaired here. With repair_design at 20% margin (2,713 slew
# misses; 439 buffers, 2,445 cells resized) the ECO had 6,334 nets to reroute,
# and incremental global routing sat in its maze loop for over an hour
# (run P13); slew is left to the placement and tree stages.
proc level_eco_repair {} {
  set ::top_clock_tune_parasitics loaded
  source $::env(FLOW_SCRIPTS_DIR)/top_clock_tune.tcl
  rehang_port_registers
  utl::info FLW 996 [format "top eco: after the chains and port registers, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ----------------------------------------------------------------------------
# Port registers about their mean
# ----------------------------------------------------------------------------
# Clock pins of the clk registers that a port's path starts or ends at
proc port_register_clock_pins {} {
  set skip [get_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]
  set inputs  [delete_from_list [all_inputs] $skip]
  set outputs [delete_from_list [all_outputs] $skip]
  set cells {}
  foreach path [find_timing_paths -from $inputs -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set found {}
  foreach cell $cells {
    if {[get_property $cell ref_name] in {rtu_tile fakeram_256x64}} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Each port register more than 20 ps from the port registers' mean arrival
# (late, at SS) moves to the nearest leaf buffer net, within 40 um, whose
# registers arrive at least 10 ps nearer the mean; a leaf takes at most four
# such registers. Both nets are listed for rerouting.
proc rehang_port_registers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pins [port_register_clock_pins]
  if {[llength $pins] == 0} {
    utl::error FLW 960 "top eco: no port registers found"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $pins]}]

  # leaf nets of the column trees, with their registers' mean arrival
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
        set total [expr {$total + [late_arrival $pin]}]
        incr count
      }
    }
    if {$count > 0} {
      lassign [$inst getLocation] x y
      dict set leaves [$net getName] [list $net [expr {$total / $count}] $x $y 0]
    }
  }

  set moved 0
  set before 0
  foreach pin $pins {
    set arrival [late_arrival $pin]
    set off [expr {abs($arrival - $mean)}]
    if {$off <= 20.0} {
      continue
    }
    incr before
    set iterm [sta::sta_to_db_pin $pin]
    set current [$iterm getNet]
    lassign [[$iterm getInst] getLocation] px py
    set best ""
    set best_distance 0
    dict for {name entry} $leaves {
      lassign $entry net leaf_arrival x y taken
      if {$net eq $current || $taken >= 4} {
        continue
      }
      if {abs($leaf_arrival - $mean) > $off - 10.0} {
        continue
      }
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]
      if {$distance > 40.0} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign [dict get $leaves $best] net leaf_arrival x y taken
    $iterm disconnect
    $iterm connect $net
    dict set leaves $best [list $net $leaf_arrival $x $y [expr {$taken + 1}]]
    lappend ::eco_nets $current $net
    incr moved
  }
  utl::info FLW 961 [format "top eco: %d port registers, mean %.1f ps late at SS; %d beyond 20 ps, %d hung on another leaf" \
    [llength $pins] $mean $before $moved]
}

# The flow's hold repair has left port-input endpoints behind (RSZ-0064) in
# an earlier run, though their setup slack was ample. Each endpoint still
# within HOLD_SLACK_MARGIN of a hold miss gets one BUFx2 in front of its pin
# a round, for as long as its setup slack stays above 60 ps. On the previous
# run's database this cleared 296 port-input misses (worst -53.2 ps) in five
# rounds with 613 buffers, counted without their new wires.
proc level_eco_after_hold {} {
  set inserted 0
  for {set round 1} {$round <= 8} {incr round} {
    # endpoints first: paths do not survive an edit of the netlist, pins do
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 2000 -endpoint_path_count 1] {
      lappend misses [get_property $path endpoint]
    }
    set added 0
    foreach pin $misses {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < 60.0} {
        continue
      }
      incr ::hold_serial
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name "eco_hold_$::hold_serial" -net_name "eco_hold_net_$::hold_serial"
      incr added
    }
    utl::info FLW 997 [format "top eco: hold round %d, %d misses, %d buffers, hold now %.1f ps" \
      $round [llength $misses] $added [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    incr inserted $added
    if {$added == 0} {
      break
    }
  }
  utl::info FLW 998 "top eco: $inserted hold buffers in front of endpoints"
}
set ::hold_serial 0
