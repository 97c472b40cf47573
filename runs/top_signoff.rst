.. ============================================================================
.. top_signoff.rst : top drc analysis of P12 and run P13 to sign-off
.. ============================================================================

==========================================
Run P13: the top rebuilt towards sign-off
==========================================

1 What P12's drc markers were
=============================

The drc check of P12's sign-off run (``runs/top_clock.rst``, section 7) was
stopped with 164 of its 518 windows judged. Its marker files
(``build/signoff/girasol_rtu/drc/window*.lyrdb``) were read again by rule,
by place and against the window each came from:

* 140,000 or so lie in rules that stock blocks break too, which the check
  lists and does not judge: the via arrays under the supply straps
  (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2: 100,314), and the
  kit's cells and their abutment (LIG.S.4-5, M1.S.2, V1.S.4, M4.S.5 and
  others). The signed-off tile (T7) has 17,367 markers of the same rules.
* All 780 markers of the other rules but one lie within 0.25 um of the edge
  of their window (the window's extent taken from its M3 and M2 shapes),
  where the window cuts cells and wires: GCUT.AUX.1 (409), M4.W.5 (298),
  M2.A.1 (26), V1.M2.EN.2 (13), M1.A.1 (11) and nine more. The tile's
  windows have such markers too and its drc passes.
* The one rule left is V6.S.1-2-3: 2,364 markers, 2,233 of them inside their
  windows, all in the M5-to-M8 via stacks of the top's grid. pdngen drew the
  32 nm V6 cuts two by two, 34 nm apart, where the kit's rule asks for 45 nm.

``flow/scripts/top_pdn.tcl`` now gives both M5-to-M8 connections
``-cut_pitch {0.08 0.08}``. In P13's floorplan database the stack vias are
``via6_7_120_1600_2_1_80_80`` and ``via7_8_120_1600_2_1_80_80``: two cuts
48 nm apart on the 120 nm strap.

2 Other changes since P12
=========================

* Scan: chain i now enters tile i at ``scan_in[i]`` and leaves it through its
  share of the top's ``clk`` flops (``flow/scripts/scan_stitch.tcl``). In
  P12 the share came first, so the tile's ``scan_in`` pin was driven by a
  top flop, against the RTL's port, and ``signoff`` equiv and rtl failed on
  the sixteen pins.
* ECO stage (``flow/scripts/top_eco.tcl``, hooked into ``eco.tcl``):

  - the level SDC is read on the routed extraction, so the port budgets count
    from the register that sign-off picks. P12's ECO read its budgets from
    the register picked at global route and saw -43.0 ps of hold where
    sign-off saw -50.6 ps;
  - the column chains are tuned again on the routed extraction, against the
    routed tile's insertion delay (235.5 ps against 253.3 ps in the early
    view);
  - each port register more than 20 ps from the port registers' mean
    arrival is hung on the nearest column-tree leaf, within 40 um, that
    reaches its registers at least 10 ps nearer the mean (at most four
    moves a leaf);
  - repair_design at 20% slew and capacitance margin on the routed wires;
  - after the flow's hold repair, each endpoint still within the hold
    margin gets one BUFx2 in front of its pin a round while its setup slack
    stays above 60 ps.

  Tried on P12's routed database before P13 reached it (no reroute): the
  chains lost 6 buffers (columns 1 to 4), repair_design repaired 2,499 slew
  and 2 capacitance misses (306 buffers, 2,229 resized), and the hold step
  cleared the 296 port-input misses (worst -53.2 ps) in five rounds with
  613 buffers. The port registers (960 on ``clk``) read 629.8 to 721.7 ps
  late at SS on P12's final database (mean 671.3 ps, 67 beyond 30 ps);
  after the chain step 42 lay beyond 20 ps of their mean, and after the
  leaf step 1 (moved pins counted on their old wires).

3 P13: placement to detailed routing
====================================

P13 was rebuilt from synthesis on the tile's early views (the stamps of the
new scripts restart it at the floorplan; the early views were renewed, so
synthesis ran again), with the changes above and the flow's settings of P12.
Figures are the flow's, at SS late on placement estimates until routing.

