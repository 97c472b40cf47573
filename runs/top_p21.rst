.. ============================================================================
.. top_p21.rst : run P21, hold repair with the kit's delay cells
.. ============================================================================

=================================================
Run P21: the top's hold repair with delay cells
=================================================

P21 restarts the top at its tree stage on P20's placement
(``runs/top_p19.rst``, section 4), with the routed tile of P19, by the flow
of commit 501954e. Its build folder took P20's top stages to placement and
P19's tile stages to the tile's views, with their content stamps, so that
``make top-route`` rebuilt the top from the tree stage on. It is a probe of
the top, not a clean rebuild.

1 Change since P20
==================

P19 and P20 showed the cause of P19's stalled ECO routing: the top's hold
repair, at the tree stage and in the ECO, strung BUFx2 cells in one 40 um
strip beside the west pins. The flow bars every ``*xp*`` cell
(``DONT_USE_CELLS``), so the repair's choice of hold cell fell on BUFx2,
about 9 ps at FF, where each west input needs about 80 ps. The kit's delay
cells, measured with OpenSTA each driving a cell of its own kind:

.. code-block:: text

   cell        area (um2)   FF (ps)   SS (ps)   FF ps per um2 (x 1,000)
   BUFx2       0.0729        9.0      15.9      123
   HB1xp67     0.0583        8.6      16.0      148
   HB2xp67     0.0729       14.4      26.4      198
   HB3xp67     0.0875       20.8      38.1      238
   HB4xp67     0.1021       28.1      50.7      275

The resizer takes the buffer of the best delay for its area as its hold
cell, so with HB1xp67 to HB4xp67 allowed it takes HB4xp67, three times the
delay of a BUFx2 for 1.4 times its area.

* Tree stage (``flow/scripts/top_cts_post.tcl``): setup repair as before,
  then the hold repair alone with the four HB cells freed, which are barred
  again after it.
* ECO (``flow/scripts/top_eco.tcl``): the flow's hold repair in the ECO
  takes the HB cells too; the ECO's own round of hold cells in front of
  endpoints puts the smallest HB cell whose FF delay covers the endpoint's
  lack (HB4xp67 where none does), where it put one BUFx2 a round, and only
  while the endpoint's setup slack stays 44 ps above that cell's SS delay.

The ECO change was tried first on P19's routed database (its
``5_3_fillcell.odb``, four threads, up to the saved database before
routing): the flow's hold repair found P19's 776 endpoints and put in 804
cells, and the ECO's own round 116 (106 HB1xp67, 10 HB2xp67), 920 in all
where P19's ECO put 2,477 BUFx2. It changed 961 cells where P19's changed
2,517. Its routing on that database was started and stopped at 80% of its
first pass (16,239 violations), to free the memory for P21's detailed
routing; it says nothing yet about convergence.

2 Tree stage and global route
=============================

The tree stage took 23 minutes and global routing with the hook's setup
repair 39 minutes, on eight threads, with the ECO trial of section 1
running beside them (P20: 14 and 30 minutes).

.. code-block:: text

                                   P20 (BUFx2)      P21 (HB cells)
   tree stage, setup               -3.83 ps         -3.83 ps   (TNS -11.89 ps in both)
   tree stage, hold                +4.85 ps         +4.66 ps
   hold endpoints before repair    995              995
   hold cells in 4_cts.odb         4,580 BUFx2      1,504 HB4xp67
     within 40 um of the west edge 3,555            1,024
   hold cell area                  334 um2          154 um2
   global route, before the hook   -61.8 ps (TNS -427.1 ps)     -83.9 ps (TNS -2,738.7 ps)
   global route, after the hook    -27.3 ps (TNS -76.5 ps)      -30.3 ps (TNS -561.8 ps)
   global route, hold              -55.2 ps         -55.2 ps
   overflow                        0                0

The hold cells fell to a third, and in the west strip to 29%, with the
tree stage's timing unchanged. Global routing's setup is worse in its total.
Read on the saved ``5_1_grt.odb`` with the SDC read again (global-route
estimates, SS), its misses are port captures whose clock comes early:

.. code-block:: text

   -46.8 ps  node_valid -> u_node_input/cooldown[0]/D      (also ready, closed, cooldown[1], read_valid)
   -38.3 ps  leaf_ready -> u_leaf_queue/u_port/out_data[54]/D   (57 out_data registers, -15 to -38 ps)
   -18.1 ps  res_ready  -> u_result_drain/u_port/out_data[64]/D

