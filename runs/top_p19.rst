.. ============================================================================
.. top_p19.rst : run P19, rebuild with the ECO's routing in sessions of its own
.. ============================================================================

===============================================================
Run P19: node_valid registers at the pin, ECO routing reworked
===============================================================

P19 is a rebuild of both levels from an empty build folder on a new machine,
by ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean checkout, started at
commit 7a8fd9c (20:54). Two changes entered while it ran, each before the
stage that reads it:

* commit 3382585 (top_port_registers.tcl, a first version of moving
  ``node_valid``'s registers to the pin) before the top's tree stage; the
  content stamp of the tree stage was written again by hand to match, so
  that a later make does not rebuild from there for this change alone;
* commit c641030 (the ECO's routing in sessions of its own) before the top's
  ECO. The make run was stopped as the ECO began, since the running make had
  read the Makefile without the new routing step, and restarted as
  ``make -j2 signoff-top signoff-own SIGNOFF_FLAGS=--record`` in the same
  folder at acb4cb4 (3382585 with c641030 applied). The content stamps left
  every earlier stage as it was.

So P19 is not one clean make at one commit. Its tile is; its top is the
flow of 3382585 to the filled routed database and of c641030 from the ECO on.

1 Tile
======

The tile was rebuilt from the same RTL and flow as P18 in 50 minutes to GDS
(synthesis 20:54, detailed route 21:05 to 21:41 on eight threads). Its
sign-off (``signoff run signoff/rtu_tile.toml -j 4 --record``) ended
``SIGNOFF PASS rtu_tile`` with 27 checks passed and the figures of P18:
setup +15.5 ps, hold +4.6 ps, 17.25 mW at TT on the tile bench's
``traffic`` run (estimate), 2,416 bench cycles, 6,775 um2 of cells on an
11,083 um2 die.

2 Top to detailed route
=======================

Synthesis to placement took six minutes (21:02 to 21:08), the tree stage 15
minutes, global routing 31 minutes with no overflow (16 extra iterations, as
in P18), and detailed routing 67 minutes on 12 threads, from 33,762
violations after its first pass to 0 at its ninth.

The tree stage moved ``node_valid``'s cone (13 gates) and the two registers
that only it feeds (``u_node_input/u_ready/ready`` and ``closed``) to the
west pin; ``cooldown[1:0]`` and ``read_valid`` stayed, since they also feed
other logic. This made the ``node_valid`` paths worse, not better. Read on
the tree-stage database (``4_cts.odb`` with its SDC, propagated clocks,
placement estimates):

.. code-block:: text

   -172.2 ps  node_valid -> u_node_input/cooldown[1]/D
   -151.1 ps  node_valid -> u_node_input/read_valid/D
   -107.5 ps  u_node_input/u_ready/ready/QN -> node_ready

The gates at the pin now sat between the pin and registers 330 um away, and
a setup repair after the tree had removed the repeaters of that wire
(``_2223_/Y``: 245 ps of wire at 740 ps slew). ``ready``'s path to
``node_ready`` went back through its old inverter and output buffer at
x = 329 um. Global routing then read -242.4 ps before the hook's repair
(P18: -61.8 ps) and -159.1 ps after it (P18: -27.3 ps).

Two further versions were tried on P19's placed database in a session that
runs the tree stage's placement steps (the move, ``repair_design`` with the
100 um bound, legalisation) and reads the timing at placement estimates with
ideal clocks. Neither is in the flow.

* With private copies of the cone for each moving register, the cone's side
  logic moved too and each register's repeaters to ``node_ready`` moved to
  that port: four registers moved, ``read_valid`` stayed, and the
  ``node_valid`` captures read +48 to +90 ps, but ``ready`` and ``closed``
  missed by 94.5 ps on the leaf queue's room from the east end
  (``u_leaf_queue/occupancy[4]``), which the side logic had carried to the
  west pin.
* With each register moved only as far as its own register-to-register
  paths allow at 1 ps a um (all five moved 272 to 385 um), the cooldown
  bits' decrement moved with them, but ``cooldown[1]`` into ``ready`` and
  ``closed`` missed by 266 to 296 ps: ``cooldown <= 1`` and the room
  select stayed 330 um away and were reached through 17 BUFx2 repeaters.

* The third version with ``ready`` and ``closed`` held in place (a test
  only): ``cooldown[1:0]`` moved 373 and 376 um and ``read_valid`` 272 um,
  with copies of their cones, and their captures read +78.4 to +139.5 ps
  (the same session without any move: +50.1 to +73.3 ps), with no new path
  among the twelve worst. ``ready`` and ``closed`` read +11.8 and +31.2 ps
  from ``node_valid`` (without the move: +47.7 and +74.7 ps): the pin's
  net now drives three more copies of its input buffer, one of them 110 um
  from the pin.
* The same with the pin's input buffer shared instead of copied: the
  captures read ``ready`` +42.9, ``closed`` +62.4, ``cooldown`` +78.4 and
  +81.7 and ``read_valid`` +139.5 ps, all above the session without the
  move, but a new path appears among the worst,
  ``u_node_input/accept_slot[1]`` into ``u_registers/nodes[29]`` at
  -29.6 ps (present in the version before too): ``read_valid``'s move of
  272 um lengthens the slot lookup's paths through the gates it drives,
  which the move's bound, counted on ``read_valid``'s own paths, does not
  see. Keeping ``read_valid`` in place, or bounding its move by the paths
  through its loads, is the next thing to try before this enters the flow.

These figures are at placement estimates with ideal clocks; P18's misses on
these registers came after the tree, with propagated clocks and the input
budget counted from the reference register under the derates.

``ready`` and ``closed`` take ``node_valid`` from the west pin and the leaf
queue's room from the east end in the same cycle, so the pin is not their
place; the placer's spot between the two is about right, and the input
budget loses about 105 ps to the derates on the reference register
(``runs/top_p18.rst``, section 6.1). Commit 24ebc2b takes the move out.

3 ECO
=====

The ECO's repair session ran from 23:03 to 23:25 (12 threads for its
router settings; the repair itself is single-threaded):

