.. ============================================================================
.. top_clock.rst : top clock trunk, routing and GDS, runs P9 to P12
.. ============================================================================

================================================
Runs P9 to P12: top clock trunk, routing and GDS
================================================

The top was rebuilt from synthesis on a new machine, on the tile's early
views (written from the tile's tree database, ``build/rtu_tile/views_early``)
while the tile routed (run T7 in ``tile_route.rst``). Arrivals below are at
SS late on placement estimates unless a corner is named; the per-corner
figures come from ``flow/scripts/report_clock.tcl`` run with one corner
loaded, as the mean of early and late.

1 Why the stock tree was replaced
=================================

In runs P7 and P8 the stock tree split at the ``clk`` pin between the top's
registers and the sixteen root-gate branches. Each side then carried about
400 ps of tree at FF, and the 5% derates applied to both whole branches, so
hold into the tiles and the port paths lost about 40 ps to the derates
alone. ``flow/scripts/top_clock_trunk.tcl`` now draws the trunk by hand and
``flow/scripts/top_clock_tune.tcl`` tunes it after the register trees exist:

* a balanced binary trunk of BUFx24 along the spine centre, from a BUFx12 at
  the ``clk`` pin to one tap at each of the eight tile columns, with wires of
  up to 200 um between stages;
* each tap drives its column's two root gates, resized from ICGx1 to ICGx4
  (the ICGx1 gave a 140 ps slew into the tile's 8.7 fF clock pin), and, where
  the column holds top registers, a chain of BUFx4 to the column's register
  net;
* the tree builder builds only the six column register trees and the
  ``reg_clk`` tree (``CTS_ARGS`` with ``-clk_nets``); columns 6 and 7 hold
  no top registers;
* each chain is lengthened or shortened by whole buffers until the column's
  registers arrive at the tile pins' mean arrival plus the tile's insertion
  delay from its slow view (253.3 ps, midway between its min and max clock
  tree paths, times 1.05).

A first attempt with BUFx12 stages and 120 um wires reached the root gates
at 447 ps and the tile pins at 534 ps; each stage costs about 45 ps at SS.
The BUFx24 trunk with 200 um wires and the ICGx4 brought the tile pins to
451 ps on the same placement.

2 P9: the tree
==============

.. code-block:: text

   [INFO FLW-0975] top_clock_tune: tile pins 451.4 ps late at SS, insertion 253.3 ps, register target 717.5 ps
   [INFO FLW-0976] top_clock_tune: round 2 column 0: 784 registers at 731.1 ps, chain 7 x 28.0 ps, +0
   [INFO FLW-0976] top_clock_tune: round 2 column 1: 73 registers at 706.1 ps, chain 8 x 26.3 ps, +0
   [INFO FLW-0976] top_clock_tune: round 2 column 2: 1246 registers at 710.4 ps, chain 6 x 27.2 ps, +0
   [INFO FLW-0976] top_clock_tune: round 2 column 3: 2885 registers at 721.0 ps, chain 6 x 27.3 ps, +0
   [INFO FLW-0976] top_clock_tune: round 2 column 4: 3885 registers at 724.6 ps, chain 5 x 27.5 ps, +0
   [INFO FLW-0976] top_clock_tune: round 2 column 5: 526 registers at 730.0 ps, chain 6 x 27.3 ps, +0

Read with one corner loaded after repair (mean of early and late):

.. code-block:: text

   SS: clk registers: 9398, mean 679.5 ps, from 653.3 to 709.0 ps
       clk registers beyond 30 ps of the mean: 0
       tile clock pins 413.4 to 438.7 ps, SRAM clock 712.7 ps
       worst slack max -4.49, worst slack min -0.22, tns max -16.72
   FF: clk registers: 9398, mean 432.2 ps, from 416.3 to 450.8 ps
       clk registers beyond 30 ps of the mean: 0
       tile clock pins 276.5 to 292.9 ps, SRAM clock 454.2 ps
       worst slack max 105.49, worst slack min 2.55

Every top register, and so every port register, now lies within 30 ps of
the mean at both corners (118 of 960 port registers were beyond it in P7).
The tile pins fall in two groups 24 ps apart, the east half of the trunk
arriving later than the west; the chains are tuned to the mean of all
sixteen pins, so each half's tiles are about 12 ps from their balance point.

Repair after the tree inserted 4,274 hold buffers on 800 endpoints. The
worst hold paths before repair were inputs into port registers: an input's
minimum delay counts from the mean arrival taken early (0.95 of about
750 ps), while the capturing register is taken late (1.05), so any short
input path at SS starts about 75 ps behind. Setup misses after repair are on
``res_ready`` into the result port registers, as in P7.

3 P10: global routing, repair stopped
=====================================

Global routing of P9 ended with no overflow after its extra iterations
(10 min 29 s on six threads). Its repair then walked the nets at about
1,000 a minute with incremental routing and was stopped, and the top was
rebuilt for the reason in section 4. Repair at global route is now skipped
at the top (``SKIP_INCREMENTAL_REPAIR = 1`` in ``flow/girasol_rtu/route.mk``):
the tree stage repairs on placement estimates and the ECO stage repairs on
the routed extraction.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1406642        626548           44.54%             0 /  0 /  0
   M4             2028192        950883           46.88%             0 /  0 /  0
   M6             3032781        596476           19.67%             0 /  0 /  0
   Total         15690363       3214391           20.49%             0 /  0 /  0

4 The early abstract
====================

``flow/scripts/compare_abstracts.py`` compares the tile's early abstract
with the routed one before the top's ECO stage. On run T7 it failed:

.. code-block:: text

   CHECK abstract FAIL: obstructions differ on M1 M2 M3 M4 M5
   <      RECT  0 0.247 85.698 129.33 ;
   >      RECT  0 0.211 85.698 129.33 ;

The routed tile has wires 36 nm nearer its south edge than its placed
cells, so a top routed on the early abstract could have put a wire in that
strip. ``flow/scripts/write_views.tcl`` now obstructs the whole outline on
M1 to the level's top routing layer at every stage, the two abstracts
match, and the top was rebuilt from synthesis on the new early views
(run P11).

5 P11: detailed routing stopped at the SRAM pins
================================================

P11 repeated P9's placement and tree on the new early views (the same
figures to the last digit) and routed globally with no overflow in 17 min,
without repair. Detailed routing on twelve threads stopped five minutes into
its first iteration:

.. code-block:: text

   Failed to find a path between pin u_stack/u_stack_ram/u_ram/rd_out[30] and source aps:
   ( 309 419 3 ) (Idx) / ( 367080 160188 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_stack/ram_read_data\[30\] in worker of routeBox ( 367080 159600 ) ( 371070 163590 ).

Every failing net ended on the SRAM's west edge. The SRAM's pins are 24 nm
squares on M4, reached only along M4, and the SRAM had been placed on the
0.27 um row grid at y = 151.470 um, which put every pin centre 18 nm off the
M4 track grid (rd_out[30] at 160.170 um between the tracks at 160.140 and
160.188 um). ``flow/scripts/top_macros.tcl`` now moves the SRAM down to the
nearest position that puts its pins on M4 tracks (y = 151.440 um; rd_out[30]
at 160.140 um), and the top was rebuilt from the floorplan (run P12).

6 P12: routing, ECO and GDS
===========================

With the SRAM on track, P12 repeated the flow from the floorplan. The tree
stage ended at WNS -6.0 ps, TNS -29 ps and hold +5.0 ps (flow, both corners
on placement estimates) with 3,604 hold buffers; the column chains came to
5 to 8 buffers and the column registers to 708.7 to 724.3 ps at SS.
Global routing ended with no overflow in 15 min 38 s. Detailed routing on
twelve threads converged in 1 h 18 min:

.. code-block:: text

   violations after each iteration: 26940 4714 3415 164 5 0

The ECO stage (``flow/scripts/eco.tcl``, with the routed tile's views, after
``compare_abstracts.py`` passed) extracted the routed top and repaired:

.. code-block:: text

   [INFO FLW-0991] eco: before, setup -64.7 ps, hold -43.0 ps
   [INFO RSZ-0046] Found 423 endpoints with hold violations.
       final |       0 |      44 |            0 |    +0.0% | -13.334 | -23.525 | u_ray_loader/load_ray[53]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |      37 |        0 |      0 |     0 |    +0.0% |  -19.546 |   -44201.1 |      -20.3 |      2 | u_node_input/u_ready/ready$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0993] eco: 434 cells changed, 909 nets rerouted

The reroute converged in five iterations (2716 216 149 1 0). The final
report first stopped on the M8 and M9 straps, which the platform gives no
resistance (PSM-0021), and the GDS merge on the tile, which the merge list
lacked; ``flow/girasol_rtu/final.mk`` now supplies both. The final report's
own IR analysis read a worst drop of 5.89% on VDD with the flow's sources.

================================  ====================
Figure                            P12 (routed)
================================  ====================
top cells without fill and taps   51,720
macros                            16 tiles, 1 SRAM
detailed-route violations         0
cell area, fill and taps aside    7,933 um2
setup at SS, sign-off report      -9.9 ps
hold at SS and FF, sign-off       -50.6 ps and -36.8 ps
================================  ====================

Read with the routed parasitics by ``flow/scripts/report_clock.tcl``, one
corner loaded:

.. code-block:: text

   SS: clk registers: 9398, mean 643.5 ps, from 592.6 to 679.8 ps
       clk registers beyond 30 ps of the mean: 438
   FF: clk registers: 9398, mean 407.2 ps, from 379.4 to 428.9 ps
       clk registers beyond 30 ps of the mean: 0

The column register trees, tuned within 30 ps on placement estimates, spread
to 51 ps before and 36 ps after the mean at SS once routed. The chains should
be tuned again on the routed extraction, as an ECO step.

7 P12 sign-off
==============

``signoff run signoff/girasol_rtu.toml --record`` on P12 was stopped at the
session's end, after 26 checks had reported and before drc, slack, clocks,
exceptions, levels and record had. drc had judged 164 of its 518 windows,
which held 142,486 markers, not yet analysed:

.. code-block:: text

   45519 'V4.M5.AUX.2'   30762 'V5.M6.AUX.2'   22847 'V2.M3.AUX.2'   11646 'LIG.S.4-5'
   10950 'M4.S.5'         2364 'V6.S.1-2-3'     2140 'V1.S.4'         1434 'M5.S.5'

Its timing reports (mode ``func``):

.. code-block:: text

   SS setup -9.9 ps   node_valid (input port) -> u_node_input/u_ready/ready$_SDFF_PP0_
   SS hold  -50.6 ps  ray_data[78] (input port) -> u_ray_loader/load_ray[78]$_DFF_P_
   FF hold  -36.8 ps  ray_data inputs -> u_ray_loader/load_ray

Failing items, each now in ``signoff/pending`` with its cause:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2618 pins over; worst quadrants[2].u_broadcast/_0882_/Y 0.6185 ns (at most 0.32)
                      capacitance/func/SS: 7 pins over; worst quadrants[0].u_broadcast/_1125_/Y 98.33 fF (at most 92.16)
   FAIL  equiv        macros: 16 of 10043 macro inputs differ from the synthesised netlist: tiles[9].u_tile/scan_in, ...
   FAIL  rtl          macros: 16 of 10043 macro inputs differ from the RTL: tiles[9].u_tile/scan_in, ...
   FAIL  structure    unread_input: 40 unread inputs not listed: node_data[120] ... (reserved fields)
   FAIL  crossings    unlisted/func: 732 crossings with no [[crossing]] entry
   FAIL  sdc          output_delay/func: scan_out[16]: no [[timing.port]] gives output_ns

``structure``, ``crossings`` and ``sdc`` failed on the configuration: the
node word's reserved bits are now listed as unread inputs, the resets, the
register port's handshake and ``test_mode`` have ``[[crossing]]`` entries,
and ``scan_out[16]`` has a functional port entry. A run of
``--only structure,crossings`` with the new entries passed both (8 of 8
crossings), and a run of ``--only sdc`` with the port entry passed
(21 of 21 items).
