.. ============================================================================
.. top_p30.rst : run P30, the top laid out again for the register-port repair
.. ============================================================================

===================================================================
Run P30: the top laid out again after the register-port repair
===================================================================

P30 lays out the top again for the repair of two register-port defects at a
reset (specification, sections 9.5 and 15.1). Its first attempt was ``make
-j3 top-final`` in a clone of 6da1ba3 whose build folder held the tile's
results and content stamps of P28; it reached the clock ECO, and its
databases were lost with the machine that held them. The run was then made
again whole, tile included, by ``make -j3 top-final`` in an empty build
folder at 39200e8, which adds a stage for the one router marker that every
routing of the first attempt left (section 5); that stage's script is the
one of 687e95a. The tile's RTL and scripts are those of P28. The build
folder was kept, and the stages from the ECO on were made again by ``make
-j3 top-final`` from ad26422, which takes the tree's spacing rule off the
short clock nets where that marker lay (section 6), with the clock ECO of
40ba601 (section 8).

1 The repair and its bench runs
===============================

Each defect has a bench test that fails on the RTL before the repair
(e416d35) and passes after it. The bench stops at a run's first error, so
``reset_request`` was also run alone on the earlier RTL:

.. code-block:: text

   run                              e416d35                                    029b56c
   reset_access (reg_clk 4.0 ns)    FAIL cycle 3150: ROOT read 00000000,       PASS: write 29 waited, 19 kept;
                                    written 00a5000c, after a clk reset 12     read 28 waited, 19 kept
                                    cycles into a write not yet acknowledged
   reset_access (reg_clk 5.161 ns)  FAIL cycle 4803: ROOT read 00000000,       PASS: write 26 waited, 22 kept;
                                    written 00a5000f, 15 cycles into the write read 23 waited, 25 kept
   reset_request (4.0 ns, alone)    FAIL cycle 1720: ROOT read 0bad000e,       PASS
                                    held 00000a0a, reset 4.3 ns into an ID read
   reset_request (5.161 ns, alone)  FAIL cycle 2497: ROOT read 0bad000e,       PASS
                                    held 00000a0a, reset 5.5 ns into an ID read

"Waited" counts the falls of ``rst_n`` before ``reg_ack`` rose and "kept"
those after it. In one point of the 5.161 ns run ``reg_ack`` rose in the
same instant as the fall, where either outcome is allowed.

A standalone simulation of the two register-port modules alone, outside the
repository, swept ``rst_n`` pulses of 3, 4, 6 and 40 cycles at ``reg_clk``
periods of 4.0, 5.161, 7.3 and 9.7 ns and five clock phases, with no error.
A first form of the repair that sampled only the ``rst_n`` pin missed 12 of
140 points with 3-cycle pulses at 5.161 ns, pulses that span no ``reg_clk``
edge, so the ``reg_ack`` flop also samples the ``clk`` reset and the
interrupted flag.

``signoff run --only lock,design,bench,mutants,coverage`` at 029b56c: bench
16 of 16 items, mutants 29 of 30 (17 of 20 in control logic), with the
survivors 10, 92, 104 and 105 of the specification's section 15, coverage
100% of lines and branches. The draw holds five mutants of the repaired
modules (11, 17, 97, 100 and 107, the last the interrupted flag stuck at 1),
all caught. Of eight hand mutants of the repair, run on the two reset runs,
six fail. The two that pass are listed in the specification, section 15.

.. code-block:: text

   hand mutant                                       bench
   start without ~interrupted                        PASS (a repeated access looks the same)
   reg_ack rise without the direct samples           FAIL, reset_access
   direct sample without the rst_n pin               FAIL, reset_access
   direct sample without the clk reset               PASS (zero-delay overlap)
   direct sample without the flag                    FAIL, reset_access
   port keeps the request on the flag                FAIL, no reg_ack in 4,000 cycles (deadlock)
   fields taken while request is low (as before)     FAIL, reset_request
   new request ignores the flag                      FAIL, reset_clk

The four-state check passes on the RTL (368 samples). A CI rehearsal on a
clean clone of 029b56c with an empty HOME printed "ci: 7 passed, 0 failed"
in about 15 minutes.

2 Tree stage and global route
=============================