.. code-block:: text

   scan_stitch: 16 chains of tile i and 586 to 588 top flops, chain 16 of 89 reg_clk flops
   top_clock_tune (tree stage): tile pins 451.4 ps, insertion 253.3 ps (early view), target 717.4 ps;
       column chains 7, 8, 6, 6, 5, 5 buffers, columns at 707.6 to 724.7 ps
   tree stage repair: wns -5.2 ps, tns -10.2 ps, hold +4.9 ps (3,604 hold buffers)
   global route: overflow 0, 17 min (M2 45.6%, M4 47.1% of derated resources)
   detailed route: 27,098 violations after the first pass, 0 after the last, 1 h 25 min on 12 threads

``make check-scan`` on P13's tree database (``SCAN_TOP=.../4_cts.odb``) with
the routed tile: ``CHECK scan PASS 17 chains, lengths 5564 ... 5562 89,
89103 of 89103 flops on chains``; each of chains 0 to 15 holds its tile's
4,976 flops and 586 to 588 top flops, and ends on a top flop.

4 P13: the ECO stage
====================

The first ECO run read its budgets on the routed extraction and found setup
-99.1 ps and hold -59.1 ps. Its steps:

.. code-block:: text

   top_clock_tune (routed): tile pins 400.0 ps late, insertion 235.5 ps (routed view), target 647.3 ps;
       chains of columns 2, 3, 4 lose 1, 2, 1 buffers; columns at 640.2 to 653.3 ps
   port registers: 960, mean 651.1 ps late at SS; 20 beyond 20 ps, 19 hung on another leaf
   repair_design: 2,713 slew and 2 capacitance misses; 439 buffers in 817 nets, 2,445 cells resized
   flow hold repair: 286 buffers, RSZ-0064 (not all within margin)
   hold step: 3, 3 and 1 buffers in three rounds, hold +5.0 ps
   setup repair: 13 cells resized, setup +0.2 ps (new nets without parasitics)
   3,234 cells changed, 6,334 nets to reroute

Incremental global routing of the 6,334 nets then sat in FastRoute's maze
loop (``mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, read by
gdb) for 55 minutes on one thread, and the run was stopped. A second run
ended incremental routing with ``-congestion_iterations 5
-allow_congestion`` (kept in ``eco.tcl``); it repeated every figure above
and sat in the same loop for 11 minutes before it was stopped as well.

The third run leaves slew out of the ECO stage (``top_eco.tcl``), so that it
touches only the chains, the moved port registers and the timing repair.
Slew on the routed wires stays open, to be repaired with margin at the
placement and tree stages of the next run. The second and third runs took
the SPEF of the first (``ECO_STEP=repair``), extracted from the same routed
database.

The third run:

.. code-block:: text

   port budgets count from quadrants[1].u_broadcast/tile_node_planes[52]$_DFF_P_/CLK (clk)
   before: setup -99.1 ps, hold -59.1 ps; after the chains and port registers: setup -86.1 ps, hold -54.0 ps
   flow hold repair: 247 endpoints, 31 buffers, RSZ-0064 at -1.4 ps (u_ray_loader/load_ray[54])
   hold step: 3, 2 and 1 buffers in three rounds, hold +5.0 ps
   setup repair: 23 cells resized, -13.3 ps left at u_ray_loader/load_slot[2] (RSZ-0062)
   259 cells changed, 576 nets rerouted; incremental global routing ended at once, with congestion (GRT-0115)

The detailed router took the third run's 576 nets from 1,390 violations to
0. The flow's final report gives 262,420 instances: 205,550 fill, 5,238 taps,
17 macros and 51,615 cells of the top's own (7,915.4 um2).

5 P13: clocks, routed
=====================

``flow/scripts/report_clock.tcl`` on the final database with its SPEF, one
corner loaded (mean of early and late):

