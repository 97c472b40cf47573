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
one of 687e95a. The tile's RTL and scripts are those of P28.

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

So whether the move clears the marker is not yet known; the stage's own
routing in the make chain will show it.

6 Where the run stands
======================

.. code-block:: text

   rtu_tile     synthesis to the three views          15:11 to 16:16
                sign-off (4 cores)                    16:26 to about 17:05, SIGNOFF PASS
   girasol_rtu  synthesis to placement                15:20 to 15:30
                tree stage                            15:30 to 15:45
                global route and its repair           15:45 to 16:28
                detailed route (14 threads)           16:28 to 18:05
                ECO repair session                    18:05 to 18:11
                ECO routing, first start              18:41, killed for memory about 19:30
                ECO routing, second start (alone)     19:44; at 20:45 in its third pass,
                                                      34,574 and 6,991 violations after
                                                      the first two

When this record was written, the fix rounds, the clock ECO, the marker
stage and the final stage had not run, so the re-laid-out top has not been
through ``signoff``, and the bench runs ``reset_access`` and
``reset_request`` have not been simulated on its routed netlist. Its stages
are made by ``make -j3 top-final`` from the committed files; the rest of
the chain took about four hours in P28 (ECO routing 55 min, each fix round
about 40 min, the clock ECO 52 min, the final stage 8 min).

Each routing that keeps the marker runs all 64 of the router's iterations,
about 12 minutes here. Moving the nudge ahead of the ECO's whole-top
routing would spare that in every later round; it is not done.