.. code-block:: text

   eco: before, setup -959.4 ps, hold -476.8 ps        (routed extraction, before the chains)
   top_clock_tune: tile pins 455.7 ps late at SS, insertion 235.5 ps, register target 703.0 ps
   top eco: after the chains, setup -124.6 ps, hold -32.8 ps
   top eco: 10 clock delay cells on 9 port captures, setup now -124.6 ps
   eco: slew misses 8 before repair, 5 after
   repair_timing -hold: 776 endpoints, 1,831 hold buffers
   top eco: 646 hold buffers in front of endpoints (585 and 61 in two rounds)
   repair_timing -setup: -124.6 ps on 10 endpoints left (node_ready)
   eco: 7,257 cells beside the changes, 6,563 of their nets routed again
   eco: 2,517 cells changed, 11,291 nets rerouted
   global_route -end_incremental: finished with congestion (GRT-0115)
   top eco: wires of 269 scan-enable nets (9,518 pins) destroyed before routing
   top eco: repaired database saved for routing (5_4_eco_preroute.odb)

The setup left is ``ready`` into ``node_ready`` through the old repeaters
(section 2). P18's ECO added 512 and 422 hold buffers and changed 955 cells;
P19's tree stage already reported 1,008 hold endpoints before its repair
(173 buffers, RSZ-0064), against +4.9 ps after the tree in P18. The cause of
the larger hold repair was not found in this run.

The routing session (``top_eco_route.tcl``, try 1, 12 threads) started at
23:25 from the saved database. Its first pass ended without DRT-1231, the
first ECO routing since P17 to do so, with 39,630 violations, and the later
passes went down slowly:

.. code-block:: text

   iteration   0       1       2       3       4       5       6       7
   violations  39,630  12,793  10,515  9,001   8,851   8,782   8,774   8,763

P19's own detailed routing went 33,762, 6,751, 5,135, 284, 20 and reached 0
at its ninth pass. Most of the ECO's are shorts and end-of-line keep-outs on
M2 to M7 (iteration 3: 3,091 shorts, 3,456 keep-outs, 1,070 spacing, 773
end-of-line, 540 cut spacing). The incremental global routing before it had
finished with congestion: the ECO bounds it to 5 congestion iterations with
``-allow_congestion``, since run P13's sat in its maze loop for an hour, so
the router starts from guides that overflow where the ECO's 2,477 hold
buffers went.

Where the ECO's routing cannot converge was read on the saved database
(``5_4_eco_preroute.odb``), counting core cells in 40 um bins:

.. code-block:: text

   hold cells (repair_timing's hold* and the ECO's eco_hold_*): 6,599 in 28 bins
   x 0-40 um, y 160-200 um:  2,323 hold cells among 3,827 cells
   x 0-40 um, y 120-160 um:  1,880 hold cells among 3,111 cells
   x 0-40 um, y 200-240 um:    307 hold cells among   481 cells
   next densest bins (spine, x 240-400 um): 196 to 290 each

   x 0-40 um, y 120-240 um: 3,991 hold*, 519 eco_hold_*, 470 input buffers,
   469 west input registers (west_children 349, west_frame 120),
   312 centre registers (centre_planes 192, centre_origin 96, centre_exp 24)

