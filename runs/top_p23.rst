.. ============================================================================
.. top_p23.rst : run P23, a clean rebuild of both levels with the two-round fix
.. ============================================================================

==========================================================
Run P23: clean rebuild of both levels, two-round fix stage
==========================================================

P23 rebuilds both levels from an empty build folder on a new machine, from a
clean clone of the repository, by ``make -j3``, and runs ``signoff`` on both
with ``--record``. It ran in two make invocations in the same clone and build
folder:

* at commit b532e33, ``make -j3 <top>/5_4_eco_done.odb``: the tile to its
  views, and the top to its ECO's routed database (17:58 to 20:37);
* at commit 0e43e74 (a fast-forward of the same clone),
  ``make -j3 signoff SIGNOFF_FLAGS=--record``, from the fix stage on.

Between the two commits only the Makefile's fix rule and sign-off order and
``flow/scripts/top_fix.tcl`` changed; none of them is an input of a stage up
to the ECO's routing, whose content stamps were unchanged, so make redid
nothing before the fix. The rebuild is thus the same as one
``make signoff`` at 0e43e74. The top's routing, ECO and fix run on 14 threads
(12 in P21 and P22).

1 Stages and times
==================

.. code-block:: text

   rtu_tile     synthesis to tree stage              17:58 to 18:05
                detailed routing (8 threads)         29 min, 0 violations
                GDS and the three views              to 18:42 (44 min in all)
   girasol_rtu  synthesis to placement               18:05 to 18:11
                tree stage                           12 min (P21: 23)
                global route with setup repair       23 min (P21: 39), 0 overflow
                detailed route (14 threads)          54 min (P21: 90 on 12), 32,310 to 0 in 8 passes
                ECO repair session                   4 min
                ECO routing, whole top (14 threads)  52 min (P21: 76 on 12), 32,662 to 0 in 8 passes,
                                                     no DRT-1231

The machine is faster than the one of P21; the thread count alone does not
explain the times.

2 The top up to the ECO
=======================

Up to the ECO's routed database every figure that the flow printed equals
P21's (``runs/top_p21.rst``), which was built on P20's placement by the flow
of commit 3684f62: the tree stage's 1,504 HB4xp67 hold cells, the 30 ps of
extra hold margin at 259 registers fed by south inputs, global route at
-83.9 ps before and -30.3 ps after its setup repair with hold -55.2 ps, and
the ECO's 235 hold cells in front of endpoints (180 HB1xp67, 52 HB2xp67,
3 HB3xp67) and 806 changed cells. The fix stage's own extraction of the
ECO's routed database reads as it did on P21's:

.. code-block:: text

   top fix: before, setup -58.1 ps, hold -3.3 ps, 12 slew and capacitance misses

The flow is thus repeatable from an empty build folder, and P21's
placement was the clean flow's placement.

3 The slew and capacitance misses on the ECO's routing
=======================================================

The 12 items were read with OpenSTA on the ECO's routed database and the
fix stage's SPEF at SS (a session of its own, two threads), with each
net's driver and the box of its pins:

.. code-block:: text

   pin                                 slew (ps)  net driver                     pins' box (um)
   quadrants[0].u_gather/_795_/A2      477.6      wire19089, HB1xp67, 1 load     87.5 x 4.6
   quadrants[0].u_gather/wire19089/Y   463.9      (the same net; 24.3 fF against 23.0)
   wire17079/A                         400.9      input port ray_data[200]       0 x 138.5
   wire17139/A                         356.5      input port ray_data[174]       0 x 140.4
   quadrants[0].u_broadcast/_1109_/C   328.4      _1102_, BUFx6f, 10 loads       83.6 x 5.4
     (_1111_, _1112_, _1117_, _1119_, _1120_/C: 326.4 to 328.2, the same net)
   wire15657/A                         322.0      wire15658, BUFx6f, 1 load      86.6 x 0.3