On ``out_data[54]`` the budget's reference register
(``quadrants[2].u_broadcast/tile_node_exp[0]``) is launched at 833.1 ps and
the capture clock comes at 703.7 ps, both under their derates: about 53 ps
earlier than the reference before the derates. No HB cell lies on these
paths. The ECO's clock delay cells in front of port captures
(``top_eco.tcl``, ``port_capture_delays``) are the step that answers such
misses, on the routed extraction.

3 Detailed route
================

Detailed routing on 12 threads took 90 minutes (03:48 to 05:18; P19: 67
minutes) and reached 0 violations at its eighth pass:

.. code-block:: text

   iteration   0       1      2      3     4    5    6    7
   violations  32,310  6,540  4,995  347   20   3    3    0

4 ECO
=====

The ECO's repair session (05:18 to 05:27) read the routed extraction:

.. code-block:: text

   top eco: clk port budgets count from u_leaf_queue/storage[1460]/CLK
   top eco: after the chains, setup -25.1 ps, hold -33.6 ps
   top eco: 16 clock delay cells on 14 port captures, setup now -11.0 ps
     u_node_input/cooldown[0]   2 cells, -25.1 to +6.5 ps, clock 21.1 ps after the mean
     u_node_input/u_ready/ready 2 cells, -22.4 to +9.0 ps, launch slack 7.8 ps, 23.8 ps after the mean
     cooldown[1], read_valid, closed, 1 cell each, to +8.7, +9.3, +11.0 ps
     9 ray_data captures (load_ray), 1 cell each
   eco: slew misses 1 before repair, 0 after
   repair_timing -hold: 523 endpoints, 472 cells (HB4xp67)
   top eco: 235 hold cells in front of endpoints (180 HB1xp67, 52 HB2xp67, 3 HB3xp67)
   repair_timing -setup: 2 endpoints (u_tile_clocks/enable[9], load_ray[210]), 2 cells resized, setup +0.3 ps
   eco: 4,659 cells beside the changes, 5,834 of their nets routed again
   eco: 806 cells changed, 7,397 nets rerouted
   top eco: wires of 265 scan-enable nets (9,518 pins) destroyed before routing

Against P19's ECO (776 hold endpoints, 2,477 BUFx2, 2,517 cells changed,
11,291 nets rerouted, incremental global routing ending with congestion),
P21's put in 707 hold cells and changed 806 cells, and its incremental
global routing ended without a congestion warning. The node port's
handshake captures, P18's last misses (-7.8 ps), pass on the ECO's view
after their clock delay cells. These figures are the ECO's own view, which
times the nets it adds without wires.

5 ECO routing
=============

The routing session (``top_eco_route.tcl``, try 1, 12 threads) started at
05:27 from the saved database, with the wires of the 7,397 nets of the
changes and their neighbours and of the 265 scan-enable nets destroyed:

.. code-block:: text

   iteration   0       1      2 (stopped at 30%)
   violations  21,564  1,843  1,438
   P19         39,630  12,793 10,515 ... 8,763 after eight passes

It went down far faster than P19's, and then stopped at 06:12 on DRT-1231
at ``u_scheduler/ring_pointers[245]/SI``, a scan input of a flop that no
change had touched, as P14's and P18's ECO routings had stopped on
scan-enable pins. The driver added the net and started try 2 from the saved database,
which would have repeated the 45 minutes before that point.

Try 2 was stopped, and the saved database was given the treatment that
commit 3684f62 makes the flow's: the wires of every signal and clock net
(55,557 of 63,104 nets with two pins or more) destroyed, the global routes
kept (all 63,104 nets have one), so that the router routes the whole top
again, as its own detailed routing did from the same guides. This was done
by a one-off session on P21's database, whose result is the database that
the new ECO step writes; the routing session then ran unchanged from 06:14.

The whole top's routing after the ECO took 76 minutes on 12 threads (06:14
to 07:30) and reached 0 violations at its eighth pass, as the first
detailed routing had:

.. code-block:: text

   iteration   0       1      2      3     4    5    6    7
   violations  32,662  6,617  5,521  282   30   5    5    0
   first route 32,310  6,540  4,995  347   20   3    3    0

The fill session then wrote ``5_route.odb``; the router reported no
violation (FLW-0936). This is the first routed top without router
violations since P17.

6 Sign-off timing
=================

