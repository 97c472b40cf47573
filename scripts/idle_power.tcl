# ============================================================================
# idle_power.tcl : power of one level at TT from activity captures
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Routed parasitics when given, placement estimates for a placed database, and
# pin loads alone for a bare netlist.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "PARASITICS spef"
} elseif {[info exists ::env(DATABASE)]} {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  puts "PARASITICS placement"
} else {
  puts "PARASITICS none"
}

set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Reported instances and clock roots
# ----------------------------------------------------------------------------
set reported {}
foreach master $::env(REPORTED_MASTERS) {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend reported $instance
  }
}

# A clock net driven straight from its port has no driver cell, so its
# switching power is missing from the design total until a clock tree is built.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] == 1} {
      lappend roots $name [get_property $clock period]
    }
  }
}

# ----------------------------------------------------------------------------
# Root clock gates and their enable logic
# ----------------------------------------------------------------------------
# A root gate is a clock gate that drives a hardened level, or any clock gate
# of a netlist without one. Its enable logic is traced back from the gate's
# enable pin through logic and through the registers of the gates' own unit,
# and it ends at the registers of other units (the packet valids) and at ports.
set root_gates {}
set enable_registers {}
set enable_logic {}
if {[info exists ::env(SPLIT)]} {
  set hardened $::env(HARDENED_MASTERS)
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set drives [expr {[llength $hardened] == 0}]
    foreach pin [get_pins -quiet -of_objects $gated -filter "direction == input"] {
      if {[get_property [$pin instance] ref_name] in $hardened} {
        set drives 1
      }
    }
    if {$drives} {
      lappend root_gates $gate
    }
  }

  set units [dict create]
  foreach gate $root_gates {
    set name [get_full_name $gate]
    dict set units [expr {[string first / $name] < 0 ? "" : [lindex [split $name /] 0]}] 1
  }
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }

  set pending {}
  foreach gate $root_gates {
    lappend pending {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [$driver instance]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $seen $name] || [string match ICG* $master] || $master in $::env(REPORTED_MASTERS)} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $registers $name]} {
        set unit [expr {[string first / $name] < 0 ? "" : [lindex [split $name /] 0]}]
        if {![dict exists $units $unit]} {
          continue
        }
        lappend enable_registers $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] ni {CLK SE SI}} {
            lappend pending $input
          }
        }
      } else {
        lappend enable_logic $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          lappend pending $input
        }
      }
    }
  }
  puts "SPLIT gates [llength $root_gates] registers [llength $enable_registers] logic [llength $enable_logic]"
}

# sums of internal, switching and leakage power
proc power_of {cells scene} {
  set sums {0.0 0.0 0.0}
  foreach cell $cells {
    set power [sta::instance_power $cell $scene]
    set sums [lmap sum $sums value [lrange $power 0 2] {expr {$sum + $value}}]
  }
  return $sums
}

# ----------------------------------------------------------------------------
# Captures
# ----------------------------------------------------------------------------
# OpenSTA takes the activity of a clock from its period, so a clock that the
# capture shows stopped is redefined with a period of one second for that
# capture. Holding its port at zero by case analysis crashes the power update.
set first 1
foreach {capture vcd scope stopped} $::env(CAPTURES) {
  set restored {}
  if {$stopped ne "-"} {
    foreach clock [all_clocks] {
      set sources [get_property $clock sources]
      if {$stopped in [lmap source $sources {get_full_name $source}]} {
        lappend restored [get_property $clock full_name] [get_property $clock period] $sources
        create_clock -name [get_property $clock full_name] -period 1e12 $sources
      }
    }
  }
  read_vcd -scope $scope $vcd
  puts "CAPTURE $capture"
  report_activity_annotation

  # Every cell output is traced, so an output pin without a capture value
  # means that the capture and the netlist do not match. A clock network
  # takes its activity from the clock instead.
  if {$first} {
    set drivers 0
    set annotated 0
    set kept [lmap master $::env(HARDENED_MASTERS) {string cat "ref_name != $master"}]
    if {[llength $kept] > 0} {
      set cells [get_cells -hierarchical -filter [join $kept " && "]]
    } else {
      set cells [get_cells -hierarchical *]
    }
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
      incr drivers
      if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
        incr annotated
      }
    }
    puts "DRIVERS $annotated $drivers"
    set first 0
  }

  puts "DESIGN [sta::design_power $scene]"
  foreach instance $reported {
    puts "INSTANCE [get_full_name $instance] [get_property $instance ref_name] [sta::instance_power $instance $scene]"
  }
  foreach {port period} $roots {
    if {$port eq $stopped} {
      continue
    }
    set net [get_nets $port]
    puts "ROOT $port [$net capacitance $scene max] $period"
  }
  if {[info exists ::env(SPLIT)]} {
    puts "GATES [power_of $root_gates $scene]"
    puts "ENABLE [power_of $enable_registers $scene] [power_of $enable_logic $scene]"
    foreach gate $root_gates {
      set gated [get_pins -of_objects $gate -filter "direction == output"]
      set density [lindex [get_property $gated activity] 0]
      if {$density > 0.0} {
        puts "OPEN [get_full_name $gate] $density"
      }
    }
  }
  foreach {name period sources} $restored {
    create_clock -name $name -period $period $sources
  }
}