These are the misses that the fix stage started from; section 5 gives what
sign-off found after it. Limit 320 ps at SS, 23.04 fF at the driver. Three
causes:

* ``wire19089`` is a long-wire repeater of repair_design that a hold repair
  made an HB1xp67, the weakest driver of the kit, on an 87.5 um net. Slew
  repair cannot undo it while the delay cells are barred to it.
* The two south inputs' port wires run 138 to 140 um from their pins across
  a south tile to a buffer at the spine; the slew at that buffer comes from
  the port's driving cell in the SDC and the wire, and no cell can stand
  under the tile. The other south inputs pass.
* The quadrant 0 broadcast net ``_0641_`` and ``net15657`` are BUFx6f
  drivers on 84 to 87 um nets, 2 to 8 ps over the limit.

4 The fix stage in two rounds
=============================

Commit 0e43e74 changes the fix stage (``flow/scripts/top_fix.tcl``) after
P22, where the fix's own delay cell cost 105 ps of setup:

* the stage runs twice, each round routed, and the second round reads the
  first one's routed database on a fresh extraction, so that a cell of the
  first round is judged on its own wires (P22's HB4xp67 was timed at 51 ps
  on a net without wires and took 105.1 ps routed);
* its slew repair leaves the 890 input-port nets alone: a buffer at a port
  wire's far end leaves that wire's slew as it was (P22: 357.1 ps at such a
  buffer's input);
* a hold cell that leaves its endpoint's setup under 20 ps, timed through
  it, steps down to a smaller delay cell, down to HB1xp67.

Before the rebuild reached it, the new script's sessions were tried on the
rebuild's first routed top (``5_3_fillcell.odb`` in place of the ECO's, four
and two threads, in a folder of their own): both rounds' repair sessions end
and save their databases, and with the step-down forced on every cell the
next setup repair runs on a sound timing graph. Taking such a cell out with
``remove_buffers``, the first version, crashed that setup repair (a
segmentation fault in the timing graph's levelization), so the step-down
replaced it before the commit.

.. code-block:: text

   round 1 (5_5_fix), on the ECO's routing
     before            setup -58.1 ps, hold -3.3 ps, 12 slew and capacitance misses
     hold cells        23 setup misses, 21 cells downsized in 33 steps -> setup -5.3 ps
     slew repair       1 resize, 3 buffers; 9 misses left (the causes of section 3)
     hold rounds       3 cells, none stepped down -> hold +3.2 ps
     after repair      setup +3.4 ps, hold +3.2 ps (new nets without wires)
     changed           30 cells, 254 beside them, 474 nets
     routing           try 1 stopped on DRT-1231 at
                       quadrants[2].u_broadcast/tile_node_planes[56]/SE (net4746);
                       try 2 with that net's wires destroyed: 2,080, 200, 110, 1, 0
   round 2 (5_6_fix), on round 1's routing
     before            setup +1.8 ps, hold +3.3 ps, 9 slew and capacitance misses
     setup repair      2 cells resized -> setup +3.2 ps (new nets without wires)
     changed           2 cells, 2 beside them, 4 nets

Round 1's extraction of its own routing is the figure that section 5
compares with sign-off. In P22 the fix's extraction and sign-off's agreed
within 0.2 ps on setup and hold.

5 Sign-off
==========

``signoff run signoff/rtu_tile.toml -j 4 --record`` and ``signoff run
signoff/girasol_rtu.toml -j 8 --record``, started by ``make -j3 signoff``.
The tile ends SIGNOFF PASS (27 checks passed; setup +15.5 ps, hold +4.6 ps,
as in P18 and P19).

The top ends SIGNOFF FAIL: 19 checks pass, among them drc (3 of 3, in
4,892 s), lvs, routing, clocks, sdc, constrained, exceptions, macros, grid
and bench; electrical and goals are open; slack fails on its pending row
alone (below); and rtl, structure, crossings, equiv, gatesim, power and ir
stopped with an error, since Yosys could not read the routed netlist
(``final.v`` line 62131, ``5_5_fix_hold_net_119878``, section 6). Those
seven were not judged on P23, and power and IR drop have no P23 figure.

The top's slack check reads, from sign-off's own reports (worst slack of
each mode, corner and side):

.. code-block:: text

                 func setup   func hold   shift setup   shift hold
   SS            +4.5 ps      +17.9 ps    +2,132 ps     +17.9 ps
   TT            +81.5 ps     +10.4 ps    +2,327 ps     +10.4 ps
   FF            +123.0 ps    +3.2 ps     +2,434 ps     +3.2 ps

The whole run's slack check failed on 1 of 37 items: the pending row
``girasol_rtu:slack``, under which nothing failed any more. With the row
removed, ``signoff run signoff/girasol_rtu.toml --only slack -j 4`` on the
same database (its own ``--out``) passes 36 of 36 items, with setup
+4.537 ps and hold +3.173 ps. No setup or hold path fails in either mode at
any corner, the first time for the top (P21: -58.3 ps and -3.5 ps; P22: -105.2 ps and +3.1 ps). The
fix stage's extraction of round 1's routing had read +1.8 ps and +3.3 ps.

Electrical, from sign-off's reports:

.. code-block:: text

   SS  9 slew pins: wire17079/A 405.0 ps (ray_data[200] port wire),
       wire17139/A 353.0 ps (ray_data[174]), quadrant 0 broadcast net _0641_
       at six C pins 322.9 to 324.8 ps, wire15657/A 322.2 ps
   TT  2 slew pins: wire17079/A 382.7 ps, wire17139/A 320.5 ps
   FF  1 slew pin: wire17079/A 371.4 ps
   no capacitance or fanout pin at any corner

The gather net of ``wire19089`` (477.6 ps on the ECO's routing) is gone
after round 1's slew repair (1 resize and 3 buffers; which cell was changed
was not read). The misses left are the two port
wires and two BUFx6f nets 2 to 5 ps over, as in section 3.

6 Own checks
============

``make own-checks`` on P23: the timing models (6 models, 19,332 arcs, worst
-11.39 ps, clock to output of the top's FF view), the four-state reset on
the RTL (``own-checks`` sets no ``NETLIST``, so the routed netlists were not
simulated), the Vt mix (tile 0.3%, top 1.2%, block 0.3% SLVT) and the register file
(1,779.5 um2 routed, worst read path +142.8 ps at SS) pass, and the tile's
scan chain passes. The top's scan check, the idle-power check and flat
timing failed before judging anything: Verilator and OpenSTA stopped on
the top's netlist at ``wire 5_5_fix_hold_net_119878;``. The fix stage named
its delay cells and nets after its round (``5_5_fix``), and write_verilog
escapes no name, so the netlist holds identifiers that start with a digit.
Commit a835d03 names them ``fix_hold_5_5_fix_N``; the figures of these
three checks on P23 do not exist, and the fix stage and everything after it
are to be run again at that commit.

7 Open and next
===============

* Electrical: the two south port wires (``ray_data[200]``, ``ray_data[174]``)
  need their buffer at the pin's end or the wire on the upper layers; the
  other south inputs pass, so first read how these two are routed. The
  quadrant 0 broadcast net ``_0641_`` and ``net15657`` need a stronger
  driver or a split; why the fix's repair_design left them (its own count
  stayed at 9) was not found.
* The fix stage's routing stopped once on DRT-1231 at a scan-enable pin
  that it had not touched, and its second try routed clean; each stop costs
  the router's set-up (about 10 minutes here).
* A second round whose changes are 2 cells still costs a whole router
  set-up and three passes (about 35 minutes).
* The throughput goal stays open after three attempts
  (``runs/throughput.rst``).
* ``make own-checks`` runs the four-state check on the RTL alone; the routed
  netlists are simulated only with ``NETLIST`` given, which ``make signoff``
  does not give.
