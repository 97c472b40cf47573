.. ============================================================================
.. top_p15.rst : runs P15 to P17, port registers and the trunk
.. ============================================================================

=============================================================
Runs P15 to P17: port registers, hold margin and clock trunk
=============================================================

P15, P16 and P17 restart P14 (``runs/top_p14.rst``) at the tree stage, on
P14's placement, with the fixes for what P14's sign-off timing and ECO
routing showed. The changes below are those of P15; sections 2 to 4 give
what each run found and what the next one changed.

1 Changes since P14
===================

* ECO cells (``flow/scripts/eco.tcl``). The ECO session did not bar the
  flow's ``DONT_USE_CELLS``, so P14's hold repair used HB4xp67 delay cells
  (about 120 ps each at SS), two of which put ``ray_data[125]`` 85.1 ps short
  of setup at sign-off. The session now calls ``set_dont_use`` as the stage
  scripts do. The tile's ECO stage repaired nothing on T7, so its result is
  the same, and its stamp was refreshed by hand.
* ECO routing (``eco.tcl``). Before the ECO's routing, the signal nets of
  every cell within 1 um of a new, resized or moved cell, in its row and the
  rows above and below, lose their wires, so that the router finds their pin
  access again. Clock nets and nets of more than 64 pins keep theirs.
* Port registers stay on their leaves (``flow/scripts/top_eco.tcl``). The
  ECO no longer moves port registers between leaves. P14 moved 100 of them
  on parasitics extracted before the moves. The chains are still tuned on the
  routed extraction, and the SDC is read after them.
* Port-input hold at the tree stage (``flow/scripts/top_cts_post.tcl``). The
  773 registers whose data pin an input port drives through buffers alone
  (``load_ray``, ``west_children``, ``west_frame``, ``east_data`` and others)
  take 30 ps more hold margin in the tree stage's repair, as a pin clock
  uncertainty of 38 ps in the flow session alone. In P14 such paths held
  +5 ps there and -26.8 ps at global route. Sign-off keeps the SDC's 8 ps.
* Clock-slew split (``top_cts_post.tcl``). Port registers stay on their leaf.
* Slew margin (``flow/scripts/top_cts_pre.tcl``). The repair before the tree
  runs at a 60% slew margin instead of 30%. P14's INVx1 drivers of 80 to
  93 um gather and drain wires read 195 to 222 ps on placement estimates and
  360 to 424 ps routed; at 60% they become INVx2 at 107 to 127 ps.
* Trunk (``flow/scripts/top_clock_trunk.tcl``). The tree builder's clock-net
  repair is left off. In P14 it put SLVT wire buffers into the two 186 um
  trunk branches, two on the east side and one on the west. Marking the
  trunk nets dont_touch stops that repair with RSZ-3006 instead of skipping
  them. The repair before the tree now runs before the trunk is drawn.

2 P15: hold margin at every input register
==========================================

P15's tree stage gave 30 ps of extra hold margin to the 773 registers whose
data pin an input port drives through buffers alone (256 ``load_ray``,
352 ``west_children``, 120 ``west_frame``, 39 ``east_data`` and others). Its
repair inserted 7,285 hold buffers (P14: 3,470). Global routing then did not
converge. The congestion reports
(``build/girasol_rtu/reports/.../congestion-*.rpt``) list the gcells below,
almost all within 20 um of the west edge, on the ``node_data`` inputs and
their new hold buffers:

.. code-block:: text

   extra iteration   gcells over   total overflow   gcells at x < 20 um
   5                 1,068         2,966            869
   10                737           2,724            699
   15                905           2,435            881

The run was stopped at iteration 15, and the margin was kept only for the
259 registers fed by south input ports (P15 from here on). That tree stage
inserted 4,690 hold buffers and reached setup -6.2 ps (TNS -24.6 ps) and hold
+5.0 ps. Global routing ended with 0 overflow in 26 min. At global-route
estimates, with the SDC read again, it read (SS, then FF):

.. code-block:: text

   setup  -57.8 ps at SS, u_request_queue/u_port/out_valid (TNS -4,047 ps);
          -52.5 ps at the gates[7] root clock gate enable
   hold   -17.2 ps at SS and -40.7 ps at FF on scan inputs of broadcast and gather registers
   slew   clk_trunkw/A 371.8 ps (SS), 367.1 ps (FF); wire1622/A 384.1 ps
   clock-pin slew 100.4 ps at SS on u_node_input/west_children[351]

With the tree builder's clock-net repair off, the trunk's west branch (one
BUFx24 over 186 um) brought 372 ps of slew, so the columns behind it arrived
late, which the chains, tuned on placement estimates, did not see. Detailed
routing was stopped three minutes in. At the tree stage P15 also missed setup
by 11.2 ps on ``u_ray_loader/load_ray[62]``, which placement had left about
300 um from its pin behind three wire repeaters (291 ps from the port to D at
SS), while registers near their pins needed hold buffers.

3 P16: south port registers under their pins
============================================

P16 moved every register that a south port drives, or that drives a south
port, through buffers alone, to the spine's south edge above its pin (381
registers, the farthest 391 um). Its tree stage missed setup by 46.4 ps (TNS
-217 ps; ``clk`` period_min 911.8 ps): the output registers' own inputs now
came from across the spine, ``u_ray_loader/u_ready/ready`` by 44.8 ps and
``u_result_drain/u_port/out_data`` by up to 9.8 ps. It was stopped at the
tree stage, and only input registers are moved from P17 on.

