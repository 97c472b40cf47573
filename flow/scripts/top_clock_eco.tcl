# ============================================================================
# top_clock_eco.tcl : girasol_rtu clock ECO on the routed fix database
# ============================================================================

# Runs after the fix's two rounds (top_fix.tcl, 5_6_fix_done.odb) and before
# the final stage, in two parts.
#
# 1. Useful skew. In run P28 sign-off found setup -45.9 ps at SS on 14
#    endpoints, every one of them launched by the reset synchronizer's
#    second stage, u_reset_sync/stage[1]: its clock arrives at 762.7 ps on
#    the east register tree (clkbuf_leaf_293_clk_regs_4), the worst endpoint
#    captures at 665.2 ps on the west tree (clkbuf_leaf_73_clk_regs_0), and
#    the synchronous reset crosses about 100 um of the spine (in the fix's
#    second round, wire delay 126.8 ps on one net of 12 loads). On the same
#    extraction the register had setup slack of +668.4 ps at SS at its D pin
#    and hold slack of +70.2 ps (FF) and +95.9 ps (TT) on the paths that it
#    launches, so it can take its clock earlier: a clock buffer
#    (skew_buffer) beside it, driven from the net one level above its leaf
#    buffer's driver, takes each register of skew_registers off its leaf.
#    The setup and hold slack of its paths are reported before and after
#    (the new connections timed without wires), and the stage stops if hold
#    on a path that the register launches or captures falls under
#    FIX_HOLD_MARGIN, or its launch setup does not improve.
# 2. Clock-pin slew. In P28 sign-off read 7 register clock pins over the
#    60 ps limit at TT, on two leaf nets that no fix round had touched:
#    83.3 ps at u_ray_loader/load_ray[0] (a BUFx8 leaf of 9 pins spread
#    over 41 um) and 62.9 to 66.7 ps at six u_reg_port and reg_clk reset
#    synchronizer flops (a BUFx8 leaf of 13 pins over 44 um); the same pins
#    read 71.9 to 90.0 ps at SS. Each register clock pin over
#    slew_limit_slow at SS (the session has the slow and fast corners) is
#    moved. On a net that also drives leaf buffers (load_ray[0]'s, where
#    the leaf buffers' inputs read 73 to 90 ps too, with 45 ps at the
#    driver: a resistive route) the register moves down to the leaf net of
#    the nearest of them. On a leaf net the slow pins move together to a
#    new buffer (slew_buffer) at their centroid, driven from the leaf
#    driver's own input net, so that they stay at the leaf's level.
#    The stage stops if setup after the changes is negative.
# 3. Hold. A delay cell goes in front of each endpoint that the moved clock
#    pins leave under FIX_HOLD_MARGIN (as top_fix.tcl's third step), and
#    the stage stops where none fits.
#
# Without CLOCK_ECO_STEP this is the driver:
#   extract : top_fix.tcl's extraction session (FIX_STEP=extract) writes
#             ${prefix}.spef from the fix's database;
#   repair  : this session reads the database with that SPEF at both
#             corners and the level's SDC, makes the two parts' changes,
#             legalizes the new buffers alone, destroys the wires of the
#             changed clock nets, of the signal nets of the cells beside the
#             buffers and of the scan-enable nets (top_fix.tcl gives the
#             reason), routes those globally, and saves
#             ${prefix}_preroute.odb.
# The make rule then routes it with top_eco_route.tcl (ECO_ROUTE_PREFIX =
# 5_7_clock), whose fill session writes 5_7_clock_done.odb, and a third fix
# round (top_fix.tcl) follows. A stale 5_route.odb is removed here.
set results  $::env(RESULTS_DIR)
set prefix   5_7_clock
set skew_in  5_6_fix_done.odb
set spef     $results/$prefix.spef
set skew_registers [list {u_reset_sync/stage[1]$_DFF_P_}]
set skew_buffer BUFx4_ASAP7_75t_L
set slew_limit_slow 60.0
set slew_buffer BUFx8_ASAP7_75t_L

if {![info exists ::env(CLOCK_ECO_STEP)]} {
  set ::env(FIX_STEP)   extract
  set ::env(FIX_PREFIX) $prefix
  set ::env(FIX_IN)     $skew_in
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] top_fix.tcl] >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 850 "top clock eco: the extraction wrote no $spef"
  }
  set ::env(CLOCK_ECO_STEP) repair
}
if {$::env(CLOCK_ECO_STEP) ne "repair"} {
  utl::error FLW 851 "top clock eco: unknown CLOCK_ECO_STEP $::env(CLOCK_ECO_STEP)"
}
foreach stale [list ${prefix}_preroute.odb ${prefix}_routed.odb ${prefix}_route_nets.txt 5_route.odb] {
  file delete -force $results/$stale
}

