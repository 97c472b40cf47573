.. ============================================================================
.. top_p14.rst : run P14, slew at the tree stage and budgets after the chains
.. ============================================================================

====================================================================
Run P14: slew bounded at the tree stage, ECO budgets after the chains
====================================================================

P14 restarts P13 (``runs/top_signoff.rst``) at the tree stage, on P13's
placement, to close the items that P13's sign-off left open.

1 Changes since P13
===================

* Slew and capacitance (``flow/scripts/top_cts_pre.tcl``). P13's routed top
  had 2,659 pins over the 320 ps slew limit at SS, most of them quadrant
  broadcast nets: one INVx2 in the spine drives the same pin of four tiles,
  about 280 um apart. On P13's tree database with placement estimates
  (``estimate_parasitics -placement``, SS) such a net read 350 ps (600 ps
  routed). ``repair_design`` found 1,778 slew misses there, reported 1,737
  nets repaired with 29 buffers and 41 resized cells, and left 1,708 misses
  and that net at 350 ps. With ``-max_wire_length 100 -slew_margin 30
  -cap_margin 20`` on the same database it inserted 7,573 buffers in 4,621
  nets and left no miss (the net's driver at 92.7 ps). The tree stage's
  repair before the tree now runs with those options.
* Clock-pin slew (``flow/scripts/top_cts_post.tcl``). P13's one clock pin
  over the 60 ps limit at TT (62.1 ps) read 88.6 ps at SS on placement
  estimates, on a leaf of 13 registers spread over about 130 um. After the
  chains are tuned, each clock driver of a register pin over 55 ps (SS,
  estimate) is upsized (BUFx4, BUFx8, BUFx12, BUFx16f) for up to three
  rounds, and a buffer-driven net with a pin still over 60 ps gets a BUFx8
  at the centroid of its pins over 50 ps. On P13's tree database this left
  no register pin over 55 ps.
* Port budgets in the ECO stage (``flow/scripts/top_eco.tcl``). The column
  chains are tuned under the clock section of the level's SDC alone, and the
  whole SDC is read after them, and again after the port-register step, so
  that the budgets count from the register nearest the mean of the final
  trees. Reading the SDC a second time on P13's final database gave the same
  setup and hold slacks as one read with the same parasitics.
* Shift mode (``constraints/girasol_rtu/shift.sdc``): ``rst_n`` and
  ``reg_rst_n`` are bounded to the shift period without a hold check, as in
  the functional mode. ``signoff run --only sdc,constrained,exceptions`` on
  P13 passes with it.
* Chain tuning in the ECO session (``flow/scripts/top_clock_tune.tcl``): the
  chain buffer's master is set there when the trunk script has not run, and
  a new chain buffer's name skips names in use. P14's first ECO run stopped
  on its first added chain buffer for want of the master. At the tree stage
  the master is set and no such name exists, so the tree stage's result is
  unchanged: the tree and ECO stamps were refreshed by hand, the tree-stage
  outputs kept, and only the ECO stage was run again.
* ECO routing (``flow/scripts/top_eco.tcl``). P14's second ECO run stopped
  two minutes into its detailed routing with DRT-1231, a pin without an
  access point (``quadrants[3].u_broadcast/tile_ld_ray[78]$_DFF_P_/SE``), on
  a net that the ECO had not touched. ``top_eco.tcl`` now wraps the ECO's
  ``detailed_route``: on DRT-1231 the wires of each net named are destroyed
  and the router runs again, up to 20 times; any other error stops the stage.

2 P14: the tree stage and routing
=================================

.. image:: girasol_rtu_p14_route.png
   :alt: P14 after detailed routing and fill, before its ECO stage

``runs/girasol_rtu_p14_route.png``: P14's ``5_3_fillcell.odb`` (routed,
before the ECO stage), drawn by ``flow/scripts/routed_image.tcl``.

Figures are the flow's, at SS late on placement estimates at the tree stage
(``build/girasol_rtu/logs/.../4_1_cts.log``), then on global-routing
estimates.

.. code-block:: text

   repair before the tree: 2,547 slew, 2 capacitance misses, 4,542 long wires;
       7,541 buffers in 4,619 nets, 2,228 cells resized
   top_clock_tune (tree stage): tile pins 451.4 ps, insertion 253.3 ps (early view), target 717.4 ps
   clock-pin slew: 33 register pins over 55 ps; 6 drivers upsized in two rounds, 2 nets split
       (1 and 2 far registers on a BUFx8 each); none left over 55 ps
   tree-stage repair: setup within its 5 ps margin (clk period_min 892.45 ps), hold +5.0 ps,
       3,470 hold buffers; 58,695 cells legalized
   global route: overflow 0, 14 min 12 s routing (17 min 13 s the stage), 2,144,522 um, 59,519 nets
   at global-route estimates, SDC read again (SS alone): setup +86.8 ps, hold -26.8 ps
       (u_ray_loader/load_ray[128], a port input), no slew or capacitance miss
   detailed route: 28,660 violations after the first pass, 0 after the last, 1 h 16 min on 12 threads

The hold misses at global route sit on port inputs, whose budgets the ECO
stage counts again from the final trees.

3 P14: the ECO stage
====================

The ECO stage read the SPEF extracted from P14's routed database
(``ECO_STEP=repair`` reuses it once the first run has written it). Its steps
(``build/girasol_rtu/logs/.../5_4_eco.log``):