.. code-block:: text

   SS: clk registers: 9398, mean 611.3 ps, from 583.8 to 633.4 ps
       clk registers beyond 30 ps of the mean: 0
       tiles[0].u_tile/clk: 362.8 ps   tiles[15].u_tile/clk: 368.9 ps   u_stack/u_stack_ram/u_ram/clk: 625.8 ps
   FF: clk registers: 9398, mean 387.7 ps, from 373.0 to 405.8 ps
       clk registers beyond 30 ps of the mean: 0
       tiles[0].u_tile/clk: 240.3 ps   tiles[15].u_tile/clk: 241.8 ps   u_stack/u_stack_ram/u_ram/clk: 396.6 ps

In P12 the same report read 592.6 to 679.8 ps at SS, 438 registers beyond
30 ps. The chain step on the routed extraction and the moved port registers
brought every top register within 30 ps of the mean at both corners.

6 P13 sign-off
==============

``signoff run signoff/girasol_rtu.toml --record -j 12`` on P13 (1 h 10 min;
``runs/signoff.csv`` holds its 20 figures):

.. code-block:: text

   SIGNOFF FAIL girasol_rtu (not signed off): 20 passed; failed: equiv, rtl, drc, exceptions, levels, record;
       open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The six failed checks failed only on their ``signoff/pending`` rows ("nothing
fails under the pending row"): equiv and rtl pass with the chains entering
their tiles first, drc passes on its 518 windows (275,932 markers, all in the
19 rules that stock blocks break too), and exceptions, levels and record
pass. The rows are removed. Open items, each in ``signoff/pending``:

.. code-block:: text

   slack       setup/func/SS -9.5 ps   ray_slot[2] -> u_ray_loader/load_slot[2] (1 endpoint)
               hold/func/SS -27.6 ps, TT -24.3 ps, FF -25.2 ps   ray_data[78] -> u_ray_loader/load_ray[78] (7, 8, 21 endpoints)
               hold/shift/SS -29.4 ps  rst_n -> u_reset_sync/stage[0]
   clocks      slew/TT 62.1 ps (at most 60)  quadrants[0].u_broadcast/tile_ld_valid[1]/CLK (1 of 9,487 pins)
   electrical  slew/SS 2,659 pins, worst 600.8 ps quadrants[2].u_broadcast/_0845_/Y; TT 532; FF 10
               capacitance 6 to 7 pins, worst input849/Y 104.1 fF (at most 92.16)
   goals       bench_tests_per_cycle 15.993 (at least 16)

The clocks check passes its port-register window at every corner. The hold
misses sit on port paths whose budgets sign-off counts from
``u_node_input/west_children[80]``; the ECO stage read them from
``quadrants[1].u_broadcast/tile_node_planes[52]`` before its chain step
moved columns 2 to 4 earlier by 29 to 54 ps (section 4). In shift mode
``rst_n`` is timed as a clocked input with a hold check; it is held inactive
while shifting, and functional mode already bounds it without hold.

7 P13: the project's own checks
===============================

``make -f scripts/checks.mk own-checks NETLIST="<top 6_final.v> <tile
6_final.v>"`` on P13 and T7:

.. code-block:: text

   CHECK fourstate PASS RTL: no unknown control output in 368 samples after reset
   CHECK fourstate PASS netlist: no unknown control output in 368 samples after reset
   CHECK vt PASS rtu_tile 0.6%, girasol_rtu 3.2%, block 0.7% (limit 25%)
   CHECK regfile PASS tile_regfile 1263.3 um2, 8437 cells, read-path slack 633 ps at SS
   CHECK scan PASS 17 chains, lengths 5564 ... 5562 89, 89103 of 89103 flops on chains
   CHECK idle-power PASS idle 30.78 mW is 10.3% of full load 297.47 mW (estimate at TT)
   CHECK flat-timing FAIL setup fails by 23.9 ps at slow
       setup at slow: worst -23.9 ps, TNS -38.3 ps, 2 violating endpoints; into tiles -23.9 ps, out of tiles 13.4 ps
       hold at fast: worst 2.5 ps; into tiles 25.5 ps, out of tiles 9.8 ps

Flat timing in P12 read -49.3 ps on 10 endpoints into the tiles. A likely
cause, not yet traced path by path, is the spread of the tile's own clock
tree (198.8 to 272.3 ps of insertion), which the tile's timing view folds
into each pin's arc.