source $::env(SCRIPTS_DIR)/load.tcl
close [open $results/${prefix}_empty.sdc w]
load_design $skew_in ${prefix}_empty.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set hold_margin $::env(FIX_HOLD_MARGIN)

# worst slack of the paths through the pins given, in the SDC's unit (ps),
# or "none"
proc skew_worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc skew_slacks {name} {
  set clock_pin [get_pins $name/CLK]
  set data_pins [get_pins -quiet [list $name/D $name/SI]]
  return [list \
    launch_setup [skew_worst max -from $clock_pin] launch_hold [skew_worst min -from $clock_pin] \
    capture_setup [skew_worst max -to $data_pins] capture_hold [skew_worst min -to $data_pins]]
}
# the driving instance of a net, which must be a single buffer output
proc skew_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 852 "top clock eco: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

foreach master_name [list $skew_buffer $slew_buffer] {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    utl::error FLW 853 "top clock eco: no master $master_name"
  }
}
set master [[ord::get_db] findMaster $skew_buffer]
remove_fillers
global_route -start_incremental

set moved {}
set nets [dict create]
set index 0
foreach name $skew_registers {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 854 "top clock eco: no register $name"
  }
  set inst [sta::sta_to_db_inst $cell]
  set before [skew_slacks $name]
  # Only a register whose launched paths miss the setup margin takes its
  # clock earlier. In P30 u_reset_sync/stage[1] launched at +687.6 ps of
  # setup and +38.4 ps of hold (SS and FF, the second fix round's
  # extraction), and the move would have left its launch hold at -5.9 ps.
  if {[dict get $before launch_setup] ne "none" && [dict get $before launch_setup] >= $::env(FIX_SETUP_MARGIN)} {
    utl::info FLW 839 "top clock eco: $name keeps its leaf, its launched paths meet setup ([dict get $before launch_setup] ps); before: $before"
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  set leaf [skew_driver $leaf_net]
  set parent [skew_driver [[$leaf findITerm A] getNet]]
  set source_net [[$parent findITerm A] getNet]
  if {[$source_net getSigType] ne "CLOCK"} {
    utl::error FLW 855 "top clock eco: [$source_net getName] is not a clock net"
  }

  set buffer [odb::dbInst_create $block $master skew_buf_$index]
  set buffer_net [odb::dbNet_create $block skew_net_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $buffer_net
  $clock_iterm disconnect
  $clock_iterm connect $buffer_net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  global_connect
  foreach net [list $source_net $leaf_net $buffer_net] {
    dict set nets [$net getName] $net
  }
  lappend moved $inst $buffer
  set after [skew_slacks $name]
  utl::info FLW 856 "top clock eco: $name moved from [$leaf getName] to skew_buf_$index on [$source_net getName] (driven by [$parent getName] ahead of [$leaf getName]); before: $before; after, new connections without wires: $after"
  if {[dict get $after launch_hold] ne "none" && [dict get $after launch_hold] < $hold_margin} {
    utl::error FLW 857 "top clock eco: hold on the paths that $name launches would be [dict get $after launch_hold] ps, under the margin of $hold_margin ps"
  }
  if {[dict get $after capture_hold] ne "none" && [dict get $after capture_hold] < $hold_margin} {
    utl::error FLW 858 "top clock eco: hold at $name would be [dict get $after capture_hold] ps, under the margin of $hold_margin ps"
  }
  if {[dict get $after launch_setup] <= [dict get $before launch_setup]} {
    utl::error FLW 859 "top clock eco: setup on the paths that $name launches does not improve ([dict get $before launch_setup] to [dict get $after launch_setup] ps)"
  }
  incr index
}


# 2. Clock-pin slew
proc clock_pin_slew {pin} {
  set slew [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$fall > $slew} {
    set slew $fall
  }
  return $slew
}
set slow_pins [dict create]
set worst_before 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [clock_pin_slew $pin]
  if {$slew eq ""} {
    utl::error FLW 862 "top clock eco: no slew at [get_full_name $pin]"
  }
  if {$slew > $worst_before} {
    set worst_before $slew
  }
  if {$slew <= $slew_limit_slow} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict lappend slow_pins [$net getName] $iterm
  utl::info FLW 863 [format "top clock eco: %s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
set slew_master [[ord::get_db] findMaster $slew_buffer]
set split_index 0
set sibling_moves 0
dict for {net_name iterms} $slow_pins {
  set leaf_net [$block findNet $net_name]
  set leaf [skew_driver $leaf_net]
  # A net that also drives clock buffers is a level above the leaves: each
  # slow register on it moves down to the leaf net of the nearest of those
  # buffers, which clocks it later by about one buffer (P28:
  # u_ray_loader/load_ray[0], setup +32.9 ps into it at SS, hold +50.5 ps at
  # its D and +41.6 ps at its SI at FF).
  set children {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [$iterm getInst]
    set output [$child findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend children $child
    }
  }
  if {[llength $children] > 0} {
    foreach iterm $iterms {
      set register [$iterm getInst]
      set location [$register getLocation]
      set best ""
      foreach child $children {
        set child_location [$child getLocation]
        set distance [expr {abs([lindex $child_location 0] - [lindex $location 0]) + abs([lindex $child_location 1] - [lindex $location 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $child
          set best_distance $distance
        }
      }
      set child_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $child_net
      dict set nets [$leaf_net getName] $leaf_net
      dict set nets [$child_net getName] $child_net
      utl::info FLW 846 [format "top clock eco: %s moved from %s down to %s (driven by %s, %.1f um away)" \
        [$register getName] $net_name [$child_net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr sibling_moves
    }
    continue
  }
  set source_net [[$leaf findITerm A] getNet]
  if {[$source_net getSigType] ne "CLOCK"} {
    utl::error FLW 864 "top clock eco: [$source_net getName] ahead of [$leaf getName] is not a clock net"
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set buffer [odb::dbInst_create $block $slew_master clock_split_$split_index]
  set buffer_net [odb::dbNet_create $block clock_split_net_$split_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  foreach net [list $source_net $leaf_net $buffer_net] {
    dict set nets [$net getName] $net
  }
  lappend moved NULL $buffer
  utl::info FLW 865 "top clock eco: [llength $iterms] pins of $net_name moved to clock_split_$split_index ($slew_buffer) on [$source_net getName], ahead of [$leaf getName]"
  incr split_index
}
set worst_hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
utl::info FLW 845 "top clock eco: $sibling_moves registers moved down a level, $split_index leaf nets split"
utl::info FLW 866 [format "top clock eco: clock-pin slew at SS before %.1f ps, %d pins over %.1f ps on %d nets; hold after both parts %s ps (new connections without wires)" \
  $worst_before [llength [concat {*}[dict values $slow_pins]]] $slew_limit_slow [dict size $slow_pins] $worst_hold]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# 2b. Register-output slew. The fix rounds step up only buffers and
# inverters, so a slew or capacitance miss on a net that a scan flop drives
# stays. In P30 the second fix round left five at SS, all on such nets:
# u_result_drain/u_port/out_data[28] (SDFHx1; QN 334.0 ps against 320, and
# its loads buffer[38]/SI 344.4, _447_/A and _736_/A 334.2 ps) and
# buffer[21]/SI 325.0 ps behind quadrants[1].u_broadcast/tile_node_planes[142]
# (SDFHx1). Each such flop steps up the SDFH sizes (x2 1.404 um, x3 1.458,
# x4 1.674, against 1.35 for x1; the same pins and function) while the pin
# misses and worst setup stays above its floor; the flop is legalized with
# the new buffers and all its nets, clock net included, are routed again.
proc register_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  set misses [regexp -all {\(VIOLATED\)} $text]
  if {$misses > 0 && [llength $pins] == 0} {
    utl::error FLW 840 "top clock eco: $misses slew and capacitance misses but no pin read from the report"
  }
  return $pins
}
set flop_ladder {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set flop_cells [get_lib_cells [lmap size $flop_ladder {set size "*/${size}_ASAP7_75t_L"}]]
unset_dont_use $flop_cells
set slew_pins_before [register_slew_pins]
set flops_upsized 0
foreach name $slew_pins_before {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [lsearch -exact [register_slew_pins] $name] < 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set original [get_property $cell ref_name]
  regsub {_ASAP7_75t_L$} $original {} size
  set flop_index [lsearch -exact $flop_ladder $size]
  if {$flop_index < 0} {
    continue
  }
  set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::env(FIX_SETUP_MARGIN))}]
  set current $original
  while {[lsearch -exact [register_slew_pins] $name] >= 0 && $flop_index + 1 < [llength $flop_ladder]} {
    incr flop_index
    replace_cell $cell [lindex [get_lib_cells */[lindex $flop_ladder $flop_index]_ASAP7_75t_L] 0]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$current] 0]
      break
    }
    set current [get_property $cell ref_name]
  }
  if {$current eq $original} {
    utl::info FLW 841 "top clock eco: $name misses, driven by [get_full_name $cell] ($original), no larger size helps; left"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  lappend moved NULL $inst
  utl::info FLW 842 "top clock eco: [get_full_name $cell] now $current (was $original) for $name"
  incr flops_upsized
}
set_dont_use $flop_cells
utl::info FLW 843 "top clock eco: $flops_upsized flops upsized; slew and capacitance misses [llength $slew_pins_before] pins before, [llength [register_slew_pins]] after (new connections without wires)"

# 3. Hold misses that the moved clock pins leave: the smallest delay cell
# whose FF delay covers what the endpoint lacks goes in front of it, as in
# top_fix.tcl, where its setup slack stays 20 ps above the cell's SS delay.
# In a probe on P28 the move of u_ray_loader/load_ray[0] off its leaf net
# left -7.1 ps (new connections without wires) on its scan path into
# quadrants[0].u_broadcast/tile_node_origin[5]/SI.
set hb_names {HB1xp67_ASAP7_75t_L 9 16 HB2xp67_ASAP7_75t_L 14 26 HB3xp67_ASAP7_75t_L 21 38 HB4xp67_ASAP7_75t_L 28 51}
set hb_cells [get_lib_cells [lmap {name ff ss} $hb_names {set name "*/$name"}]]
unset_dont_use $hb_cells
set delay_cells 0
# The endpoints and their slack are read before the first insertion: an
# insertion frees the path objects, and reading the next one crashed the
# session (a probe on P30's second fix round, with two misses).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_ends [get_property $path endpoint] [get_property $path slack]
}
foreach {pin hold} $hold_ends {
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    set setup 1e9
  }
  if {[get_property $pin is_port]} {
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
    utl::error FLW 867 "top clock eco: hold [format %.1f $hold] ps at the output port [get_full_name $pin]"
  }
  set lack [expr {$hold_margin - $hold}]
  set cell ""
  foreach {name ff ss} $hb_names {
    if {$ff >= $lack} {
      set cell $name
      break
    }
  }
  if {$cell eq "" || $setup < $ss + 20.0} {
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
    utl::error FLW 868 "top clock eco: hold [format %.1f $hold] ps at [get_full_name $pin], setup [format %.1f $setup] ps there, no delay cell fits"
  }
  set driver_net [[sta::sta_to_db_pin $pin] getNet]
  set new [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name clock_eco_hold_$delay_cells -net_name clock_eco_hold_net_$delay_cells]
  if {[catch {$new getName} new_name] && [catch {get_full_name $new} new_name]} {
    utl::error FLW 869 "top clock eco: insert_buffer returned no instance in front of [get_full_name $pin]"
  }
  set new_inst [$block findInst $new_name]
  lappend moved NULL $new_inst
  dict set nets [$driver_net getName] $driver_net
  set new_net [[sta::sta_to_db_pin $pin] getNet]
  dict set nets [$new_net getName] $new_net
  utl::info FLW 847 [format "top clock eco: %s in front of %s, hold %.1f ps before it" $cell [get_full_name $pin] $hold]
  incr delay_cells
}
set_dont_use $hb_cells
set worst_hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set worst_setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
utl::info FLW 848 "top clock eco: $delay_cells delay cells; now setup $worst_setup ps, hold $worst_hold ps (new connections without wires)"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
if {$worst_setup < 0.0} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
  utl::error FLW 844 "top clock eco: setup after the changes $worst_setup ps"
}
if {$worst_hold < $hold_margin} {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
  utl::error FLW 849 "top clock eco: hold after the changes $worst_hold ps, under the margin of $hold_margin ps"
}

# Legalize the new buffers alone.
set buffers {}
foreach {inst buffer} $moved {
  lappend buffers $buffer
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets of every cell within 1 um of a new buffer in its row or the
# rows above and below, whose pin access is found anew, and the scan-enable
# nets (top_fix.tcl gives the reason).
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $micron)}]
set beside 0
foreach buffer $buffers {
  set box [$buffer getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set left   [expr {[$box xMin] - $reach}]
  set right  [expr {[$box xMax] + $reach}]
  set bottom [expr {[$box yMin] - $row_height}]
  set top    [expr {[$box yMax] + $row_height}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore] || $other eq $buffer} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] < $left || [$other_box xMin] > $right || [$other_box yMax] <= $bottom || [$other_box yMin] >= $top} {
      continue
    }
    incr beside
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
}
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
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# port nets that the incremental route took off M7 are routed again
source $::env(FLOW_SCRIPTS_DIR)/top_geometry.tcl
source $::env(FLOW_SCRIPTS_DIR)/top_port_guides.tcl
foreach net [top_port_guides] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set nets [$net getName] $net
}
utl::info FLW 860 "top clock eco: [llength $buffers] cells placed ($index skew buffers, $split_index slew buffers, $delay_cells delay cells added, $flops_upsized flops upsized), $beside cells beside them, $scan_enable_nets scan-enable nets, [dict size $nets] nets to route"

set handle [open $results/${prefix}_route_args.txt w]
puts $handle "-output_drc $::env(REPORTS_DIR)/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1"
close $handle
close [open $results/${prefix}_route_nets.txt w]
write_db $results/${prefix}_preroute.odb
utl::info FLW 861 "top clock eco: database saved for routing (${prefix}_preroute.odb)"
