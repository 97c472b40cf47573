# ============================================================================
# handoff_sdc.tcl : a mode's SDC with its reference registers resolved
# ============================================================================

# The committed SDC counts its port budgets from at_mean_arrival, which the
# sign-off installation supplies. The hand-off copy names the register that
# it picks on the final database instead, so that it reads without that
# installation. Run with the flow's corners (slow and fast): the pick is the
# register nearest the mean at both. HANDOFF_PG_NETLIST, where set, takes
# the netlist with supply pins as well.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The parasitics go first, so that the pick is made on the routed wires.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 954 "handoff_sdc: no routed parasitics, $spef"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
set pins [dict create]
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    utl::error FLW 955 "handoff_sdc: $name has no reference register (no propagated tree)"
  }
  set pin [get_full_name [lindex $words [expr {$index + 1}]]]
  if {[llength [get_pins $pin]] != 1} {
    utl::error FLW 956 "handoff_sdc: the name $pin does not find exactly one pin"
  }
  dict set pins $name $pin
  set means {}
  foreach corner $::env(CORNERS) {
    lappend means "[format %.1f [mean_clock_arrival $name $corner]] ps at $corner"
  }
  lappend notes "# $name: mean arrival [join $means {, }]; reference $pin"
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle

set sourced "source /opt/signoff/sdc.tcl\n"
if {[regexp -all -line {^source /opt/signoff/sdc\.tcl$} $text] != 1} {
  utl::error FLW 957 "handoff_sdc: $::env(HANDOFF_SDC) must source /opt/signoff/sdc.tcl exactly once"
}
set block "# Port budgets count from the register nearest the mean clock arrival,\n"
append block "# picked on [file normalize $::env(RESULTS_DIR)/6_final.odb] with its SPEF.\n"
append block "[join $notes \n]\n"
append block "proc at_mean_arrival {clock} {\n"
append block "  set pins [list $pins]\n"
append block "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]\n"
append block "}\n"
set text [string map [list $sourced $block] $text]

set handle [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: [join $notes {; }]"

if {[info exists ::env(HANDOFF_PG_NETLIST)]} {
  write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(HANDOFF_PG_NETLIST)
}