So 4,510 of the 6,599 hold cells stand in the 40 um strip at the west edge,
beside the node port's pins, with the west input registers that capture
``node_data``. 2,830 of them were already there after the tree stage
(``4_cts.odb``: 3,849 hold buffers, 2,830 within 40 um of the west edge;
the same counts in ``5_1_grt.odb`` and ``5_3_fillcell.odb``). Read on the
tree-stage database, one of those paths:

.. code-block:: text

   node_data[328] -> u_node_input/west_children[200]/D, hold, after 6 BUFx2
   FF: budget reference (quadrants[3].u_gather/lead_delay[4]) clock 496.6 ps,
       capture clock 571.2 ps, data 566.6 ps, hold slack -17.3 ps
   SS: reference 731.5 ps, capture 834.7 ps (column 0: trunk 517.6 ps,
       chain of 6 BUFx4 to 683.1 ps, 4 tree levels to 834.7 ps)

The west input registers are not late against the other registers: at the
tree stage every register of the top arrives between about 805 and 860 ps
at SS on placement estimates, and the 469 west input registers at 833.7 to
857.7 ps (mean 844.4 ps; column 0's other 315 registers 845.3 ps). The gap
comes from the budgets' reference: the minimum input delay is 0 ps from
the reference register's clock pin (``at_mean_arrival`` of sign-off's SDC
procedures), and a hold check takes that launch clock early (0.95) and the
capture clock late (1.05), with no common-path credit for a launch from a
port. With about 800 ps of clock latency that is about 80 ps, and the west
input registers stand at the pins, so their input paths have no wire to
cover it; the input hold is then met by up to seven BUFx2 each, 10 ps
apiece at FF. The same derates cost the input setup budgets about 105 ps
(``runs/top_p18.rst``, section 6.1). The method is sign-off's and stays. The ECO's 1,831 and 646 hold cells went
mostly into the same strip. This crowd, not the scan-enable pins, is the
likeliest cause of the routing's slow passes; the router's own marker file
is written only at its end and was not read.

4 Probe P20: the tree stage without the move
============================================

To tell the west strip's hold cells from the ``node_valid`` move, a clean
checkout of commit 4cac45a (the move taken out, so P18's tree stage) was
built from an empty folder by ``make -j3 top-grt`` on the same machine.
Its tree stage ended at setup -3.83 ps (TNS -11.89 ps) and hold +4.85 ps,
P18's figures (-3.8 ps and +4.9 ps), after its repair found 995 hold
endpoints and inserted 4,865 hold buffers. Its tree-stage database holds
4,580 hold buffers, 3,555 of them within 40 um of the west edge (P19:
3,849 and 2,830). So the crowd at the west pins comes with the flow as it
is, not with the move, and P18's ECO, which also stalled in its routing
(``runs/top_p18.rst``, section 6.3), started from the same kind of tree
stage. P18's record gives no count of its hold buffers.

Its global routing (no overflow) and the hook's setup repair then gave
P18's figures to the tenth of a picosecond: setup -61.8 ps (TNS -427.1 ps)
and hold -55.2 ps before the repair, -27.3 ps (TNS -76.5 ps) after it. The
flow of 4cac45a to global route thus repeats P18 on this machine; the
whole make (tile to its tree stage, the top to global route) took 62
minutes.

5 Open items and what was not run
=================================

* The top's ECO routing no longer converged (8,851 to 8,763 over its fifth
  to eighth passes) and was stopped at 01:05, so the top's final database, its
  hand-off views, its sign-off run and the own checks on it were not made.
* The input hold at the west pins: about 85 ps at FF for each of some 480
  inputs, met by BUFx2 chains at the pins (2,830 after the tree stage). The
  next steps to weigh: clock the west input registers early within the
  port window (on the tree-stage database their 472 registers keep +186.1 ps
  of input setup with the hold buffers in place, and +425.2 ps on the paths
  they launch; the paths they launch read -1.4 ps of hold, on a scan input),
  give them their own clock leaves balanced to that target at the tree
  stage, as the closure plan asks, and place them far enough from the pins
  that the hold cells do not crowd one 40 um strip.
* ``node_valid``: the candidate in section 2 (move ``cooldown[1:0]`` with
  copies of their cone, keep ``ready``, ``closed`` and ``read_valid``) was
  not run past placement estimates.
* The cause of the ECO's larger hold repair against P18 (776 endpoints and
  2,477 cells against 276 and 934) was not separated from the tree stage's.
