# ============================================================================
# report_clock.tcl : clock arrivals at registers, macros and tiles
# ============================================================================

# Run through the flow's run target with CORNERS naming one corner and
# REPORT_STAGE set. Arrivals are the mean of early and late, as the port
# budgets take them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_SCRIPTS_DIR)/clock_rc.tcl
  estimate_parasitics -placement
}

proc arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk]} {
    return nan
  }
  return [format %.1f [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
lassign [::clock_arrival::measure clk] name pins means
set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
set low  1e9
set high -1e9
dict for {pin corners} $pins {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set low  [expr {min($low, $time)}]
  set high [expr {max($high, $time)}]
}
puts [format "clk registers: %d, mean %.1f ps, from %.1f to %.1f ps" [dict size $pins] $mean $low $high]

# Every register, the port registers among them, against a 30 ps window
set beyond 0
dict for {pin corners} $pins {
  if {abs([sta::time_sta_ui [lindex [dict values $corners] 0]] - $mean) > 30.0} {
    incr beyond
  }
}
puts [format "clk registers beyond 30 ps of the mean: %d" $beyond]

# ----------------------------------------------------------------------------
# Macros and tiles
# ----------------------------------------------------------------------------
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeram_256x64"} {
    puts "[get_full_name $inst]/clk: [arrival_ps [get_full_name $inst]/clk] ps"
  } elseif {$cell eq "rtu_tile"} {
    puts "[get_full_name $inst]/clk: [arrival_ps [get_full_name $inst]/clk] ps"
  }
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
