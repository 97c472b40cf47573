# ============================================================================
# write_views.tcl : abstract LEF and one corner's Liberty of a level
# ============================================================================

# Run with CORNERS naming one corner, in a session of its own. The level's
# SDC is read afresh with TIMING_MODEL set, so the clock pin has no driving
# cell that write_timing_model would count into every arc. VIEWS_DIR, where
# set, takes the views in place of the results folder: the early views of a
# level that is not yet routed go there.
source $::env(SCRIPTS_DIR)/util.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 951 "write_views: name exactly one corner, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Routed levels are timed on their extracted parasitics.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
  report_parasitic_annotation
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The abstract obstructs the whole outline on every layer from M1 to the
# level's top routing layer, whatever the stage: the tile's routed wires
# reach 36 nm nearer its south edge than its placed cells, and an early
# abstract must give its parent the obstructions of the routed one.
set block [ord::get_db_block]
set die   [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

set views_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
  file mkdir $views_dir
}
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $views_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
