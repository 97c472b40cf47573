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
                ECO routing, whole top (14 threads)   00:16 to 01:11
                fix 1 (dca53e6), repair and routing   02:53 to 03:35
                fix 2, repair and routing             03:36 to 04:16
                final stage                           04:16 to 04:23
                sign-off after fix 2                  04:23 to 05:38 (drc 75 min)
                clock ECO (a23d70c)                   05:20 to 06:12
                fix 3 (5c0068d)                       06:37 to 07:19
                final stage                           07:20 to 07:28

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

P27's first round began at -252.4 ps and put in 361 delay cells. At
fabf595's fix stage the routing of those 717 nets stopped on DRT-1231 in each
of its first six tries, every time at the scan-enable pin of a flop that the
fix had not touched (6 to 64 um from the nearest changed cell), on a
different net each time:

.. code-block:: text

   try 1   quadrants[2].u_broadcast/tile_node_planes[183]/SE
   try 2   u_result_drain/u_port/skid_data[65]/SE
   try 3   u_request_queue/storage[169]/SE, quadrants[0].u_broadcast/tile_ld_ray[135]/SE
   try 4   u_registers/nodes[20]/SE
   try 5   u_scheduler/decision_mask[6]/SE
   try 6   u_leaf_queue/storage[717]/SE, after its first pass (2,282 violations at 90%)
   try 7   in its second pass when the session ended

Each pin was accessed once its own net's wires had been destroyed. Commit
dca53e6 therefore destroys the wires of every scan-enable net in each fix
round (258 and 270 nets, about 10,000 pins), and the stage was run again from
the ECO's routed database:

.. code-block:: text

   fix 1   as above; 975 nets to route, routed in one try in 36 min, 0 violations
   fix 2   before                 setup -54.3 ps, hold +4.0 ps, 6 slew and capacitance misses
           slew repair            6 to 1 miss, 1 buffer (wire19526, BUFx6f)
           after repair           setup +3.3 ps, hold +4.0 ps (the new nets without wires)
           routing                434 nets, one try, 0 violations

The -54.3 ps of the second round is the synchronous reset: the first round
had stepped up wire5684 (BUFx6f to BUFx12f) on net1213, a BUFx16f's net of
12 loads across 107 x 76 um of the spine, and that net's new route gave 394
to 418 ps of slew at its far pins and 126.8 ps of wire delay to wire1210.

7 Sign-off after the fix rounds
===============================

``signoff`` on the second round's database (build at dca53e6, 04:23 to
05:38, drc most of it):

.. code-block:: text

   SIGNOFF FAIL girasol_rtu: 25 passed; failed: slack, clocks; open: electrical, goals
   slack        setup -45.9 ps at SS, 14 of 38,720 endpoints, all launched by
                u_reset_sync/stage[1]; hold passes (+4.0 ps)
   clocks       7 of 9,570 register clock pins over 60 ps at TT: 83.3 ps at
                u_ray_loader/load_ray[0], 62.9 to 66.7 ps at six reg_clk flops
   electrical   1 slew pin at each corner: wire2621/A 341.6 ps at SS (limit 320)
   goals        bench_tests_per_cycle 15.993 (pending)
   passed       lock, size, placement, structure, coverage, equiv, crossings,
                design, bench (16 of 16), grid, parasitics, corners, macros,
                gatesim (24 of 24, the routed netlist), power (317.9 mW), rtl,
                mutants, ir (1.31% VDD, 1.27% VSS, estimate), lvs, routing,
                constrained, exceptions, sdc, drc, levels

The project's own checks on the same netlists: fourstate, vt (1.2% SLVT),
regfile and scan pass; flat timing fails on the same reset paths (setup
-45.9 ps at slow, hold +4.0 ps at fast, +7.4 ps into the tiles; P24 read
-1.2 ps); idle power stopped in OpenSTA's ``read_vcd`` with "stoll": the
bench's identifier code ``#K$`` (a real, ``dump_end_ns``) is read as a time.
Commit a23d70c renames such codes in the captures.

