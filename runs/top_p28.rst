.. ============================================================================
.. top_p28.rst : run P28, the top laid out again for the control repair
.. ============================================================================

==============================================================
Run P28: the top laid out again after the packet-control repair
==============================================================

P28 lays out the top again for the repair of three packet-control defects
(specification, section 15.1). It is a clean ``make -j3 signoff
SIGNOFF_FLAGS=--record HANDOFF_TILE_RUN=P28 HANDOFF_TOP_RUN=P28`` in a clone
with an empty build folder. The tile's RTL did not change, so its stages
rebuild the netlist of P27 and it is signed off again. It is also the first
run whose detailed routing reads the straight guides of the south port nets
(9893b8c) and whose fix stage has no extra hold margin at the tile pins
(0db50d1).

1 The repair and its bench runs
===============================

Each defect has a run of the top's bench that fails on the RTL before the
repair (7beaa6f) and passes after it:

.. code-block:: text

   run            7beaa6f                                    fabf595
   drain_order    FAIL: drain of slot 1 began, but slot 7    PASS
                  ended first (cycle 283); slot 7 waits 775
                  cycles behind 19 other drains
   late_update    FAIL: packet 0 ray 3 t_max 80000000,        PASS, UPD_DROPS 1, STICKY[1]
                  expected 42ce0000
   early_node     FAIL: the stray node is traversed, and      PASS, NODE_DROPS 1, STICKY[2],
                  the packet ends after 0 of its 2 requests   one ROOT request

The first form of the end-order record (2bdec09) never cleared a slot's
mark as ahead of another once it had drained. A slot that drained,
reloaded and ended again while an older slot still waited then counted
that slot as ahead of it and was counted ahead of it, and no drain was
picked: ``drain_order`` stopped with "slot 1 ended in cycle 295, and the
idle result port began no drain in 64 cycles", and ``arith`` stopped at 659
of its 3,084 packets. The bench had reported ``BENCH PASS`` for ``arith``
after its watchdog error, because its verdict was formed before that error
was counted (mended in c199322). Commit fabf595 clears a slot's column
when it ends again. A tie test (``drain_ties``, 5535d63) was added once a
hand mutant of the same-cycle order term passed every run.

``signoff run --only bench,mutants,coverage`` at 5535d63: bench 16 of 16,
mutants 29 of 30 (17 of 20 in control logic), coverage 943 of 943 lines and
429 of 429 branches. The survivors are the four of the specification's
section 15 table that lie in the top (10, 92, 104, 105). A draw with
``--seed 2`` scores 24 of 30; none of its survivors lies in the repaired
logic.

2 First layout, at 2bdec09
==========================

The first layout started from 2bdec09 and was stopped at the start of
detailed routing once the bench had shown the drain deadlock. Its figures
at the tree stage and global route serve as a comparison:

.. code-block:: text

   stage          2bdec09                              fabf595 (P28)
   tree           setup -23.4 ps                       setup -28.1 ps
   global route   setup -160.3 ps before the hook's    setup -94.5 ps before,
                  repair, -20.7 ps after, hold -68.4   -10.9 ps after, hold -70.5
   P27            setup -173.0 ps before, -178.1 ps after, hold -76.5

3 Stages and times
==================

The tile's stages and the first layout ran from 21:17; the layout below
started at 22:26 from fabf595, on the tile's results of the same build
folder.

.. code-block:: text

   rtu_tile     synthesis to the three views          21:17 to about 22:05
                sign-off (4 cores)                    SIGNOFF PASS, 27 checks (twice, once each start)
   girasol_rtu  synthesis to placement                22:26 to 22:34
                tree stage                            11 min
                global route and its setup repair     31 min, 0 overflow
                detailed route (14 threads)           56 min, 33,585 to 0
                ECO repair session                    00:12 to 00:16
                ECO routing, whole top (14 threads)   from 00:16

Commit 7a6471d writes the drain's end-order rows in a form that Icarus
accepts, for the four-state reset check. Synthesis of that text gives a
``1_synth.odb`` byte-identical to that of fabf595 (md5 c7dc07b3), and the
netlists differ only in their source-line attributes, so this layout is the
one that 7a6471d builds. The build folder's synthesis stamp and
``1_2_yosys.v`` were brought to 7a6471d's text, so that ``make`` there
redoes no stage.

