.. ============================================================================
.. top_p18.rst : run P18, the clean rebuild
.. ============================================================================

==================================================================
Run P18: tile reset and enable flops, setup repair on global routes
==================================================================

P18 is a rebuild of both levels from an empty build folder, by
``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
c4c8f4f. The tile is rebuilt by the same flow as T7. The top carries the
fixes below for what P17's sign-off showed (``runs/top_p15.rst``, section 5).

1 Causes found on P17
=====================

P17's sign-off read setup -105.3 ps at SS. Its setup report, read by
endpoint class on P17's final database with sign-off's SS parasitics, gave
95 endpoints below zero:

.. code-block:: text

   endpoints  worst (ps)  start -> end
       3       -105.3     u_tile_clocks/tile_rst -> tiles (reset pins)
       3        -93.2     u_reset_sync/stage -> quadrants (broadcast valids)
       1        -77.5     nreq_ready -> u_request_queue/u_port/out_valid
       3        -68.8     upd_data -> u_update_router/east_data
       1        -67.4     u_update_router/update_ray -> quadrants
       5        -54.1     ray_data -> u_ray_loader/load_ray
       3        -44.7     u_tile_clocks/enable -> u_tile_clocks/gates (ICG enable)
      35        -33.6     nreq_ready -> u_request_queue/u_port/out_data
      17        -31.1     u_node_input/accept_slot -> u_registers/nodes
      11        -17.2     res_ready -> u_result_drain/u_port/out_data
       7         -0.9     leaf_ready -> u_leaf_queue/u_port/out_data
       (and 6 smaller classes)

* One flop for sixteen tile resets. ``ctl_tile_clocks`` registers
  ``tile_rst[i] <= rst`` for each tile. The sixteen flops have the same
  input, and synthesis merged them into ``tile_rst[15]``, which drove all
  sixteen reset pins from x = 460 um. Its path to tile 8 at the west end
  took 835 ps of wire and repeaters. The ECO's setup repair had stopped on
  the same net (RSZ-0074 on ``u_tile_clocks/_084_``, the merged flop's QN).
* Enable flops far from their gates. The sixteen ``enable[i]`` flops sat at
  x = 229 to 500 um, while their root gates stand at x = 41 to 691 um, in
  front of the tiles. The gate is clocked at the trunk tap, about 340 ps
  ahead of the top's registers, so the path has about 570 ps, and 305 um of
  wire took the rest.
* Setup at global route. The tree stage repairs on placement estimates.
  Global routing of P17 read -99.9 ps (12,324 ps total) where the tree stage
  had read -2.9 ps, and no stage repaired setup between them: the flow's
  repair at global route is off (``SKIP_INCREMENTAL_REPAIR``), and the ECO's
  stopped with RSZ-0074.

2 Changes
=========

* ``rtl/ctl_tile_clocks.sv``: ``(* keep *)`` on the block of the tile reset
  and enable flops. Synthesis of the module alone gives 32 plain flops with it
  and 17 without. This is the only RTL change since the freeze, and it leaves
  the function as it was (specification, section 15.1).
* ``flow/scripts/top_cts_pre.tcl``: before the tree, each ``enable[i]`` and
  ``tile_rst[i]`` flop and the inverter it drives go 3 and 5 rows into the
  spine beside root gate i. Each column then holds four of them, so all eight
  column taps get a register tree.
* ``flow/scripts/top_cts_post.tcl``: slow clock pins more than 30 um apart in
  y get one sibling buffer for each half. A first start of P18 without this
  left ``tile_rst[1]`` at 81.8 ps of clock slew at TT; it was stopped at the
  tree stage.
* ``flow/scripts/top_grt_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``): the level
  SDC is read again and setup repaired on the global routes, with a 20 ps
  margin and incremental routing of the touched nets. On P17's global-route
  database it took 5 minutes and left -55.8 ps from -99.8 ps.
* ``flow/scripts/eco.tcl``: up to 200 slew misses are repaired ahead of the
  timing repairs (``repair_design`` at a 5% margin).
* ``flow/scripts/top_eco.tcl``: the ECO's buffers in front of endpoints take
  15 ps of hold margin on paths from input ports (``ECO_PORT_HOLD_MARGIN``),
  and 5 ps elsewhere. A first try with 15 ps on every endpoint asked for
  4,600 hold buffers on P17's database; on the port inputs alone the ECO
  added 955 buffers in the flow's hold repair and 168 in front of endpoints
  there (a dry run, stopped before routing).
* ``Makefile``: ``signoff-tile``, ``signoff-top`` and ``signoff-own`` run as
  soon as their level is built, so that under ``make -j3`` the tile is judged
  while the top is routed.

3 Tree stage and global route
=============================