.. code-block:: text

   before (clock section of the SDC alone): setup -921.1 ps, hold -422.9 ps (paths without their exceptions)
   top_clock_tune (routed): tile pins 396.4 ps late, insertion 235.5 ps (routed view), target 643.7 ps;
       round 1: columns 0 to 5 at 660.4, 657.8, 684.8, 734.1, 657.1, 622.8 ps; chains -1, -1, -2, -3, 0, +1
       round 2: column 1 +1; round 3: columns at 629.7 to 657.1 ps, no change
   port budgets count from u_request_queue/storage[37]$_DFFE_PP_/CLK (clk), u_reg_port/request_data[10] (reg_clk)
   port registers: 960, mean 673.0 ps late at SS; 102 beyond 20 ps, 100 hung on another leaf
   after the chains and port registers (SDC read again): setup -173.1 ps, hold -38.1 ps
   flow hold repair: 490 endpoints, 559 buffers, RSZ-0064 at -6.0 ps (u_ray_loader/load_ray[181])
   hold step: 10, 6 and 2 buffers in three rounds, hold +5.0 ps
   setup repair: 104 endpoints from -173.1 ps (quadrants[2].u_broadcast/tile_ld_valid[1]), 68 cells resized, +0.4 ps
   619 cells changed, 1,324 nets rerouted

Setup and hold after the chain step read the moved registers' clock pins
and the new chain nets on parasitics extracted before the moves (the new
connections carry no wire), so the -173.1 ps is a
figure of that step's own view; the routed figures are sign-off's
(section 5).

4 P14: routing the ECO
======================

The ECO's detailed routing (1,324 nets) met DRT-1231, a scan-enable pin
without an access point, on nets that the ECO had not touched
(``build/girasol_rtu/logs/.../5_4_eco.log``):

.. code-block:: text

   try 1: stopped at 10% of the first pass (11 violations), quadrants[3].u_broadcast/tile_ld_ray[78]/SE (net4737)
   try 2: net4737 destroyed; first pass 5,714 violations, then 1,400; stopped in the second
          optimization pass, u_result_drain/buffer[391]/SE (net4779), after about 55 minutes
   try 3: net4779 destroyed as well; first pass 6,106 violations, then 1,733, 1,557, 1,289 and 1,285
          from the 4th pass to the 64th; the router ended at 1,285 violations after 44 min
   violations left: 608 shorts, 337 end-of-line keep-outs, 208 metal spacing, 77 cut spacing, 37 end-of-line
          spacing, 7 cut shorts, 11 rechecks; most on the ray_data input nets at the south edge, the supply
          rails, and a clock trunk net (clk_trunkwwe_o, M5)

The database written (``5_route.odb``, then ``6_final.odb`` and its GDS)
therefore has 1,285 router violations, and P14 cannot pass routing, drc or
lvs as it stands. Both stopping pins are SE pins of scan flops on
scan-enable nets. Each stop throws
away the router's work, since it writes the database only at its end, so
the wrapper's retries cost a whole detailed route each. The router keeps
the access points of the unchanged instances from the first routing; the
likely cause, not yet confirmed, is that cells the ECO legalized beside
those flops left such a stored access point unusable, which shows only when
a pass rips up and reroutes the net. A remedy to try: destroy, before the
first try, the wires of every net on the instances beside each moved or new
cell, so that their access is computed again in the first pass.

5 P14: sign-off timing, electrical and clocks
=============================================

``signoff run signoff/girasol_rtu.toml --only slack,clocks,electrical -j 8``
on P14's final database, whose 1,285 router violations (section 4) leave
these figures provisional. The other checks were not run on P14.

.. code-block:: text

   electrical  slew/SS 151 pins over 320 ps, worst 424.4 ps (quadrants[0].u_gather/_836_/A2); TT 2, FF 2
               (worst 338.9 ps, wire12414/A); capacitance: no pin over
   slack       setup/func/SS -85.1 ps, ray_data[125] -> u_ray_loader/load_ray[125] (73 endpoints)
               hold/func/FF and hold/shift/FF -7.5 ps, ray_data[118] -> u_ray_loader/load_ray[118] (5 endpoints);
               hold at SS and TT and every other setup item pass
   clocks      clock-pin slew passes at every corner (P13: 62.1 ps at TT);
               port_skew/func/SS/clk 46.4 ps (at most 45.45 ps): u_node_input/west_children[351] at 687.7 ps,
               mean 641.3 ps, 1 of 960 port registers over

Against P13 (2,659 slew pins at SS, worst 600.8 ps; 6 or 7 capacitance
pins), the wire bound at the tree stage removed the broadcast nets' misses;
the 151 left are mostly gather inputs (``quadrants[*].u_gather``, 108) and
the result drain (22). The setup miss is new. Its path runs from the input
port through two HB4xp67 hold cells (121.8 and 118.1 ps) that the ECO's hold
repair put on it, against budgets counted from
``u_registers/access_address[15]`` in column 4 while ``load_ray[125]`` sits
in column 3. The ECO repaired hold and setup on its own view, which counted
100 moved port registers on parasitics extracted before the moves; the routed figures show
that view too far from sign-off's to close port paths in one step.

The port register over the window, ``west_children[351]``, is one of the two
registers that the tree stage's clock-slew step moved onto a BUFx8 of its
own (``clk_slew_split``), whose delay it now carries on top of its leaf's;
the step split nets without regard to the port registers' window.