4 Tree stage and global route
=============================

The tree stage ends at setup -28.1 ps on the west request port's
``u_request_queue/u_port/out_valid``. Its path runs from ``nreq_ready`` at
the west edge (x = 0) to the port stage's logic in the spine's middle
(x = 228 um) and back to the register under the pin (x = 4 um), with 222.9
ps of slew at its D pin. The port stage's enables take the queue's valid
from the spine's middle, where placement put them, and the request
transfer register (``sent_valid``), which now reads ``nreq_ready`` too,
stands beside them. Global routing's setup repair took the path to
-10.9 ps, with the worst endpoint at ``u_leaf_queue/u_port/out_data[50]``:

.. code-block:: text

   stage                            P27 (5ffee21)      P28 (fabf595)
   tree, setup                      n/a                -28.1 ps
   global route, before repair      -173.0 ps          -94.5 ps
   global route, after repair       -178.1 ps          -10.9 ps
   global route, hold               -76.5 ps           -70.5 ps
   overflow                         0                  0
   south port nets, straight guides (not in P27)       156 of 455
   detailed route, passes           33,323 to 0 in 7   33,585 to 0

5 ECO
=====

The ECO replaces the tile's early views by the routed ones and times the
top on its own extraction of the detailed routes:

.. code-block:: text

   ECO     before                 setup -965.7 ps, hold -496.5 ps (P27: -992.6, -501.9)
           after the chains       setup -31.5 ps, hold -29.2 ps (P27: -91.1, -33.1)
           port captures          1 clock delay cell (u_update_router/east_data[38])
           slew repair            2 misses before, 2 after
           hold                   389 hold cells (P27: 71), hold +5.0 ps on the ECO's view
           setup after repair     +0.6 ps
           changed                620 cells, 6,689 nets rerouted
           port guides            128 of 455 south port nets given straight guides

The ECO's routing (the whole top from its global routes, 56,564 nets)
ended at 0 router violations in one try, with no DRT-1231, at 01:11.

6 Fix stage
===========

The fix's first round reads its own extraction of the ECO's routing:

.. code-block:: text

   fix 1   before                 setup -33.9 ps, hold +2.3 ps, 2 slew and capacitance misses
           hold cells downsized   21 in 31 steps, setup -1.7 ps
           slew repair            2 to 1 miss, 1 driver stepped up (wire11506 to BUFx8)
           hold rounds            4 delay cells, none at tile input pins, hold +4.1 ps
           after repair           setup +3.6 ps, hold +4.1 ps, 39 cells changed, 717 nets to route

P27's first round began at -252.4 ps and put in 361 delay cells. The
routing of those 717 nets stopped on DRT-1231 in each of its first six
tries, every time at the scan-enable pin of a flop that the fix had not
touched, on a different net each time:

.. code-block:: text

   try 2   u_result_drain/u_port/skid_data[65]/SE
   try 3   u_request_queue/storage[169]/SE, quadrants[0].u_broadcast/tile_ld_ray[135]/SE
   try 4   u_registers/nodes[20]/SE
   try 5   u_scheduler/decision_mask[6]/SE
   try 6   u_leaf_queue/storage[717]/SE, after its first pass (2,282 violations at 90%)
   try 7   in its second pass at 02:33, 2,807 violations at 10%

Each try destroys the wires of the nets named so far and routes again from
the saved database, and the driver gives up after eight. The ECO's routing,
which destroys every wire and keeps the global routes, met no DRT-1231 on
this layout, as on P27's. A fix routing that falls back to that form after
a DRT-1231 has not been tried.

7 State at the end of this record
=================================

At 02:35 the fix's first routing was in its seventh try, and the second
fix round, the final stage, the views, the top's ``signoff`` and the
project's own checks had not run. The repaired top is therefore not signed
off, and none of its routed timing, slew, IR-drop, DRC or LVS figures
exists yet. The bench runs pass on the synthesized netlist
(``signoff run --only gatesim``, every run from four starts); the routed
netlist has not been simulated.
