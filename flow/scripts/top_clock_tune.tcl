# ============================================================================
# top_clock_tune.tcl : column delay chains tuned to the tiles' insertion
# ============================================================================

# Sourced by top_cts_post.tcl once the column register trees exist. Each
# column's register tree must reach its registers as late as the tiles' own
# trees reach the tile flops: the arrival at the tile clock pins plus the
# insertion delay in the tile's slow timing view (midway between its min and
# max clock tree paths, scaled by the SDC's 5% late derate). Arrivals are
# read late at SS on placement estimates, or, when the ECO stage sources this
# with ::top_clock_tune_parasitics set to "loaded", on the routed extraction
# already read (new chain nets then count without wire). Each round adds or
# removes whole chain buffers by the measured delay of one;
# TOP_CLOCK_REG_OFFSET (ps) moves the target later. A net that loses a chain
# buffer is listed in ::eco_nets for the ECO stage to reroute.

proc lib_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 970 "top_clock_tune: no ${kind}_clock_tree_path rise in $path"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc mean_late {pins} {
  if {[llength $pins] == 0} {
    utl::error FLW 971 "top_clock_tune: no pins to measure"
  }
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 972 "top_clock_tune: [get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a column net, through the tree's buffers
proc column_sinks {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set leaf_nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads are buffers with no output net
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaf_nets [$net getName]
    }
  }
  set pins {}
  foreach name $leaf_nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The chain master is set by top_clock_trunk.tcl at the tree stage; a
# session of its own (the ECO stage) sets it here. A new buffer's name skips
# the names that an earlier session's chain buffers hold.
proc chain_add {c} {
  set block [ord::get_db_block]
  if {![info exists ::chain_master]} {
    set ::chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  }
  set chain [dict get $::column_chains $c]
  set first [lindex $chain 0]
  set tap [[$first findITerm A] getNet]
  incr ::chain_serial
  while {[$block findInst "clk_chain_${c}_t$::chain_serial"] ne "NULL" ||
         [$block findNet "clk_chain_${c}_t${::chain_serial}_o"] ne "NULL"} {
    incr ::chain_serial
  }
  set name "clk_chain_${c}_t$::chain_serial"
  set inst [odb::dbInst_create $block $::chain_master $name]
  $inst setLocation {*}[$first getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_o"]
  $net setSigType CLOCK
  [$first findITerm A] disconnect
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  [$first findITerm A] connect $net
  dict set ::column_chains $c [linsert $chain 0 $inst]
}

proc chain_remove {c} {
  set chain [dict get $::column_chains $c]
  if {[llength $chain] < 2} {
    return 0
  }
  set first [lindex $chain 0]
  set second [lindex $chain 1]
  set tap [[$first findITerm A] getNet]
  set between [[$first findITerm Y] getNet]
  [$second findITerm A] disconnect
  [$first findITerm A] disconnect
  [$first findITerm Y] disconnect
  odb::dbInst_destroy $first
  odb::dbNet_destroy $between
  [$second findITerm A] connect $tap
  lappend ::eco_nets $tap
  dict set ::column_chains $c [lrange $chain 1 end]
  return 1
}

# The chains as drawn by top_clock_trunk.tcl, read again from the database
# when this runs in a session of its own
proc read_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set c 0} {$c < 8} {incr c} {
    set net [$block findNet "clk_regs_$c"]
    if {$net eq "NULL"} {
      continue
    }
    set chain {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_chain_${c}_* [[$driver getInst] getName]]} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      utl::error FLW 977 "top_clock_tune: clk_regs_$c has no delay chain"
    }
    dict set chains $c $chain
  }
  return $chains
}

set ::column_chains [read_chains]
set ::chain_serial 0
set tile_lib ""
foreach path $::env(SLOW_LIB_FILES) {
  if {[string match *rtu_tile_slow.lib $path]} {
    set tile_lib $path
  }
}
if {$tile_lib eq ""} {
  utl::error FLW 973 "top_clock_tune: no rtu_tile_slow.lib in SLOW_LIB_FILES"
}
set insertion [lib_insertion $tile_lib]
set offset [expr {[info exists ::env(TOP_CLOCK_REG_OFFSET)] ? $::env(TOP_CLOCK_REG_OFFSET) : 0.0}]

proc tune_parasitics {} {
  if {![info exists ::top_clock_tune_parasitics] || $::top_clock_tune_parasitics ne "loaded"} {
    estimate_parasitics -placement
  }
}

set ::eco_nets {}
set_propagated_clock [all_clocks]
tune_parasitics

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rtu_tile" *] -filter "name == clk"]
if {[llength $tile_pins] != 16} {
  utl::error FLW 974 "top_clock_tune: found [llength $tile_pins] tile clock pins, expected 16"
}
set target [expr {[mean_late $tile_pins] + 1.05 * $insertion + $offset}]
utl::info FLW 975 [format "top_clock_tune: tile pins %.1f ps late at SS, insertion %.1f ps, register target %.1f ps" \
  [mean_late $tile_pins] $insertion $target]

for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach c [dict keys $::column_chains] {
    set chain [dict get $::column_chains $c]
    set pins [column_sinks "clk_regs_$c"]
    set arrival [mean_late $pins]
    set chain_in  [get_pins [[lindex $chain 0] getName]/A]
    set chain_out [get_pins [[lindex $chain end] getName]/Y]
    set step [expr {([get_property $chain_out arrival_max_rise] - [get_property $chain_in arrival_max_rise]) / [llength $chain]}]
    set error [expr {$target - $arrival}]
    set moves [expr {round($error / $step)}]
    utl::info FLW 976 [format "top_clock_tune: round %d column %d: %d registers at %.1f ps, chain %d x %.1f ps, %+d" \
      $round $c [llength $pins] $arrival [llength $chain] $step $moves]
    for {set k 0} {$k < $moves} {incr k} {
      chain_add $c
      incr changed
    }
    for {set k 0} {$k < -$moves} {incr k} {
      incr changed [chain_remove $c]
    }
  }
  if {$changed == 0} {
    break
  }
  tune_parasitics
}