.. code-block:: text

   stage                            P28 (fabf595)      P30 (6da1ba3)
   tree, setup                      -28.1 ps           -10.8 ps
   global route, before repair      -94.5 ps           -180.1 ps
   global route, after repair       -10.9 ps           -53.9 ps
   global route, hold               -70.5 ps           -68.9 ps
   overflow                         0                  0
   south port nets, straight guides 156 of 455         169 of 455

The figures are those of the first attempt. The rebuild at 39200e8 gave
the same ones: tree -10.80 ps, global route -180.1 ps before and -53.9 ps
(tns -2826.3 ps) after repair, hold -68.9 ps, 169 of 455 straight guides.

A placement-estimate probe of the first attempt's global-route database puts the worst
paths in the control spine as before (``u_request_queue/u_port/out_valid``
-20.9 ps, ``u_node_input/cooldown[0]``, the result port's ``out_data``),
and the repaired register port far from them: the ``reg_ack`` flop meets
its 909 ps bound by 548.4 ps.

3 The rebuilt tile
==================

The tile was built again from its RTL in the empty build folder (15:11 to
16:16, synthesis to its three views, beside the top's first stages), and
``signoff run signoff/rtu_tile.toml -j 4`` judged it: SIGNOFF PASS, 28
checks, with the figures of P23 and P28 (setup +15.5 ps, hold +4.6 ps,
48,974 synthesized cells, 6,775.3 um2 of cells, 17.252 mW, estimate).

4 Detailed route and the ECO
============================

.. code-block:: text

   stage                               P30 rebuild (39200e8)
   detailed route (14 threads)         16:28 to 18:05, 91 min of routing; 33,472
                                       violations after the first pass, 1 from
                                       the 6th iteration to the 64th and last
   ECO, before                         setup -970.4 ps, hold -471.7 ps
   ECO, after the column chains        setup -10.7 ps, hold -35.0 ps
   ECO, port captures                  3 clock delay cells on 2 captures, setup -0.8 ps
   ECO, hold                           288 hold cells (218 HB1, 53 HB2, 17 HB3)
   ECO, total                          617 cells changed, 7,685 nets rerouted,
                                       then the wires of 55,928 nets destroyed
                                       and the whole top routed again

The tile's sign-off ran beside the first half hour of the detailed route,
and the router spent about 12 minutes of its 91 on the 59 iterations with
one marker left (P28's detailed route, with none left, took 56 minutes).
The one marker is that of the first attempt: M2 spacing between the VSS
rail and net ``clk_regs_2`` at (231.555, 171.459) to (231.577, 171.486), in
the gap between ``clk_chain_2_7`` (BUFx4) and ``clkbuf_0_clk_regs_2``
(BUFx8). Every figure of the ECO equals the first attempt's.

The ECO's routing was first started at 18:41 beside a test of the marker
stage (section 5) and a CI rehearsal. The router (22 GB) was killed by the
kernel for want of memory 10 minutes into its second pass, and the make run
stopped. The repair session's database (``5_4_eco_preroute.odb``) was kept,
and its routing was started again alone at 19:44 with the make rule's own
command, after which ``make -j3 top-final`` went on.

5 The marker stage
==================

``flow/scripts/top_drc_fix.tcl`` runs after the third fix round. It reads
the marker file of that round's routing, moves the nearest cell on each
marker's signal net 2 to 8 sites into sites that only fill held, and routes
again the nets of the moved cells, the markers' nets and the scan-enable
nets, as each fix round does. With no marker it writes ``5_route.odb``
unchanged. A marker file with a line that it cannot parse stops it
(FLW-0852, seen on a file with a malformed bbox line).

It was tried on the first routing of this rebuild (``5_3_fillcell.odb`` and
``5_route_drc.rpt``, 4 threads, outside the make chain):

.. code-block:: text

   marker                       M2 Metal Spacing, VSS and clk_regs_2 at (231.555, 171.459)
   move                         clk_chain_2_7 (BUFx4) 2 sites west, check_placement clean
   first form (3 nets + 169     routing stopped on DRT-1231 at the SE pin of
   port nets)                   u_leaf_queue/storage[645], a flop that no move touched
   second form (687e95a:        436 nets to route (265 scan-enable nets); its routing
   scan-enable nets added)      was stopped in the first pass, when the ECO's router
                                was killed beside it, and has not been run to its end

So whether the move clears the marker is not known. From ad26422 the
marker does not arise (section 6), and the stage reads a marker file with
none and writes ``5_route.odb`` unchanged.

6 The short clock nets' spacing rule
====================================

The tree builder gives each root net a non-default rule of double spacing.
Eight of them, ``clk_regs_0`` to ``clk_regs_7``, join two abutting cells of
the clock column (``clk_chain_N_7`` to ``clkbuf_0_clk_regs_N``): their
cells span 1.19 to 1.94 um. The marker lay in the 3-site gap between the
two cells of ``clk_regs_2``, 9 nm from the VSS rail, where the doubled
spacing leaves the router no legal M2 path to the buffer's input. A net this
short has no neighbour to couple with. From ad26422 the ECO stage takes the
rule off every net whose cells lie within 3 um (FLW-0933: those eight; the
next shortest rule net spans 38.5 um), before the whole top is routed again.

.. code-block:: text

   ECO session (ad26422)         21:51 to 22:00; the figures of section 4
   ECO routing (14 threads)      22:00 to 23:11; 34,558, 6,924, 5,842, 325,
                                 20, 1, 1 and 0 violations after its eight
                                 iterations

The routing ended clean in its eighth iteration. In P30's earlier routings
it stopped at 1 and ran on to the 64th.

7 Fix rounds
============

.. code-block:: text

   fix 1   before                 setup -26.0 ps, hold +2.5 ps, 8 slew and capacitance misses
           hold cells downsized   34 in 46 steps, setup -7.2 ps
           slew repair            8 to 7 misses, 3 drivers stepped up (wire15145 and
                                  wire2917 to BUFx24, quadrants[1].u_gather/_675_ to INVx2)
           hold rounds            3 delay cells, none at tile input pins, hold +3.6 ps
           after repair           setup +3.1 ps, hold +3.6 ps, 43 cells changed, 1,008 nets
           routing                23:19 to 23:57, one try, 0 violations
   fix 2   before                 setup +0.6 ps, hold +3.5 ps, 5 slew and capacitance misses
           hold cells downsized   2 in 2 steps
           slew repair            5 to 5, no driver to step up
           after repair           setup +3.3 ps, hold +3.5 ps, 3 cells changed, 501 nets
           routing                00:01 to 00:49, one try, 0 violations

The five misses that both rounds leave are at SS on nets driven by scan
flops, which the fix steps up only when they are buffers or inverters:
``u_result_drain/u_port/out_data[28]`` (SDFHx1; its QN 334.0 ps, and its
loads ``u_result_drain/buffer[38]/SI`` 344.4 ps, ``_447_/A`` and ``_736_/A``
334.2 ps, limit 320 ps) and ``u_result_drain/buffer[21]/SI`` 325.0 ps,
behind ``quadrants[1].u_broadcast/tile_node_planes[142]`` (SDFHx1), read in
an own session on the first round's routing with the second round's
extraction.

8 Clock ECO
===========

The clock ECO (``top_clock_eco.tcl``) was written for P28's layout. Run in
own sessions on the first round's routing with the second round's
extraction before the make chain reached it, it showed two faults, and the
five flop-driven slew misses of section 7 were left to it:

.. code-block:: text

   useful skew   P28's move of u_reset_sync/stage[1] stopped the stage (FLW-0857,
                 launch hold -5.9 ps); here its launched paths meet setup by
                 +687.6 ps. From bd207cd a register moves only where they miss
                 the setup margin.
   hold part     the session crashed (segmentation fault) after its first delay
                 cell, on reading the next path object, which the insertion had
                 freed; P28 needed no delay cell there. From fa9816c the
                 endpoints are read before the first insertion.
   flop slew     from 2005bdc a third part steps a scan flop that drives a slew
                 or capacitance miss up the SDFH sizes (x1 to x4, the same pins).

The stage then ran in the make chain (40ba601) on the second round's
routing, 00:50 to 00:53:

.. code-block:: text

   useful skew   u_reset_sync/stage[1] keeps its leaf (launch setup +687.5 ps)
   clock slew    3 reg_clk pins at 60.1 to 60.8 ps at SS (u_reg_port/request_address
                 [8], [11], [12]) moved to clock_split_0 (BUFx8) on clknet_2_1_0_reg_clk
   flop slew     out_data[28] and tile_node_planes[142] to SDFHx2; 5 misses to 0
   hold          2 HB1 cells (request_address[15] and [1] SI), hold -4.2 to +3.5 ps
   after         setup +3.6 ps, hold +3.5 ps (new connections without wires);
                 5 cells placed, 54 beside them, 559 nets to route

9 Third fix round and final stage
=================================

.. code-block:: text

   clock ECO routing   00:55 to 01:42, one try, 0 violations
   fix 3   before      setup +3.6 ps, hold -1.7 ps, 0 slew and capacitance misses
           hold        1 delay cell, none at tile input pins, hold +3.5 ps
           after       setup +3.6 ps, hold +3.5 ps, 1 cell changed, 421 nets
           routing     01:50 to 02:30

The upsized flops leave no slew or capacitance miss at SS in the flow's own
extraction.

``signoff run signoff/girasol_rtu.toml -j 14`` at 40ba601 on the final
database, from 02:39, with the tile's own run of the first day in place:

.. code-block:: text

   slack        PASS 36 of 36: setup +3.3 ps at SS (func), +88.5 ps at TT,
                +130.8 ps at FF; hold +3.5 ps at FF, +10.3 ps at TT, +18.6 ps at
                SS (func and shift); shift setup +2,024.8 ps at SS
   electrical   FAIL, only because its pending row (P28's wire2621/A) had
                nothing left to hold: "nothing fails under the pending row
                girasol_rtu:electrical: remove the row". No slew, capacitance
                or fanout pin fails. The row is removed, and ``signoff run
                --only electrical`` with its own folder then read PASS, 13 of 13
   clocks       PASS 16 of 16
   gatesim      PASS 24 of 24 (the routed netlist; the bench runs reset_access
                and reset_request among them)
   ir           PASS (estimate: the SRAM's power is its typical Liberty's)
   passed       lock, size, placement, design, structure, bench (16 of 16),
                coverage, equiv, crossings, grid, macros, parasitics, corners,
                power, rtl, mutants, lvs, exceptions, constrained, sdc, routing
   drc          PASS 3 of 3 (3,725 s; the deck ran on 518 of the die's 2,590
                windows, as signoff draws them)
   levels       PASS 1 of 1
   record       FAIL 20 of 22: power_mw 317.87 against the recorded 41.908 and
                excepted_endpoints 10,836 against 10,824; runs/signoff.csv holds
                P28's figures (its 41.9 mW came from the race of section 10 of
                runs/top_p28.rst), and this run was not made with --record
   goals        open: bench_tests_per_cycle 15.993 (pending)
   verdict      SIGNOFF FAIL girasol_rtu: 27 passed; failed: electrical, record;
                open: goals

The project's own checks on the routed netlists (``make signoff-own``,
beside sign-off): timing models (6 models, 19,338 arcs, worst
-10.70 ps, clock to output of girasol_rtu at FF), fourstate (RTL and
netlists), vt (girasol_rtu 1.2% SLVT), regfile (+142.8 ps), scan (17
chains, 89,188 of 89,188 flops, and the tile's 4,976) and idle power (9.6%,
28.53 of 297.10 mW; 10.5% with the stack SRAM, estimate) pass. Flat timing
had not ended when this record was written.

10 Where the run stands
=======================

.. code-block:: text

   rtu_tile     synthesis to the three views          15:11 to 16:16 (first day)
                sign-off (4 cores)                    16:26 to about 17:05, SIGNOFF PASS
   girasol_rtu  synthesis to placement                15:20 to 15:30
                tree stage                            15:30 to 15:45
                global route and its repair           15:45 to 16:28
                detailed route (14 threads)           16:28 to 18:05
                ECO session and routing (ad26422)     21:51 to 23:11
                fix rounds 1 and 2                    23:11 to 00:49
                clock ECO (40ba601)                   00:49 to 01:42
                fix round 3                           01:42 to 02:30
                final stage                           02:30 to 02:39
                sign-off (14 cores)                   02:39 to 03:41

Every check of ``signoff`` passes on the final top but two. electrical
failed only on its stale pending row, which is removed (it passes alone
without it). record fails because runs/signoff.csv holds P28's figures. The
throughput goal stays open. A whole ``signoff`` run with the row removed and
``--record`` (about an hour) is what would give the top its verdict; it has
not been run.
