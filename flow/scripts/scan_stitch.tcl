# ============================================================================
# scan_stitch.tcl : location-ordered scan chains after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $direction eq "input"} {
      lappend found $iterm
    } elseif {[$iterm isOutputSignal] && $direction eq "output"} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 911 "scan_stitch: port $port is missing or unconnected"
  }
  return [$bterm getNet]
}

# Net that a scan input port drives, past its port buffer
proc chain_source {block port} {
  set net [port_net $block $port]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [is_buffer $inst]} {
      set net [[lindex [signal_iterms $inst output] 0] getNet]
      continue
    }
    utl::error FLW 912 "scan_stitch: $port already drives [llength $loads] pins"
  }
}

# Net that drives a scan output port, ahead of its port buffer. The tie cell
# that holds the output low in the RTL is removed.
proc chain_sink {block port} {
  set net [port_net $block $port]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[lindex [signal_iterms $inst input] 0] getNet]
      continue
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    }
    utl::error FLW 914 "scan_stitch: $port is driven by [$inst getName]"
  }
}

# A scan output whose RTL tie had no port buffer is left driven straight by
# the last flop of its chain; it gets a buffer of its own at the port, as the
# flow gives every other output.
proc buffer_scan_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
    return
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 922 "scan_stitch: no BUFx2_ASAP7_75t_L for the $port buffer"
  }
  set name [string map {[ _ ] {}} $port]
  set out_net [odb::dbNet_create $block "${name}_port"]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  $bterm disconnect
  $bterm connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xCenter], [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$die yMin]), [$die yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "scan_stitch: $port driven through [$buffer getName]"
}

# Instance names compare without the escapes that STA adds
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order in horizontal bands, from the first band given
proc serpentine {flops band_height downward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {$y / $band_height}]
    if {$downward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  set forward 1
  set current ""
  set row {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry band x inst
    if {$band ne $current && $current ne ""} {
      lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
      set forward [expr {!$forward}]
      set row {}
    }
    set current $band
    lappend row $inst
  }
  lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
  return $ordered
}

# SI of each flop from the QN of the one before; returns the last QN net
proc stitch {source flops} {
  set previous $source
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 915 "scan_stitch: [$inst getName] has no QN net"
    }
  }
  return $previous
}

proc join_nets {block driver_net sink_net} {
  foreach iterm [net_loads $sink_net] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  foreach bterm [$sink_net getBTerms] {
    $bterm disconnect
    $bterm connect $driver_net
  }
  odb::dbNet_destroy $sink_net
}

# A flop whose D comes straight from a port or from another clock domain is
# the first stage of a synchronizer.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[lindex [signal_iterms $source input] 0] getNet]
      continue
    }
    set name [plain_name [$source getName]]
    return [expr {[dict exists $domain_of $name] &&
                  [dict get $domain_of $name] ne [dict get $domain_of [plain_name [$inst getName]]]}]
  }
  return 0
}

# Moves the last flop that is no synchronizer first stage to the chain's end
proc end_on_safe_flop {chain domain_of index} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $chain $last] $domain_of]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 920 "scan_stitch: every flop of chain $index is a synchronizer first stage"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_height [expr {round(2.7 * $micron)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
    lappend tiles $inst
  }
}

# ----------------------------------------------------------------------------
# Hardened tile: one chain, down the west half and up the east half
# ----------------------------------------------------------------------------
if {[llength $tiles] == 0} {
  set source [chain_source $block scan_in]
  set sink   [chain_sink   $block scan_out]

  set middle [[$block getDieArea] xCenter]
  set west {}
  set east {}
  foreach inst $flops {
    if {[lindex [centre $inst] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set chain [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
  join_nets $block [stitch $source $chain] $sink
  buffer_scan_output $block scan_out
  utl::info FLW 916 "scan_stitch: chain 0 holds [llength $chain] flops"
  return
}

# ----------------------------------------------------------------------------
# Top: sixteen clk chains through one tile each, chain 16 on reg_clk
# ----------------------------------------------------------------------------
set domain_of {}
foreach clock {clk reg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [plain_name [get_full_name $cell]] $clock
  }
}

set tile_of_index {}
foreach tile $tiles {
  if {![regexp {\[([0-9]+)\]} [plain_name [$tile getName]] -> index]} {
    utl::error FLW 917 "scan_stitch: no tile index in [$tile getName]"
  }
  dict set tile_of_index $index $tile
}

# The top clk flops are split into sixteen equal shares by location: eight
# bands by x, each split by y between its south and its north tile.
set register_flops {}
set compute_flops {}
foreach inst $flops {
  set name [plain_name [$inst getName]]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 918 "scan_stitch: $name is clocked by neither clk nor reg_clk"
  }
  if {[dict get $domain_of $name] eq "reg_clk"} {
    lappend register_flops $inst
  } else {
    lassign [centre $inst] x y
    lappend compute_flops [list $x $y $inst]
  }
}

set placed_tiles {}
dict for {index tile} $tile_of_index {
  lassign [centre $tile] x y
  lappend placed_tiles [list $x $y $index]
}
set placed_tiles [lsort -integer -index 0 $placed_tiles]
set columns [expr {[llength $placed_tiles] / 2}]
set compute_flops [lsort -integer -index 0 $compute_flops]
set per_column [expr {([llength $compute_flops] + $columns - 1) / $columns}]

set share {}
for {set column 0} {$column < $columns} {incr column} {
  set pair [lsort -integer -index 1 [lrange $placed_tiles [expr {2 * $column}] [expr {2 * $column + 1}]]]
  set band [lsort -integer -index 1 [lrange $compute_flops [expr {$column * $per_column}] \
    [expr {($column + 1) * $per_column - 1}]]]
  set half [expr {([llength $band] + 1) / 2}]
  dict set share [lindex $pair 0 2] [lrange $band 0 [expr {$half - 1}]]
  dict set share [lindex $pair 1 2] [lrange $band $half end]
}

# Each chain enters its tile first, so that the tile's scan_in keeps the
# port that drives it in the RTL; the tile's scan_out then feeds the top
# share, which starts at the flop nearest that pin and ends on its scan_out
# port. No chain ends on the first stage of a synchronizer.
dict for {index tile} $tile_of_index {
  set out_pin [$tile findITerm scan_out]
  set pin_box [$out_pin getBBox]
  set keyed {}
  foreach entry [dict get $share $index] {
    lassign $entry x y inst
    lappend keyed [list [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}] $inst]
  }
  set members [end_on_safe_flop [lmap entry [lsort -integer -increasing -index 0 $keyed] {lindex $entry 1}] \
    $domain_of $index]
  set source [$out_pin getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_tile_${index}"]
    $out_pin connect $source
  }
  set sink [chain_sink $block "scan_out\[$index\]"]
  join_nets $block [stitch $source $members] $sink
  buffer_scan_output $block "scan_out\[$index\]"
  utl::info FLW 919 "scan_stitch: chain $index holds [$tile getName] and [llength $members] top flops"
}

# Chain 16 must not end on the first stage of a synchronizer.
set chain [end_on_safe_flop [serpentine $register_flops $band_height 0] $domain_of 16]
set source [chain_source $block "scan_in\[16\]"]
set sink   [chain_sink   $block "scan_out\[16\]"]
join_nets $block [stitch $source $chain] $sink
buffer_scan_output $block "scan_out\[16\]"
utl::info FLW 921 "scan_stitch: chain 16 holds [llength $chain] reg_clk flops"