The final stage and GDS took seven minutes (07:34 to 07:41). Then
``signoff run signoff/girasol_rtu.toml --only slack,clocks,electrical -j 8``
(its own ``--out``) judged the final database; this is no sign-off run,
and the other checks (drc, lvs, routing, power, ir and the rest) were not
run on P21.

.. code-block:: text

   OPEN  slack       32 of 36 items passed
     setup/func/SS         -58.3 ps, ray_data[206] -> u_ray_loader/load_ray[206]; 21 of 38,516 endpoints, -423.3 ps in all
     output_setup/func/SS   -5.2 ps, u_node_input/u_ready/ready -> node_ready; 1 of 218
     hold/func/FF           -3.5 ps, ray_data[201] -> u_ray_loader/load_ray[201]; 1 of 38,423 (shift mode alike)
   OPEN  electrical  1 of 13 items passed
     slew SS: 11 pins (worst 477.5 ps, quadrants[0].u_gather/_795_/A2; at most 320 ps)
     slew TT: 3 pins (worst 378.7 ps, wire17079/A); slew FF: 1 pin (367.5 ps, wire17079/A)
     capacitance, every corner: 1 pin, quadrants[0].u_gather/wire19089/Y, 24.3 fF (at most 23.04 fF)

Against P17, the last top that sign-off judged (setup -105.3 ps on 63
endpoints, hold -4.8 ps on 24, 4 slew pins at SS), setup and hold are
better and the west inputs no longer miss; the slew and capacitance pins
are more.

The five worst setup misses in the report are south inputs (``ray_data[206]``,
``[165]``, ``[169]``, ``[222]`` and ``[176]``, -58.3 to -30.5 ps); the other 16
were not listed. On the worst,
``ray_data[206]`` reaches ``load_ray[206]`` through two HB4xp67 cells of the
tree stage's hold repair (``hold19200`` and ``hold18864``), 114.8 and
83.5 ps at SS, 198 of the path's 298 ps: the first takes the port's wire,
which crosses the south tiles (24.5 fF, 64 ps of slew, against the 20 ps
of the table in section 1, where HB4xp67 read 50.7 ps at SS). The tree
stage gives these registers 30 ps more hold margin (``top_cts_post.tcl``,
FLW-0990), and its repair checks setup on placement estimates; how much of
the two cells' delay the routed top needs for hold was not measured. The
one hold miss, on
``ray_data[201]``, has no hold cell at all (its input buffer alone). The
ECO's last hold round left 3 endpoints without a cell because their setup
slack was below the cell's SS delay and 44 ps; which endpoints they were
was not read, and the ECO timed them on the first routing's wires. The
output miss is ``ready``, whose clock the ECO delayed by two cells to meet
``node_valid`` (launch slack 7.8 ps on the ECO's view).

The clocks check ended after the slack and electrical checks (856 s) and
passed, 16 of 16 items: the port registers within 38.5 ps of their mean
(at most 45.45 ps; P17: 32.3 ps), clock-pin slew 59.8 ps at TT (at most
60 ps; P17: 57.1 ps), latency 695.2 ps at SS and 64 ps of skew. The run's
verdict line: ``SIGNOFF PARTIAL girasol_rtu (not signed off): 1 passed;
open: slack, electrical``.

7 Open items and next steps
===========================

* P21 is a probe on P20's placement and P19's tile, with the ECO's wires
  destroyed by a one-off session; it is not the clean rebuild that the
  closure plan asks for. At the flow of commit 3684f62 a clean
  ``make signoff`` would take the top through two whole detailed routings
  (90 and 76 minutes here), about six hours in all.
* South inputs: the tree stage's HB4xp67 cells on the ``ray_data`` paths
  cost up to 58 ps of setup at SS. Next: keep the delay cells off the
  south inputs at the tree stage (their extra 30 ps of hold margin, or the
  repair's choice of cell for them), or size them to the measured miss as
  the ECO's own round does, and read the south inputs' setup and hold
  together, since their window is the narrowest of the ports.
* Slew and capacitance: 11 pins at SS, on the gather inputs of quadrant 0
  and on ``wire17079``; not yet traced.
* ``ready`` into ``node_ready`` (-5.2 ps): the clock delay that mends
  ``node_valid`` into ``ready`` takes the output's margin; the ECO's bound
  on launch slack (10 ps above the next cell's delay) was met on its own
  view and missed after routing.
* Not run on P21: drc, lvs, routing, antenna, power, ir and the other
  checks of a whole sign-off run, flat timing, the hand-off views and the
  own checks.
