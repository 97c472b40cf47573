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
# 2. Slew and capacitance are repaired on the routed wires, with 20% margin
#    (with 10%, a trial on the previous run left 30 pins up to 4 ps over):
#    the tree stage repaired them on placement estimates, and the quadrant
#    broadcast nets, each spanning four tiles, came out over the slow
#    corner's limit.
proc level_eco_repair {} {
  set ::top_clock_tune_parasitics loaded
  source $::env(FLOW_SCRIPTS_DIR)/top_clock_tune.tcl
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  utl::info FLW 996 [format "top eco: after chains and design repair, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
