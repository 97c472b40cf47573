# ============================================================================
# regfile_slack.tcl : register-file area and read paths at SS
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(LIBRARIES) {
  read_liberty $library
}

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Clock-tree dummy loads leave their outputs unconnected, so only a driver
# with a net counts as missing its parasitics.
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
    if {[llength $net] > 0 && $net ne "NULL"} {
      lappend missing $name
    }
  }
}
puts "PARASITICS missing [llength $missing] [join [lrange $missing 0 4] " "]"

# ----------------------------------------------------------------------------
# Area by hierarchy
# ----------------------------------------------------------------------------
# Cells named under the scope come from synthesis. The clock tree builder names
# its buffers after the net they drive, so the buffers of the scope's gated
# clocks carry the scope in the middle of their names. Repair buffers and
# inverters carry no scope, and they count with it when every cell they feed,
# through further such cells, lies in the scope.
set scope $::env(SCOPE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Names read from a netlist keep the slash of a flattened hierarchy escaped.
proc plain_name {inst} {
  return [string map {\\/ /} [$inst getName]]
}

proc cell_area {inst micron} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

proc repair_cell {inst} {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  return [expr {[string first / $name] < 0 && [regexp {^(BUF|INV|HB)} $master]}]
}

# the input pins that one cell drives
proc loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend found $load
      }
    }
  }
  return $found
}

# A cell that reaches a clock pin belongs to a clock tree.
proc feeds_only {inst scope} {
  set pending [loads $inst]
  set seen [dict create]
  set reached 0
  while {[llength $pending] > 0} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set load [$iterm getInst]
    set name [plain_name $load]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[repair_cell $load]} {
      lappend pending {*}[loads $load]
    } elseif {[string match "$scope/*" $name]} {
      set reached 1
    } else {
      return 0
    }
  }
  return $reached
}

set areas [dict create logic 0.0 clock 0.0 repair 0.0]
set counts [dict create logic 0 clock 0 repair 0]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match "$scope/*" $name]} {
    set kind logic
  } elseif {[string match "clkbuf_*$scope/*" $name]} {
    set kind clock
  } elseif {[repair_cell $inst] && ![string match clk* $name] && [feeds_only $inst $scope]} {
    set kind repair
  } else {
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [cell_area $inst $micron]}]
  dict incr counts $kind
}
foreach kind {logic clock repair} {
  puts [format "AREA %s %d %.3f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}

# ----------------------------------------------------------------------------
# Read paths into the read registers, from any startpoint
# ----------------------------------------------------------------------------
set ports [dict create \
  R0 [list $scope/origin*] \
  R1 [list $scope/inverse* $scope/t_min* $scope/t_max*] \
  R2 [list $scope/drain_tmax*]]

dict for {port patterns} $ports {
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    puts "PORT $port none"
    continue
  }
  set paths [find_timing_paths -to $registers -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "PORT $port none"
    continue
  }

  # path ends lapse at the next search, so read them before reporting
  set worst [lindex $paths 0]
  set start [get_full_name [[[$worst path] start_path] pin]]
  set clocked [expr {[$worst target_clk_delay] > 0.0 ? "propagated" : "ideal"}]
  puts [format "PORT %s %d %.4f %s %s %s" $port [llength $registers] [expr {[$worst slack] * 1e9}] $start \
    [get_full_name [[$worst pin] instance]] $clocked]
  report_checks -to $registers -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}

# ----------------------------------------------------------------------------
# Entries alone into the node-read operands
# ----------------------------------------------------------------------------
set entries [get_cells -quiet $scope/entries*stored*]
set operands [get_cells -quiet [concat [dict get $ports R0] [dict get $ports R1]]]
if {[llength $entries] > 0 && [llength $operands] > 0} {
  set paths [find_timing_paths -from $entries -to $operands -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    set worst [lindex $paths 0]
    puts [format "ENTRIES %.4f %s %s" [expr {[$worst slack] * 1e9}] \
      [get_full_name [[[$worst path] start_path] pin]] [get_full_name [[$worst pin] instance]]]
  }
}