The reset path: stage[1]'s clock arrives at 762.7 ps on the east register
tree, the worst endpoint (``u_tile_clocks/enable[8]``) captures at 665.2 ps
on the west tree, and the reset crosses about 100 um of the spine. The
register had +668.4 ps of setup slack at its D pin (SS) and +70.2 ps of hold
slack (FF) on the paths that it launches. The slow clock pins: load_ray[0]
sits on a level-4 net (clkbuf_4_0__f_clk_regs_2) that also drives seven leaf
buffers, whose inputs read 73 to 90 ps at SS against 45 ps at the driver, a
resistive route; the six reg_clk flops share a BUFx8 leaf of 13 pins over
44 um. Net2621, at the electrical miss, runs from wire2622 (BUFx24, the
largest buffer) 81 um along the spine's first row to wire2621 with an 80 um
branch north, 46.6 fF and 6.05 kohm in the SS extraction.

8 Clock ECO
===========

``top_clock_eco.tcl`` (a23d70c) runs after the fix rounds, on the second
round's routed database and its own extraction:

.. code-block:: text

   skew     u_reset_sync/stage[1] to skew_buf_0 (BUFx4) on clknet_2_2_0_clk_regs_4,
            one level above its leaf's driver; its launch setup -45.9 to +27.0 ps,
            launch hold +70.2 to +32.8 ps, new connections without wires
   slew     u_ray_loader/load_ray[0] down to clknet_leaf_158_clk_regs_2 (5.0 um away);
            six reg_clk pins to clock_split_0 (BUFx8) on clknet_2_3_0_reg_clk
   after    setup +3.5 ps, hold +4.0 ps, no delay cell needed
   routing  473 nets (271 scan-enable), one try

Two probes on the same database shaped the slew part. Splitting
load_ray[0] off its level-4 net onto a buffer on the level-2 net clocked it
earlier: hold -7.1 ps on its scan path into
``quadrants[0].u_broadcast/tile_node_origin[5]/SI``, and with a delay cell
there the worst setup read -14.5 ps (that path was not read). A register on a net that also drives leaf buffers now moves down
to the nearest leaf instead, which clocks it later (setup +32.9 ps into it
at SS, hold +50.5 ps at D and +41.6 ps at SI at FF before the move).

``signoff`` on the clock ECO's database (06:23 to 06:37, stopped there once
slack had failed, before drc, lvs, ir, clocks and the own checks):

.. code-block:: text

   slack        FAIL: setup -9.7 ps at SS, 8 endpoints, ray_data[3] to
                u_ray_loader/load_ray[3] and its neighbours; hold -3.5 ps at TT
                (4 endpoints) and -12.9 ps at FF (30), scan paths inside
                u_result_drain such as buffer[47] to buffer[500]/SI
   electrical   open: wire2621/A 341.6 ps at SS, as before
   passed       lock, size, placement, structure, design, coverage, equiv,
                crossings, grid, bench (16 of 16), macros, gatesim (24 of 24),
                parasitics, corners, rtl, power

The reset paths now pass. Rerouting clknet_4_0__leaf_clk_regs_2, which lost
load_ray[0], took the resistive route away: the seven leaf buffers under it,
and the ray loader's port registers on them, are now clocked earlier
(clkbuf_4_0__f_clk_regs_2 at 617.0 ps at SS, leaf_158 at 662.3 ps), and the
ray_data input budgets, which count from the register nearest the mean
(754.7 ps), lose setup. Each port path carries two HB4xp67 hold cells from
the earlier stages (94.5 and 85.8 ps at SS on ray_data[3]). The hold misses
lie on the subtrees of clknet_2_2_0_clk_regs_4, the net that the skew
buffer joined and that was routed again.

9 Third fix round
=================

Commit 5c0068d runs the fix (``top_fix.tcl``) a third time, on the clock
ECO's routing: its first step steps hold cells down on paths that miss
setup while their endpoints keep the hold margin, and its third puts delay
cells in front of hold misses.

