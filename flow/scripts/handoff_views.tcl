# ============================================================================
# handoff_views.tcl : a level's views with its full clock tree paths
# ============================================================================

source [file join [file dirname [info script]] write_views.tcl]

# write_timing_model gives a macro's clock pin its arrival alone as the
# clock tree path, without the macro's own tree, and so puts the top's
# insertion delay at its tile pins. Here each
# clock pin's min and max clock tree paths are replaced by STA's latency to
# the registers inside the macros, read without derates as the model is.
unset_timing_derate
set latency [dict create]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set latency $port $edge min $early
      dict set latency $port $edge max $late
    }
  }
  if {![dict exists $latency $port rise max] || ![dict exists $latency $port fall max]} {
    utl::error FLW 944 "handoff_views: no clock latency of [get_name $clock] in\n$report"
  }
}

set model $views_dir/$::env(DESIGN_NAME)_$view_corner.lib
set handle [open $model]
set lines [split [read $handle] \n]
close $handle
set pin ""
set side ""
set table ""
set replaced 0
set rewritten {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {$side ne "" && [dict exists $latency $pin] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set line "$head[dict get $latency $pin $table $side]$tail"
    incr replaced
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  }
  lappend rewritten $line
}
if {$replaced != 4 * [dict size $latency]} {
  utl::error FLW 945 "handoff_views: replaced $replaced clock tree path values in $model, not [expr {4 * [dict size $latency]}]"
}
set handle [open $model w]
puts -nonewline $handle [join $rewritten \n]
close $handle
dict for {port edges} $latency {
  puts "handoff_views: $port clock tree path, rise [dict get $edges rise min] to [dict get $edges rise max] ps"
}