The tree stage placed the 32 tile enable and reset flops beside their gates
and built eight column trees (789, 23, 1,316, 2,861, 3,884, 532, 4 and 4
clock pins). The clock-slew step upsized 5 drivers and hung 3 siblings,
leaving no register clock pin over 55 ps at SS on placement estimates, and
none over 45 ps at TT. Its repair ended at setup -3.8 ps (within the 5 ps
margin, period_min 872.2 ps) and hold +4.9 ps.

Global routing converged in its 16th extra iteration with no overflow, in
40.8 minutes (P17: 24 minutes); M2 to M7 carry 47, 31, 48, 28, 19 and 5%
of their capacity. With the SDC read again on the global routes, setup read
-61.8 ps (TNS -427.1 ps; P17 -99.9 ps and -12,324 ps), and the hook's
repair left -27.3 ps (TNS -76.5 ps, 14 endpoints, the worst
``node_valid`` into ``u_node_input/cooldown[0]``) with 5 buffers, 114 cells
resized and 11 pin swaps. Hold read -55.2 ps; it is left to the ECO stage,
which repairs it on the routed extraction. At global route the column
trees' arrivals spread more than on the routed extraction (P17: column
means 767 to 829 ps here, 699 to 716 ps after the ECO's chain step), so
port-path figures at this stage are read against a mean that moves.

4 Detailed route and ECO
========================

Detailed routing went from 32,738 violations to 0 in 91.7 minutes on 12
threads (P17: 32,199 to 0 in 80 minutes), sharing the machine with the
tile's sign-off.

The ECO stage read the routed extraction and the routed tile views (insertion
235.5 ps). Its figures are on its own view, which times the nets it adds
without wires:

.. code-block:: text

   top_clock_tune: tile pins 470.7 ps late at SS, insertion 235.5 ps, register target 718.0 ps
   column means after the chains: 711.2 to 730.7 ps (8 columns)
   top eco: after the chains, setup -59.7 ps, hold -22.8 ps
   eco: slew misses 5 before repair, 4 after            (repair_design: 4 buffers on 10 nets)
   repair_timing -hold: 276 endpoints, 512 hold buffers, hold +5.0 ps
   top eco: 422 hold buffers in front of endpoints      (382 and 40 in two rounds)
   repair_timing -setup: -39.1 ps on 5 endpoints left   (u_node_input/u_ready/ready)
   eco: 955 cells changed, 8,173 nets rerouted (6,402 of them beside the changes)

Its routing then stopped twice on DRT-1231, each time about 25 minutes into
the router's first pass, at scan-enable pins of flops that the ECO had not
touched: try 1 at ``u_leaf_queue/storage[993]/SE`` and try 2 at
``quadrants[0].u_broadcast/tile_node_planes[41]/SE`` and ``[137]/SE``. The
wrapper destroyed those nets' wires and started the next try each time.
The three nets are scan-enable branches of 50 to 55 pins, within the 64 pins
up to which the ECO renews the wires of the cells beside its changes, so
either those flops were not within 1 um of a change or renewing the wires
did not renew their access. The cause is not confirmed. P17's ECO (636
cells) routed in one try; P18's changed 955. Recomputing pin access for the
whole block ahead of the ECO's routing (``pin_access``) is the next step to
try; it was not tried in this run.

The setup left on the ECO's view is on ``node_valid`` into
``u_node_input/u_ready/ready``. The ``node_valid`` and ``node_ready`` pins are
on the west edge at x = 0, and the placer put ``ready`` and ``closed`` at
x = 330 um, near the packet state that also feeds them. Both the input path
(about 450 ps inside the top after the 410 ps budget) and the output path to
``node_ready`` cross that distance. The fix is the one made for the south
inputs: place the registers of the west and east handshakes at their pins, so
that the long wire falls on the register-to-register path from the packet
state, which has the whole cycle.

5 Tile in the rebuild
=====================

The tile was rebuilt from the same RTL and flow as T7, and its synthesized
netlist is the same file (md5 equal). Its sign-off in the rebuild
(``signoff run signoff/rtu_tile.toml -j 4 --record``) ended
``SIGNOFF PASS rtu_tile`` with 27 checks passed and the same figures as T7:
setup +15.5 ps and hold +4.6 ps, 11.23 mW at TT (estimate), IR drop 0.11%,
52,806 cells, 11,083 um2. The timing view gives an insertion delay of 198.8
to 272.3 ps at SS against the 180 ps planned; the cause is recorded in
``runs/tile_route.rst`` (five buffer levels below two balancing buffers on
the ungated branch).