.. code-block:: text

   fix 3   before                 setup -9.3 ps, hold -12.9 ps, 1 slew and capacitance miss
           hold cells downsized   10 in 10 steps, setup -1.8 ps
           slew repair            1 to 1 miss (wire2621/A), no driver to step up
           hold rounds            56 delay cells, none at tile input pins, hold +3.2 ps
           after repair           setup +3.3 ps, hold +3.2 ps (new nets without wires)
           routing                1,699 nets (249 scan-enable), one try, 0 violations, 06:42 to 07:19

10 Sign-off after the third fix round
=====================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` at 5c0068d on the third round's
database, from 07:20 (the top's ``signoff`` from about 07:28):

.. code-block:: text

   slack        PASS 36 of 36: setup +3.5 ps at SS (func), hold +2.8 ps at FF
                (func and shift), +10.3 ps at TT, +18.0 ps at SS
   clocks       PASS 16 of 16 (register clock pins within 60 ps at TT, port
                registers within 45.45 ps of their mean)
   electrical   open: wire2621/A 341.7 ps at SS, 339.4 ps at TT, 340.4 ps at FF
   ir           PASS: 1.27% on VDD, 1.25% on VSS (estimate; see below)
   passed       lock, size, placement, structure, coverage, equiv, crossings,
                design, bench (16 of 16), grid, parasitics, corners, macros,
                gatesim (24 of 24, the routed netlist), power, rtl, mutants,
                lvs, exceptions, constrained, sdc, routing
   drc          PASS (3,019 s)
   levels       FAIL: "rtu_tile: no run of its own has judged this GDS"
   goals        open: bench_tests_per_cycle 15.993
   verdict      SIGNOFF FAIL girasol_rtu: 26 passed; failed: levels; open:
                electrical, goals
   rtu_tile     SIGNOFF PASS, 27 checks

The tile's own sign-off ran beside the top's in this build (only the top's
stages had been redone), and a run empties its folder when it starts, so
the top's ``levels`` found no judged tile. ``signoff run
signoff/girasol_rtu.toml --only levels --out <own folder>`` on the same GDS
afterwards, with the tile's run in place: PASS, 1 of 1. The Makefile now
judges the top after the tile (``signoff-top`` depends on
``signoff-tile``); that order has not been through a whole build.

The same race touched ``power``: this run's note reads "the power of
rtu_tile, fakeram_256x64 is only what Liberty and power.macro_mw state",
where the run after the second fix round read "each rtu_tile counts with
the 17.25 mW of its own run", and its figure is 41.9 mW against 317.9 mW
there (``runs/signoff.csv`` holds this run's figures). Its IR drop, 1.27%
on VDD and 1.25% on VSS, may leave out the tiles' current as well; the
second round's 1.31% and 1.27% count it. Neither was run again.

The project's own checks on the routed netlists: fourstate (RTL and
netlists), vt (girasol_rtu 1.2% SLVT), regfile (+142.8 ps) and scan (17
chains, 89,186 of 89,186 flops, and the tile's chain of 4,976) pass; the
timing-model check passes (6 models, 19,332 arcs, worst difference -9.70
ps, clock to output of girasol_rtu at FF). Flat timing of both netlists
passes: setup +4.4 ps at slow, hold +2.8 ps at fast, +7.3 ps into the tiles
and +5.9 ps out of them (SRAM paths +296.9 and +5.9 ps, estimates); P24
read -1.2 ps into a tile, and its pending row is removed.

The idle-power check now reads its captures (a23d70c renames 420 codes
that begin with '#' in the idle capture) and fails: idle 28.50 mW is 9.6%
of the full load's 297.07 mW (limit 15%; 10.5% with the stack SRAM,
estimate), but it finds one root clock gate passing the clock in the idle
capture, ``u_tile_clocks/gates[7].u_clock_gate/u_icg``, at a density of
2.41e6 per second (one transition in the 400 ns capture; 2.20373e9 in the
workload capture against 2.20253e9 at the other fifteen gates). The idle
capture holds that gate's ENA and GCLK at 0 from its first time stamp to
its end, and the bench's tile records show no clock edge at any tile in the
idle window, so the activity is not in the capture; where OpenSTA takes it
from was not found. The same result came from the clock ECO's netlist.
