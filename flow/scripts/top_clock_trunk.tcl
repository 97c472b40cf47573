# ============================================================================
# top_clock_trunk.tcl : clk trunk along the spine, one tap per tile column
# ============================================================================

# Sourced by top_cts_pre.tcl once the root clock gates stand at their tiles.
#
# The stock tree split the root between the top's registers and the tile gate
# branches, so the two shared only the clk pin, and the 5% derates applied to
# both whole branches. Here a balanced trunk of buffers runs along the spine
# centre to one tap for each tile column (a binary tree over the eight
# columns). Each tap drives the root gates of the column's two tiles and, where
# the column has top registers, a delay chain to the column's register net,
# on which the tree builder builds the column's register tree (CTS_ARGS lists
# those nets and reg_clk only). The chain stands in for the tile's own
# insertion delay, so a register and the tiles of its column share the trunk
# down to the tap. top_clock_tune.tcl sets each chain's length once the
# register trees exist, so that every column's registers arrive with the
# tiles' flops; the port registers then share one target.
#
# Settings: TOP_TRUNK_SEGMENT (longest trunk wire between buffers, um),
# TOP_CHAIN_LENGTH (delay buffers in each chain before tuning).

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

# Every trunk stage costs about 45 ps at SS, so the trunk has few and strong
# stages: BUFx24 at each node, wires of up to 100 um between them, and a
# BUFx12 at the port, whose smaller input eases the port's driving cell.
# With 200 um, the tree builder's clock-net repair put SLVT wire buffers into
# the two 186 um branches of run P14, two on one side and one on the other,
# and without that repair (run P15) the west branch read 372 ps of slew at
# global route.
set ::trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::port_master  [$db findMaster BUFx12_ASAP7_75t_L]
set ::chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::gate_master  [$db findMaster ICGx4_ASAP7_75t_R]
if {$::trunk_master eq "NULL" || $::port_master eq "NULL" || $::chain_master eq "NULL" || $::gate_master eq "NULL"} {
  utl::error FLW 960 "top_clock_trunk: trunk, port, chain or gate master missing"
}
set segment_um   [expr {[info exists ::env(TOP_TRUNK_SEGMENT)] ? $::env(TOP_TRUNK_SEGMENT) : 100.0}]
set chain_length [expr {[info exists ::env(TOP_CHAIN_LENGTH)]  ? $::env(TOP_CHAIN_LENGTH)  : 8}]
if {$chain_length < 1} {
  utl::error FLW 966 "top_clock_trunk: TOP_CHAIN_LENGTH must be at least 1"
}
set ::trunk_segment [expr {round($segment_um * $micron)}]
set ::trunk_count 0

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y), legalized later, from net_in to a new net
proc trunk_buffer {master name x y net_in} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net_out [trunk_net "${name}_o"]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  incr ::trunk_count
  return [list $inst $net_out]
}

# Straight or L-shaped run from (x0, y0) to (x1, y1), with a repeater at
# every TOP_TRUNK_SEGMENT; returns the net that reaches (x1, y1).
proc trunk_run {prefix x0 y0 x1 y1 net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil(double($length) / $::trunk_segment))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {double($length) * $piece / $pieces}]
    set vertical [expr {abs($y1 - $y0)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    lassign [trunk_buffer $::trunk_master "${prefix}_rep$piece" $x $y $net] inst net
  }
  return $net
}

# The net that carries a clock to its sinks: past any single port buffer
proc sink_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      continue
    }
    return $net
  }
}