The tile's release run (``signoff run signoff/rtu_tile.toml --release -j 3``)
ended ``SIGNOFF FAIL`` on mutants alone: 21 of 30 caught (bar 85%) and 13 of
20 control mutants (bar 70%). At a release an extra bench does not count, so
the tile's mutants were judged on the top's bench only. That bench reaches the
tile through the top, which leaves the tile's ``hit_valid`` unconnected, so
two of the survivors (``node_stage`` terms of ``hit_valid``) cannot be caught
there at all. The same draw with the tile's own bench counted is 30 of 30 and
19 of 20.

Commit 5fc1df6 makes the tile bench (``tb/rtu_tile_tb.sv``) the tile's main
bench in ``designs/rtu_tile.json`` and lists the top's bench as its extra
bench. A first release run on P18's tile databases then failed gate
simulation and power on all four tile runs: the bench judged ``scan_out`` to
be 0, which holds for the RTL but not for a netlist with the scan chain,
where ``scan_out`` follows the chain's last flop. The bench no longer judges
``scan_out``. The second release run on the same databases
(``signoff run signoff/rtu_tile.toml --release -j 4``) passed 27 checks,
mutants included, and failed ``record`` alone: the recorded figures were
those of the top's bench (``bench_cycles`` 9,403, power 11.23 mW), where
the tile's own bench gives 2,416 cycles and 17.25 mW on its ``traffic`` run.
The tile's sign-off in the make run at 5fc1df6 (``--record``) then ended
``SIGNOFF PASS rtu_tile`` (27 checks) and recorded the new figures in
``runs/signoff.csv``. Its mutant notes: 96.7% of all mutants and 95.0% of
control mutants by the tile's own bench alone, which binds at a release;
survivor 99 (``u_slab.any_nan``, ``value[18:11] == 8'd255`` stuck at 0) is
the one left. The tile's power figure now comes from the tile bench's
``traffic`` run (a node on 70% of cycles, with ray loads, updates, drains and
a reset every 400 cycles), and the block's power on the sustained workload
stays the top's.

6 ECO at commit 5fc1df6
=======================

The make run was resumed at commit 5fc1df6, in the same build folder. Its
content stamps left synthesis to the filled routed database as they were (no
input of those stages changed after c4c8f4f), so the top restarted at its ECO
stage, on P18's routed database, and the tile's sign-off ran again on its new
bench (section 5).

6.1 The ``node_valid`` paths
----------------------------

An ECO run on P18's routed database, stopped before its routing
(``eco_dry.tcl``, a copy of ``eco.tcl`` that reports and exits; not committed),
gave the cause of the -39.1 ps. After the column chains the mean register
arrival at SS is 708.9 ps (``mean_clock_arrival``), and the budgets count from
``u_node_input/west_children[142]``, the register nearest the mean at both
corners. Under the 5% derates that reference launches late (753.8 ps) and the
capturing register ``u_node_input/u_ready/ready`` is taken early (648.5 ps;
692.3 ps midway, 16.6 ps before the mean), so an input path keeps about 105
ps less than its 499 ps budget before uncertainty (27 ps) and setup (23.8
ps). The path itself takes 356 ps from the pin to the D pin: four wire
repeaters over the 330 um from the west edge and three gates.

.. code-block:: text

   node_valid (in)                    1189.6
   wire4973/Y   BUFx16f_ASAP7_75t_SL    30.3
   wire15674/Y  BUFx12f_ASAP7_75t_SL    57.9
   wire4972/Y   BUFx16f_ASAP7_75t_SL    68.8
   wire7702/Y   BUFx12f_ASAP7_75t_SL    87.2
   u_ready/_07_ NAND2x2 ... _13_ AND2x4  110.5
   ready/D                            1545.7   required 1506.6 (ECO's own view)

The five registers on ``node_valid`` arrive 16.6 to 19.1 ps before the mean
at SS, and the paths they launch keep 18 to 595 ps. ``top_eco.tcl`` now gives
each register that captures from an input port with a setup miss BUFx2 cells
in front of its clock pin, one at a time, while its D pin misses by more than
5 ps, its launched paths keep 10 ps more than the next cell takes, and its
clock stays within 30 ps after the mean at SS (sign-off's window on port
registers is 45.45 ps). Each cell adds about 15.7 ps. The timer's worst slack
read -2,704.5 ps after the insertions with no path behind it, so the SDC is
read again afterwards.

.. code-block:: text

   top eco: after the chains, setup -59.7 ps, hold -22.8 ps
   top eco: u_node_input/cooldown[0], 2 clock delay cells, setup -59.7 to -28.3 ps, clock 17.1 ps from the mean
   top eco: u_node_input/u_ready/ready, 2 clock delay cells, setup -56.3 to -24.8 ps, launch slack 18.4 ps
   top eco: u_node_input/read_valid, cooldown[1], closed: 2 cells each, to -9.7, -9.9, -7.3 ps
   top eco: u_ray_loader/load_ray[5], 2 cells, -14.1 to +17.6 ps; 3 more registers, 1 cell each
   top eco: 15 clock delay cells on 9 port captures, setup now -37.7 ps
   repair_timing -setup: -37.7 ps on 10 endpoints to -7.8 ps on 2 (ready, cooldown[0])

``ready`` stops at two cells because the path it launches keeps 18.4 ps. The
lasting fix is placement: the west handshake registers at their pins, so that
the 330 um fall on the paths from the packet state, which have the whole
cycle. It needs a new placement and was not made in this run.

6.2 Legalisation of the ECO's cells
-----------------------------------

The same stopped run listed each new or resized cell that legalisation moved
more than 5 um: 271 cells, the farthest 134.4 um. They are hold buffers and
slew buffers that the repairs place at a tile's input pin, over the south
tiles (y = 7 to 77 um), and that legalisation moves to the spine's lowest
rows (y = 135 to 141 um). The buffer then sits on the route between the
spine and the tile pin rather than at the pin, so it still delays the path,
but the ECO timed it at the pin and without the wire it now drives.

6.3 Routing
-----------

The ECO routing stopped on DRT-1231 at the same pins as P18's first start:
try 1 at ``u_leaf_queue/storage[993]/SE`` (net4622), try 2 at
``quadrants[0].u_broadcast/tile_node_planes[41]/SE`` and ``[137]/SE``
(net4759, net4762), each about 25 minutes in. The router repeats exactly at
its fixed thread count, and so did the stops; their cause is still not
confirmed.

The database that the ECO hands to the router was written by a stopped copy
of the stage (``eco_dry_route.tcl``, not committed) and read for these three
pins:

* None of the three flops is new, moved or resized, and no cell within 2 um
  of them was changed by the ECO; none is among the cells beside the changes.
* Their scan-enable nets (51, 50 and 55 pins) keep their routed wires into
  the router, and each is driven by a BUFx24 that the tree stage's
  ``repair_design`` inserted (``load_slew4623``, ``load_slew4760``,
  ``load_slew4763``).
* The block has 265 scan-enable nets with 10,058 pins.

So the router's complaint is about wires it did not have to touch. Its
wrapper destroyed each named net's wires and tried again. The third try
passed its first pass and did not converge:

.. code-block:: text

   try 3 violations by iteration: 46,428  29,020  28,419  27,559  27,518  27,509
   iterations 6 to 64: 27,509 each, each iteration ending in 0 seconds
   FLW-0994: eco: after, setup -41.3 ps, hold -43.2 ps at global-route estimates

Most of the 27,509 are shorts and end-of-line keep-outs on M2 to M4. An
iteration that ends in no time routes nothing: the router found no worker
that it could change, which points at state left from the two stopped tries
in the same session rather than at the design. P14's third try ended the
same way (1,285 violations, also unchanged over its last iterations). The
make run went on to the final stage with that database and was stopped
there when the machine was replaced; its top databases, its sign-off run and
its hand-off views were lost with the build folder.

The router raises DRT-1231 when a pin is reached by an existing wire of its
net inside a worker's box while none of the pin's access points lies in that
box. The three pins' flops are untouched, so their access points in the
ECO's routing differ from those that the first routing connected to. Two
next steps follow, neither tried yet: recompute pin access on the ECO's
database before routing (``pin_access``) and destroy the wires of every net
whose wire ends on a pin at no access point; and never retry the router in
the session that it stopped in.

7 Starts, open items and what was not run
=========================================

P18 was started four times from an empty build folder. The first two starts
were stopped in synthesis, when the enable and reset flops' placement and the
narrower hold margin of the ECO were added; the third was stopped after its
tree stage, which left ``tile_rst[1]`` at 81.8 ps of clock slew at TT, and
the split by spine edge was added. Each start ran the whole flow of one
commit from an empty folder; the fourth is that of commit c4c8f4f.

The top's ECO routing ended with 27,509 router violations (section 6.3), so
P18 gave no routed top: its final database, its hand-off views, its
sign-off run, the own checks on it and the top's release run were not made.
The tile's figures above are final.

Open after P18:

* ``node_valid`` into ``u_node_input/u_ready/ready`` (-39.1 ps on the ECO's
  view). The registers of the west and east handshakes are to be placed at
  their pins, as the south input registers are.
* DRT-1231 in the ECO's routing on scan-enable pins of untouched flops,
  and a retry in the same session that does not converge (27,509).
* Release mutants of the tile, judged on the top's bench alone (section 5).
* The throughput goal (``runs/throughput.rst``).
