# ============================================================================
# top_fix.tcl : girasol_rtu timing and slew fix on the routed ECO database
# ============================================================================

# Runs after the ECO's routing (top_eco_route.tcl, which writes
# 5_4_eco_done.odb). The ECO repairs on the first routing's extraction and
# the top is then routed again whole, so what the final wires leave is fixed
# here, on their own extraction. In run P21 sign-off found, after that
# routing, setup -58.3 ps on 21 south inputs, each through two HB4xp67 hold
# cells of the tree stage (114.8 and 83.5 ps at SS on ray_data[206]), hold
# -3.5 ps on one south input, -5.2 ps at node_ready and 11 slew pins.
# The make rule runs it in two rounds, each followed by the routing of what
# it changed (top_eco_route.tcl): FIX_PREFIX names a round's files (5_5_fix,
# then 5_6_fix), FIX_IN the routed database it starts from (5_4_eco_done.odb,
# then 5_5_fix_done.odb) and FIX_OUT the database that the round ends in.
# The second round judges the first one's cells on their own routed wires:
# in run P22 a delay cell that the first round timed at 51 ps on a net
# without wires took 105.1 ps routed, behind a slow port wire.
# Without FIX_STEP this is the driver:
#   extract : a session of its own extracts FIX_IN to SPEF with the via
#             resistances that sign-off's extraction sets, and writes no
#             database (extraction drops the router's patches from the
#             database in memory);
#   repair  : this session reads the database with that SPEF at both
#             corners and the level's SDC, then
#             1. downsizes hold cells (HB2xp67 to HB4xp67) on paths that
#                miss setup, one step at a time, while the hold slack at
#                their endpoints stays at FIX_HOLD_MARGIN or more;
#             2. repairs slew and capacitance (repair_design), with the
#                nets of the input ports held: a buffer at a port wire's far
#                end leaves the wire's own slew as it was (P22: 357.1 ps at
#                such a buffer's input); then steps up the buffer or
#                inverter that drives each pin still over its limit;
#             3. puts the smallest delay cell that covers each hold miss in
#                front of its endpoint, and steps it down to a smaller one
#                where the endpoint's setup slack, timed through the new cell
#                with its real input slew, falls under 20 ps;
#             4. repairs setup (repair_timing, delay cells barred);
#             legalizes the new and resized cells alone, destroys the wires
#             of their nets, of their neighbours' signal nets and of the
#             scan-enable nets, routes those globally, and saves
#             ${FIX_PREFIX}_preroute.odb. With
#             nothing to fix it writes FIX_OUT itself.
# The make rule then routes it with top_eco_route.tcl (ECO_ROUTE_PREFIX =
# FIX_PREFIX), whose fill session writes FIX_OUT.
set results $::env(RESULTS_DIR)
set prefix 5_5_fix
set fix_in 5_4_eco_done.odb
set fix_out 5_route.odb
foreach {name var} {FIX_PREFIX prefix FIX_IN fix_in FIX_OUT fix_out} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $var $::env($name)
  }
}
set spef $results/$prefix.spef
if {![info exists ::env(FIX_STEP)]} {
  set ::env(FIX_STEP) extract
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  set ::env(FIX_STEP) repair
}
foreach stale [list ${prefix}_preroute.odb ${prefix}_routed.odb ${prefix}_route_nets.txt $fix_out] {
  if {$::env(FIX_STEP) ne "extract"} {
    file delete -force $results/$stale
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
close [open $results/${prefix}_empty.sdc w]
load_design $fix_in ${prefix}_empty.sdc
set block [ord::get_db_block]

if {$::env(FIX_STEP) eq "extract"} {
  # the extraction rules' via resistances, in ohms a cut, as sign-off's
  # extraction sets them (the technology LEF gives none)
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 870 "top fix: no layer $layer in the technology"
    }
    $tech_layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$::env(FIX_STEP) ne "repair"} {
  utl::error FLW 871 "top fix: unknown FIX_STEP $::env(FIX_STEP)"
}

set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set hold_margin  $::env(FIX_HOLD_MARGIN)
set setup_margin $::env(FIX_SETUP_MARGIN)

proc fix_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
proc fix_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
set slew_before [fix_slew_misses]
utl::info FLW 872 [format "top fix: before, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
  [fix_worst max] [fix_worst min] $slew_before]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set ::fix_nets {}

# 1. Hold cells on setup misses
# HB master names in order of delay; a cell steps down one master at a time.
set hb_order {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc fix_hold_cells_on {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of $pin]
    set master [get_property $cell ref_name]
    if {[string match HB*xp67_ASAP7_75t_L $master] && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}
# the worst hold slack of the paths through a cell's output
proc fix_min_hold {cell} {
  set worst 1e30
  foreach pin [get_pins -of $cell -filter "direction == output"] {
    foreach path [find_timing_paths -through $pin -path_delay min] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set hb_cells [get_lib_cells [lmap name $hb_order {string cat */ $name}]]
if {[llength $hb_cells] < 4} {
  utl::error FLW 882 "top fix: [llength $hb_cells] HB delay cells in the libraries, where each corner has four"
}
unset_dont_use $hb_cells
set downsized 0
set step_count 0
set misses {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
  lappend misses [get_property $path endpoint]
}
foreach pin $misses {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    continue
  }
  # the slowest first: HB4xp67 before HB3xp67
  set cells [lsort -command {apply {{a b} {
    string compare [get_property $b ref_name] [get_property $a ref_name]}}} [fix_hold_cells_on $path]]
  foreach cell $cells {
    while {[get_property $pin slack_max] < $setup_margin} {
      set master [get_property $cell ref_name]
      set index [lsearch -exact $hb_order $master]
      if {$index <= 0} {
        break
      }
      set smaller [lindex $hb_order [expr {$index - 1}]]
      replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
      if {[fix_min_hold $cell] < $hold_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      incr step_count
    }
    if {[get_property $pin slack_max] >= $setup_margin} {
      break
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr downsized
  }
}
utl::info FLW 873 [format "top fix: %d setup misses, %d hold cells downsized in %d steps, setup %.1f ps, hold %.1f ps" \
  [llength $misses] $downsized $step_count [fix_worst max] [fix_worst min]]

set_dont_use $hb_cells
remove_fillers
global_route -start_incremental

# 2. Slew and capacitance on the routed wires, the input ports' nets held
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    lappend port_nets [get_nets [$net getName]]
  }
}
if {[llength $port_nets] == 0} {
  utl::error FLW 883 "top fix: no input-port net found to hold"
}
if {[fix_slew_misses] > 0} {
  set_dont_touch $port_nets
  if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
    utl::warn FLW 874 "top fix: slew repair stopped ($message)"
  }
  unset_dont_touch $port_nets
  utl::info FLW 875 "top fix: slew and capacitance misses $slew_before before repair, [fix_slew_misses] after ([llength $port_nets] input-port nets held)"
}

# 2b. Drivers of what repair_design left: a buffer or inverter that drives
# a pin over its slew or capacitance limit steps up its own family, one size
# at a time, while that pin misses and the worst setup slack stays at the
# margin or at its value before the step. In run P23 repair_design left two
# BUFx6f nets of 84 and 87 um 2 to 5 ps over the 320 ps limit at SS; a
# BUFx12f on each, timed on P23's routed SPEF, clears both. Port-driven
# nets and delay cells are left: they have no driver here to size.
set size_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc fix_slew_pins {} {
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
  return $pins
}
proc fix_pin_misses {pin} {
  return [expr {[lsearch -exact [fix_slew_pins] $pin] >= 0}]
}
set upsized 0
set slew_pins [fix_slew_pins]
if {[fix_slew_misses] > 0 && [llength $slew_pins] == 0} {
  utl::error FLW 889 "top fix: [fix_slew_misses] slew and capacitance misses but no pin read from the report"
}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![fix_pin_misses $name]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set original $master
  regsub {_ASAP7_75t_L$} $master {} size
  set ladder {}
  foreach candidate $size_ladders {
    if {[lsearch -exact $candidate $size] >= 0} {
      set ladder $candidate
    }
  }
  if {$ladder eq ""} {
    utl::info FLW 890 "top fix: $name misses, driven by [get_full_name $cell] ($master), which is no buffer or inverter; left"
    continue
  }
  set setup_floor [expr {min([fix_worst max], $setup_margin)}]
  set index [lsearch -exact $ladder $size]
  while {[fix_pin_misses $name] && $index + 1 < [llength $ladder]} {
    incr index
    set bigger [lindex [get_lib_cells -quiet */[lindex $ladder $index]_ASAP7_75t_L] 0]
    if {$bigger eq ""} {
      continue
    }
    replace_cell $cell $bigger
    if {[fix_worst max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      break
    }
    set master [get_property $cell ref_name]
  }
  if {$master ne $original} {
    utl::info FLW 891 [format "top fix: %s now %s (was %s) for %s" [get_full_name $cell] $master $original $name]
    incr upsized
  }
}
utl::info FLW 892 "top fix: $upsized drivers upsized, [fix_slew_misses] slew and capacitance misses left"

# 3. Hold: one delay cell a round in front of each endpoint under the
# margin, the smallest whose FF delay covers what it lacks (HB1xp67 to
# HB4xp67 at about 9, 14, 21 and 28 ps at FF, 16, 26, 38 and 51 ps at SS),
# while the endpoint's setup slack stays 20 ps above that cell's SS delay.
# A cell that leaves its endpoint's setup under 20 ps, timed through it,
# steps down, and its endpoint is left alone in later rounds.
proc fix_setup_at {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    utl::error FLW 888 "top fix: no setup slack at [get_full_name $pin] after its delay cell"
  }
  return $slack
}
set inserted 0
set given_up {}
set ::fix_serial 0
unset_dont_use $hb_cells
# An endpoint at a tile's input pin takes FIX_TILE_HOLD_EXTRA more margin:
# the tile's view times hold to its pin, and flat timing reads the tile's
# own input register a few ps worse (run P24: -1.2 ps at FF into tiles[11]).
set tile_extra $::env(FIX_TILE_HOLD_EXTRA)
proc fix_hold_margin_at {pin hold_margin tile_extra} {
  if {[get_property $pin is_port]} {
    return $hold_margin
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rtu_tile"} {
    return [expr {$hold_margin + $tile_extra}]
  }
  return $hold_margin
}
set tile_hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $tile_extra}] \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] < [fix_hold_margin_at $pin $hold_margin $tile_extra]} {
      lappend ends $pin
    }
  }
  set added 0
  set stepped 0
  foreach pin $ends {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "" || $setup eq "INF" || $hold eq "" || $hold eq "INF" || [get_property $pin is_port]
        || [dict exists $given_up [get_full_name $pin]]} {
      continue
    }
    set margin [fix_hold_margin_at $pin $hold_margin $tile_extra]
    set lack [expr {$margin - $hold}]
    foreach {cell ff ss} {HB1xp67_ASAP7_75t_L 9 16 HB2xp67_ASAP7_75t_L 14 26 HB3xp67_ASAP7_75t_L 21 38
                          HB4xp67_ASAP7_75t_L 28 51} {
      if {$ff >= $lack} {
        break
      }
    }
    if {$setup < $ss + 20.0} {
      continue
    }
    incr ::fix_serial
    # the names given are base names, to which insert_buffer adds a number;
    # they start with a letter, since write_verilog escapes no name and a
    # net named 5_5_fix_... stopped every netlist reader in run P23
    set new [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name "fix_hold_${prefix}_$::fix_serial" -net_name "fix_hold_net_${prefix}_$::fix_serial"]
    if {[catch {$new getName} name] && [catch {get_full_name $new} name]} {
      utl::error FLW 887 "top fix: insert_buffer returned no instance in front of [get_full_name $pin]"
    }
    # the endpoint timed again through the new cell, with the slew at its
    # input (its own nets have no wires yet); under 20 ps of setup the cell
    # steps down to a smaller delay cell, down to HB1xp67. (remove_buffers
    # on such a cell left the timing graph broken: the next setup repair
    # crashed in a probe on the first routed top.)
    set after [fix_setup_at $pin]
    set master $cell
    while {$after < 20.0 && [set index [lsearch -exact $hb_order $master]] > 0} {
      set master [lindex $hb_order [expr {$index - 1}]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set after [fix_setup_at $pin]
    }
    if {$master ne $cell} {
      utl::info FLW 885 [format "top fix: %s in front of %s stepped down to %s, setup %.1f ps through it" \
        $cell [get_full_name $pin] $master $after]
      dict set given_up [get_full_name $pin] 1
      incr stepped
    }
    if {$margin > $hold_margin} {
      incr tile_hold_cells
    }
    incr added
  }
  utl::info FLW 876 [format "top fix: hold round %d, %d misses, %d cells (%d stepped down for setup), hold now %.1f ps" \
    $round [llength $ends] $added $stepped [fix_worst min]]
  incr inserted $added
  if {$added == 0} {
    break
  }
}
set_dont_use $hb_cells
utl::info FLW 893 "top fix: $tile_hold_cells of the $inserted delay cells stand at tile input pins ($tile_extra ps more margin there)"