# ----------------------------------------------------------------------------
# Columns and the spine centre
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 16} {
  utl::error FLW 961 "top_clock_trunk: found [llength $tiles] tiles, expected 16"
}
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set xs {}
set south_top 0
set north_bottom [$die yMax]
foreach tile $tiles {
  set box [$tile getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lsearch -exact $xs $x] < 0} {
    lappend xs $x
  }
  if {[$box yMax] <= $middle_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set xs [lsort -integer $xs]
if {[llength $xs] != 8} {
  utl::error FLW 962 "top_clock_trunk: found [llength $xs] tile columns, expected 8"
}
set spine_y [expr {($south_top + $north_bottom) / 2}]

proc column_of {xs x} {
  set best 0
  for {set c 1} {$c < [llength $xs]} {incr c} {
    if {abs($x - [lindex $xs $c]) < abs($x - [lindex $xs $best])} {
      set best $c
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Sinks of the clk net, by column
# ----------------------------------------------------------------------------
set clk_net [sink_net $block clk]
set gates   [dict create]
set regs    [dict create]
set sinks   {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend sinks $iterm
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set column [column_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates $column $iterm
  } else {
    dict lappend regs $column $iterm
  }
  $iterm disconnect
}
for {set c 0} {$c < 8} {incr c} {
  if {![dict exists $gates $c] || [llength [dict get $gates $c]] != 2} {
    utl::error FLW 963 "top_clock_trunk: column $c does not hold two root clock gates"
  }
  if {![dict exists $regs $c]} {
    dict set regs $c {}
  }
}

# ----------------------------------------------------------------------------
# Trunk: port buffer, run to the spine centre, binary split to the columns
# ----------------------------------------------------------------------------
set clk_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set core [$block getCoreArea]
set port_y [expr {min(max(([$clk_box yMin] + [$clk_box yMax]) / 2, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
set port_x [expr {min(max($port_x, [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
lassign [trunk_buffer $::port_master clk_trunk_port $port_x $port_y $clk_net] port_inst net
set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set net [trunk_run clk_trunk_feed $port_x $port_y $root_x $spine_y $net]

set ::column_taps [dict create]
proc trunk_node {name columns xs x y net} {
  lassign [trunk_buffer $::trunk_master $name $x $y $net] inst out
  if {[llength $columns] == 1} {
    dict set ::column_taps [lindex $columns 0] $out
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
    set sum 0
    foreach c $part {
      incr sum [lindex $xs $c]
    }
    set child_x [expr {$sum / [llength $part]}]
    set child_net [trunk_run "${name}$side" $x $y $child_x $y $out]
    trunk_node "${name}$side" $part $xs $child_x $y $child_net
  }
}
trunk_node clk_trunk {0 1 2 3 4 5 6 7} $xs $root_x $spine_y $net

# ----------------------------------------------------------------------------
# Taps: the column's root gates, and a delay chain to its register net
# ----------------------------------------------------------------------------
set ::column_chains [dict create]
set ::column_nets   {}
set chain_pitch [expr {round(1.0 * $micron)}]
for {set c 0} {$c < 8} {incr c} {
  set tap [dict get $::column_taps $c]
  foreach iterm [dict get $gates $c] {
    $iterm connect $tap
    # The wrapper's ICGx1 gave a 140 ps slew at the tile clock pin (8.7 fF).
    [$iterm getInst] swapMaster $::gate_master
  }
  if {[llength [dict get $regs $c]] == 0} {
    utl::info FLW 967 "top_clock_trunk: column $c taps 2 root gates and no registers"
    continue
  }
  set net $tap
  set chain {}
  set x [lindex $xs $c]
  for {set k 0} {$k < $chain_length} {incr k} {
    lassign [trunk_buffer $::chain_master "clk_chain_${c}_$k" [expr {$x + ($k + 2) * $chain_pitch}] \
      [expr {$spine_y - 2 * $chain_pitch}] $net] inst net
    lappend chain $inst
  }
  set regs_net [trunk_net "clk_regs_$c"]
  set last [lindex $chain end]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $net
  [$last findITerm Y] connect $regs_net
  foreach iterm [dict get $regs $c] {
    $iterm connect $regs_net
  }
  dict set ::column_chains $c $chain
  lappend ::column_nets "clk_regs_$c"
  utl::info FLW 964 "top_clock_trunk: column $c taps 2 root gates and [llength [dict get $regs $c]] clock pins"
}
global_connect

# The tree builder builds the column register trees and the reg_clk tree only;
# the trunk, the taps and the chains stay as drawn.
set reg_clk_net [sink_net $block reg_clk]
set cts_buffers [expr {[info exists ::env(CTS_BUF_LIST)] ? $::env(CTS_BUF_LIST) : ""}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $cts_buffers \
  -clk_nets [concat $::column_nets [list [$reg_clk_net getName]]]]
utl::info FLW 965 "top_clock_trunk: $::trunk_count trunk and chain buffers; tree builder on [llength $::column_nets] column nets and [$reg_clk_net getName]"