4 P17: input registers under their pins, trunk repeaters every 100 um
=====================================================================

P17 keeps P15's changes and moves the registers that a south input drives
through buffers alone (258, the farthest 187.7 um) to the spine's south edge
above their pins (``flow/scripts/top_port_registers.tcl``). The trunk has a
repeater every 100 um at most (two more BUFx24 on the 186 um branches and
one on the feed), the tree builder's clock-net repair is on again, and a
clock-slew split hangs a sibling of the leaf buffer on the leaf's input net.

.. code-block:: text

   repair before the tree: 5,017 slew, 2 capacitance misses, 4,542 long wires;
       12,023 buffers in 5,555 nets
   top_clock_tune (tree stage): tile pins 478.4 ps late at SS, target 744.4 ps
   clock-pin slew: 24 register pins over 55 ps; 5 drivers upsized, 1 net split; worst 55.1 ps left
   tree-stage repair: setup -2.9 ps (TNS -5.8 ps, within its 5 ps margin), hold +4.3 ps
   global route: overflow 0, 18 min 45 s routing

At global-route estimates the column trees and the tile clock pins spread
much wider than on placement estimates, which the ECO stage's chain tuning
on the routed extraction exists to correct (P14's routed columns spread over
111 ps before it):

.. code-block:: text

   (SS, late)          placement estimates     global-route estimates
   tile clock pins     476.6 to 480.8 ps       497.8 to 567.6 ps
   column means        732.8 to 751.0 ps       766.6 to 828.8 ps (column 3 latest, column 4 earliest)
   trunk, west / east  277.4 / 279.9 ps        313.8 / 291.1 ps at the second node

   setup at SS  -99.9 ps (u_request_queue/u_port/out_valid, TNS -12,324 ps)
   hold         -53.8 ps at SS, -66.5 ps at FF, scan inputs of quadrants[0].u_broadcast registers
   slew         one pin over 320 ps (wire16901/A, 368.7 ps at SS)
   clock-pin slew 76.0 ps at SS on quadrants[0].u_broadcast/tile_ld_valid[1]

Detailed routing went ahead on these figures, since its ECO stage tunes the
chains on the routed extraction before any repair.

5 P17: detailed routing and the ECO stage
=========================================

Detailed routing converged from 32,199 violations after the first pass to 0
in 80 min on 12 threads. The ECO stage read the routed extraction
(``build/girasol_rtu/logs/.../5_4_eco.log``):

.. code-block:: text

   top_clock_tune (routed): tile pins 457.3 ps late, insertion 235.5 ps (routed view), target 704.6 ps;
       round 1: columns 0 to 5 at 727.4, 726.7, 769.8, 789.2, 704.7, 702.0 ps; chains -1, -1, -2, -3, 0, 0
       round 2: columns at 698.9 to 715.5 ps, no change
   port budgets count from u_node_input/centre_origin[1] (clk), u_reg_port/request_data[27] (reg_clk)
   after the chains (SDC read again): setup -152.8 ps, hold -35.0 ps (new chain nets without wires)
   flow hold repair: 441 endpoints, 128 buffers, hold +5.0 ps; the hold step added none
   setup repair: 69 endpoints; stopped with RSZ-0074 on u_tile_clocks/_084_ (tile_rst[15]), setup -102.5 ps
   636 cells changed; 3,355 cells beside them, whose 4,713 nets were routed again; 5,879 nets in all
   ECO routing: 17,855, 1,355, 822, 38, 7, 7 and 0 violations, one try, about 60 min

The setup repair stopped twice more on the same net with RSZ-0074, also with
the hold buffers' nets routed globally first. ``eco.tcl`` now warns and goes
on when it stops, so P17's ECO made no setup repair. Its routing met no
DRT-1231 and ended at 0 violations in one try, where P14's needed three tries
and ended at 1,285.

6 P17: sign-off checks
======================

``signoff run signoff/girasol_rtu.toml --only ...`` on P17's final database,
in two runs beside each other (``--out /var/cache/...``, not the default
folder). drc and the RTL checks (bench, coverage, mutants, gatesim) were not
run on P17.

.. code-block:: text

   electrical  slew/SS 4 pins over 320 ps, worst 337.5 ps (wire16917/A); TT, FF and capacitance pass
   slack       setup/func/SS -105.3 ps, u_tile_clocks/tile_rst[15] -> tiles[8].u_tile/rst (63 endpoints, TNS -1,349 ps)
               output_setup/func/SS -10.2 ps, u_node_input/u_ready/ready -> node_ready
               hold/func/FF and hold/shift/FF -4.8 ps, ray_data[137] -> u_ray_loader/load_ray[137] (24 endpoints, -44.9 ps in all)
               hold at SS and TT and every other setup item pass
   pass        size, structure, placement, equiv, crossings, grid, power, macros, parasitics, corners, lvs, ir

The worst setup paths run from registers far from their loads over long
repeater chains: ``tile_rst[15]`` in column 4 to the reset pins of tiles 0
and 8, ``u_reset_sync/stage[1]`` and ``u_update_router`` to the broadcast
valid registers, and ``u_registers`` to the register port. At the tree stage
setup was within 3 ps, so the ECO's chain step and hold buffers moved these
paths, and the setup repair that would have followed stopped. Port hold at
the south inputs improved from -27.6 ps (P13) to -4.8 ps, and slew from 2,659
pins (P13) and 151 (P14) to 4.