# 4. Setup, with the delay cells barred again
if {[fix_worst max] < $setup_margin} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose} message]} {
    utl::warn FLW 877 "top fix: setup repair stopped ($message)"
  }
}
utl::info FLW 878 [format "top fix: after repair, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses (new nets without wires)" \
  [fix_worst max] [fix_worst min] [fix_slew_misses]]

# Legalize the new and resized cells alone.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
if {[llength $touched] == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 879 "top fix: nothing to change; $fix_out written"
  orfs_write_db $results/$fix_out
  exit
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of the changed cells, and the signal nets of every cell within 1 um
# in its row or the rows above and below, whose pin access is found anew
# (as in eco.tcl).
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $micron)}]
set bin_width [expr {round(10.0 * $micron)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend bins "$bin,[$box yMin]" $inst
  }
}
set beside {}
foreach inst $touched {
  set box [$inst getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set left  [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
    for {set bin [expr {$left / $bin_width}]} {$bin <= $right / $bin_width} {incr bin} {
      if {![dict exists $bins "$bin,$y"]} {
        continue
      }
      foreach other [dict get $bins "$bin,$y"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
          dict set beside [$other getName] $other
        }
      }
    }
  }
}
foreach other [dict values $beside] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
# The scan-enable nets are routed again whole. In run P28 the first round's
# incremental detailed routing stopped on DRT-1231 (a pin without access
# point) in six tries, each time at the SE pin of a scan flop 6 to 64 um from
# the nearest changed cell, on a net whose wires it kept; each pin was
# accessed once its own net's wires were destroyed, and the next try stopped
# at another SE pin. In P28 there are 271 such nets with about 10,000 pins;
# the functional modes hold scan enable constant.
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
utl::info FLW 884 "top fix: $scan_enable_nets scan-enable nets added to the nets routed again"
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
utl::info FLW 880 "top fix: [llength $touched] cells changed ($downsized hold cells downsized, $inserted delay cells added), [dict size $beside] beside them, [dict size $nets] nets to route"

set handle [open $results/${prefix}_route_args.txt w]
puts $handle "-output_drc $::env(REPORTS_DIR)/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1"
close $handle
close [open $results/${prefix}_route_nets.txt w]
write_db $results/${prefix}_preroute.odb
utl::info FLW 881 "top fix: database saved for routing (${prefix}_preroute.odb)"
