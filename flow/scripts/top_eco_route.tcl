# ============================================================================
# top_eco_route.tcl : routing and fill sessions of the girasol_rtu ECO
# ============================================================================

# Run by the make rule after the ECO's repair session (eco.tcl with
# top_eco.tcl), which saves 5_4_eco_preroute.odb and the router's arguments
# (5_4_eco_route_args.txt) and ends before routing. Without ECO_ROUTE_STEP
# this is the driver, which loads no design and starts the sessions below,
# each in a process of its own:
#   route : reads the saved database, destroys the wires of every net listed
#           in 5_4_eco_route_nets.txt, and routes. On DRT-1231 it adds the
#           nets of the named pins to that list and ends with status 3, and
#           the driver starts the next try; otherwise it writes
#           5_4_eco_routed.odb.
#   fill  : reads the routed database, puts the fill back and writes
#           5_route.odb, the end of eco.tcl. Its setup and hold report at
#           global-route estimates (FLW-0994) needs the global routes in
#           memory and is not made here; the final stage and sign-off read
#           the routed timing.
# ECO_ROUTE_PREFIX names the files of the session that saved the database
# (5_4_eco, the default, or 5_5_fix from top_fix.tcl), and ECO_ROUTE_OUT the
# database that the fill session writes (5_route.odb by default).
set results $::env(RESULTS_DIR)
set prefix 5_4_eco
if {[info exists ::env(ECO_ROUTE_PREFIX)]} {
  set prefix $::env(ECO_ROUTE_PREFIX)
}
set out 5_route.odb
if {[info exists ::env(ECO_ROUTE_OUT)]} {
  set out $::env(ECO_ROUTE_OUT)
}
set nets_file $results/${prefix}_route_nets.txt

if {![info exists ::env(ECO_ROUTE_STEP)]} {
  if {![file exists $results/${prefix}_preroute.odb]} {
    if {[file exists $results/$out]} {
      utl::info FLW 979 "top eco route: the ECO repaired nothing and wrote $out itself"
      exit
    }
    utl::error FLW 980 "top eco route: no ${prefix}_preroute.odb from the ECO's repair session"
  }
  file delete -force $results/$out $results/${prefix}_routed.odb
  set routed 0
  for {set try 1} {$try <= 8} {incr try} {
    set ::env(ECO_ROUTE_STEP) route
    set ::env(ECO_ROUTE_TRY) $try
    if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr} message options]} {
      set routed 1
      break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
      utl::error FLW 910 "top eco route: try $try ended with an error other than DRT-1231 ($code)"
    }
    utl::warn FLW 969 "top eco route: try $try stopped on DRT-1231; the next try starts from ${prefix}_preroute.odb"
  }
  if {!$routed} {
    utl::error FLW 959 "top eco route: detailed routing still stopped on DRT-1231 after 8 tries"
  }
  set ::env(ECO_ROUTE_STEP) fill
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr} message]} {
    utl::error FLW 999 "top eco route: the fill session failed ($message)"
  }
  if {![file exists $results/$out]} {
    utl::error FLW 905 "top eco route: the fill session wrote no $out"
  }
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_ROUTE_STEP) eq "route"} {
  load_design ${prefix}_preroute.odb ${prefix}_empty.sdc
  set block [ord::get_db_block]
  set handle [open $nets_file]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
  set destroyed 0
  foreach name $listed {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 926 "top eco route: no net $name from $nets_file"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 927 "top eco route: try $::env(ECO_ROUTE_TRY), wires of $destroyed listed nets destroyed"
  set log $results/${prefix}_route_try$::env(ECO_ROUTE_TRY).log
  set handle [open $results/${prefix}_route_args.txt]
  set route_args [string trim [read $handle]]
  close $handle
  if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
    write_db $results/${prefix}_routed.odb
    # the router's count at its end, from its marker file
    set drc_index [lsearch -exact $route_args -output_drc]
    if {$drc_index >= 0 && [file exists [lindex $route_args [expr {$drc_index + 1}]]]} {
      set handle [open [lindex $route_args [expr {$drc_index + 1}]]]
      set markers [regexp -all {violation type:} [read $handle]]
      close $handle
      if {$markers > 0} {
        utl::warn FLW 936 "top eco route: the routing ended with $markers router violations"
      } else {
        utl::info FLW 936 "top eco route: the routing ended with no router violation"
      }
    } else {
      utl::warn FLW 936 "top eco route: no marker file from the router; its count is unknown"
    }
    exit
  }
  if {$message ne "DRT-1231"} {
    utl::error FLW 928 "top eco route: detailed routing stopped ($message)"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    utl::error FLW 966 "top eco route: DRT-1231 without a pin name in $log"
  }
  set handle [open $nets_file a]
  foreach {line pin} $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 967 "top eco route: no instance for the DRT-1231 pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 968 "top eco route: no net on the DRT-1231 pin $pin"
    }
    puts $handle [[$iterm getNet] getName]
    utl::warn FLW 929 "top eco route: try $::env(ECO_ROUTE_TRY) stopped on DRT-1231 at $pin, net [[$iterm getNet] getName] listed"
  }
  close $handle
  exit 3
}

if {$::env(ECO_ROUTE_STEP) ne "fill"} {
  utl::error FLW 930 "top eco route: unknown ECO_ROUTE_STEP $::env(ECO_ROUTE_STEP)"
}
load_design ${prefix}_routed.odb ${prefix}_empty.sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 934 "top eco route: fill placed; the routed timing is read by the final stage and sign-off"
orfs_write_db $results/$out
