# ============================================================================
# handoff_sta.tcl : boundary timing of a level for its Liberty check
# ============================================================================

# Run with CORNERS naming one corner, in a session of its own, as
# write_views.tcl is. The figures are written to HANDOFF_STA_CSV in
# picoseconds and femtofarads.
source $::env(SCRIPTS_DIR)/util.tcl

set sta_corner $::env(CORNERS)
if {[llength $sta_corner] != 1} {
  utl::error FLW 952 "handoff_sta: name exactly one corner, not '$sta_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The timing model is written without a clock driver, so the same SDC
# environment is read here.
set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 953 "handoff_sta: no routed parasitics, $spef"
}
read_spef $spef
report_parasitic_annotation

# write_timing_model sets the derates aside and counts no uncertainty.
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

set csv [open $::env(HANDOFF_STA_CSV) w]
puts $csv "# corner $sta_corner"
puts $csv "# database $::env(RESULTS_DIR)/6_final.odb"
puts $csv "# parasitics $spef"
puts $csv "class,port,clock,transition,value_ps,load_ff"

proc row {class port clock transition value {load ""}} {
  puts $::csv "$class,$port,$clock,$transition,$value,$load"
}

# Arcs name a clock by its port, as the model's related pins do.
set clocks {}
set clock_ports {}
set clock_port [dict create]
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  dict set clock_port [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Latency to every register, those inside macros through their own trees
proc insertion {class} {
  foreach name $::clocks {
    set port [dict get $::clock_port $name]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $name
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        row $class $port $port $edge:min $early
        row $class $port $port $edge:max $late
        incr found
      }
    }
    if {$found != 2} {
      utl::error FLW 946 "handoff_sta: no clock latency of $name in\n$report"
    }
  }
}

insertion insertion

# ----------------------------------------------------------------------------
# Macro clock pins and their gates
# ----------------------------------------------------------------------------
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
}
foreach inst $macros {
  set pin [get_pins -quiet [get_full_name $inst]/clk]
  if {[llength $pin] == 0} {
    continue
  }
  set master [get_property $inst ref_name]
  row clock_pin [get_full_name $pin] $master rise:min [format %.4f [get_property $pin arrival_min_rise]]
  row clock_pin [get_full_name $pin] $master rise:max [format %.4f [get_property $pin arrival_max_rise]]

  set gate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $gate] == 1} {
    set gate_clock [get_pins -quiet [get_full_name [get_cells -of_objects $gate]]/CLK]
    if {[llength $gate_clock] == 1} {
      set gate_master [get_property [get_cells -of_objects $gate] ref_name]
      row gate_pin [get_full_name $gate_clock] $gate_master rise:min \
        [format %.4f [get_property $gate_clock arrival_min_rise]]
      row gate_pin [get_full_name $gate_clock] $gate_master rise:max \
        [format %.4f [get_property $gate_clock arrival_max_rise]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Every output is a flip-flop launched on a rising edge at time 0, so the
# arrival at the port is the clock-to-output delay at the SDC's load.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach transition {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 8 \
                   -endpoint_path_count 8] {
      set clock [get_property $end startpoint_clock]
      if {$clock in {"" NULL} || [get_name $clock] ni $clocks} {
        continue
      }
      set clock [get_name $clock]
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      if {![dict exists $worst $clock] || $arrival > [dict get $worst $clock]} {
        dict set worst $clock $arrival
      }
    }
    dict for {clock arrival} $worst {
      row clock_to_output $name [dict get $clock_port $clock] $transition [format %.4f $arrival] [format %.4f $load]
    }
  }
}

# ----------------------------------------------------------------------------
# Input setup and hold
# ----------------------------------------------------------------------------
# Each input starts at time 0 on a virtual twin of every clock, with no
# external delay, and the paths of the real clocks are set aside, as are
# those from a twin to another clock, which can hide the twin's own. The figure
# is the model's own measure: data arrival less the capture clock's latency,
# plus the register's setup time, and the reverse for hold.
foreach name $clocks {
  set clock [sta::find_clock $name]
  create_clock -name handoff_$name -period [sta::time_sta_ui [$clock period]] \
    -waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
}
set_false_path -from [get_clocks $clocks]
foreach name $clocks {
  foreach other $clocks {
    if {$other ne $name} {
      set_false_path -from [get_clocks handoff_$name] -to [get_clocks $other]
    }
  }
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach name $clocks {
  set_input_delay 0 -clock handoff_$name -add_delay $data_inputs
}

# The SDC's driving cell puts a delay in front of each input, which the
# model's setup and hold arcs include, so it is written beside them. OpenSTA
# keeps it out of the port's own arrival, so it is read from the report.
proc drive_delay {port} {
  sta::redirect_string_begin
  report_checks -from $port -path_delay max -group_path_count 1 -fields {}
  set report [sta::redirect_string_end]
  set name [string map {[ \\[ ] \\]} [get_full_name $port]]
  if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[\\^v\] $name \\(in\\)\$" $report -> delay]} {
    return $delay
  }
  return ""
}

set paths_per_end [llength $clocks]
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 64 \
                   -endpoint_path_count $paths_per_end] {
      if {![$end is_check] && ![$end is_path_delay]} {
        continue
      }
      set capture [get_property $end endpoint_clock]
      if {$capture in {"" NULL}} {
        continue
      }
      set capture [get_name $capture]
      if {[get_name [get_property $end startpoint_clock]] ne "handoff_$capture"} {
        continue
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin  [$end margin]
      if {[$end min_max] eq "max"} {
        set class setup
        set value [expr {($arrival - $latency + $margin) * 1e12}]
      } else {
        set class hold
        set value [expr {($latency - $arrival + $margin) * 1e12}]
      }
      set key [list $class $capture]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      lassign $key class capture
      row $class $name [dict get $clock_port $capture] $transition [format %.4f $value]
    }
  }
  set drive [drive_delay $port]
  if {$drive ne ""} {
    row input_drive $name "" max $drive
  }
}

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------
# The model is written with an ideal edge at each clock pin. Its insertion
# delay with a 60 ps edge (the kit's clock-pin slew limit) shows what a real
# clock driver adds.
foreach port $clock_ports {
  set_input_transition 60 [get_ports $port]
}
insertion insertion_edge60

close $csv
puts "handoff_sta: [llength $data_inputs] inputs and [llength [all_outputs]] outputs written to $::env(HANDOFF_STA_CSV)"
