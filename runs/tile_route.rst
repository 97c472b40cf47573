.. ============================================================================
.. tile_route.rst : tile clock tree, routing and GDS, runs T4 to T7
.. ============================================================================

=====================================================
Runs T4 to T7: tile clock tree, routing and GDS
=====================================================

1 T4: clock tree
================

The tree was built on run T3's placement with M5 wire parasitics
(``set_wire_rc -clock -layer M5``) from BUFx4, BUFx8 and BUFx12. The flow's
own repair after the tree is skipped, and ``flow/scripts/cts_repair.tcl``
reads the tile's SDC again once the tree exists, so the port budgets count
from the mean register arrival, and then repairs setup and hold at both
corners (margins 5 ps and 12 ps).

The builder made one tree for the ungated registers (``clk_regs``) and one
for each of the 21 clock gates, and balanced them with 10 delay buffers.
Repair ended at WNS 0 and TNS 0 at SS, with hold +11.8 ps, on placement
estimates. The repair spent most of its moves on ``scan_en`` into the SE pins
of the flops and clock gates, which the functional SDC times like any input.

The tree misses the specification's insertion-delay budget of 180 ps. The
ungated branch is five buffer levels deep below two balancing buffers, about
30 ps a level at SS, so the registers see the clock 217 to 266 ps after the
pin (T6 below). The budget was set for a tree of about three levels. Because
the tile's timing model carries the real figure, the top's tree balances to
it, and the cost is a longer top tree (section 9.3 of the specification).

2 T5: global routing
====================

Global routing ended with no overflow. M2 and M3 carry 43% and 51% of their
capacity and M4 and M5 8% and 11%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              271231        117339           43.26%             0 /  0 /  0
   M3              365175        185520           50.80%             0 /  0 /  0
   M4              285772         21435            7.50%             0 /  0 /  0
   M5              266850         28229           10.58%             0 /  0 /  0

Repair on global-route parasitics reached WNS +4.0 ps with 44 hold buffers.

3 T6: detailed routing, fill and GDS
====================================

Detailed routing converged in six iterations (14,569, 1,869, 1,523, 1,172
and then 17 and 0 violations), but took 1 h 37 min on eight threads, mostly
in the first three iterations on M2 end-of-line keep-outs and M3 spacing.
The stock adjustment of 0.5 leaves M2 and M3 crowded while M4 and M5 are
nearly empty, and the next tile run should shift wires upward.

Fill insertion first stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``: the clock-gate wrapper's ICGx1 is an RVT cell, and its implant needs
RVT fillers beside it. The fill list now holds fillers and decaps of every
flavour in use (``flow/finish.mk``).

The ECO stage (``flow/scripts/eco.tcl``) extracted the routed database and
found nothing to repair.

.. code-block:: text

   [INFO FLW-0991] eco: before, setup 9.9 ps, hold 2.2 ps
   [INFO FLW-0992] eco: nothing to repair

The final database, read with its extracted parasitics at SS by
``flow/scripts/report_clock.tcl``:

.. code-block:: text

   clk registers: 4976, mean 251.9 ps, from 217.3 to 266.4 ps
   worst slack max 9.91
   worst slack min 5.97

================================  ==============  ===============
Figure                            T3 (placed)     T6 (routed)
================================  ==============  ===============
setup WNS at SS                   +4.8 ps         +9.9 ps
hold, worst of SS and FF          n/a             +2.2 ps
register clock arrival at SS      ideal           217.3 to 266.4 ps
timing-model insertion at SS      none            255.0 ps rise
cells without fill and taps       47,151          52,748
cell area                         6,250 um2       6,817 um2 (62%)
DRC violations after routing      n/a             0
================================  ==============  ===============

The flow's own static IR-drop estimate on the tile grid read 0.48%.

4 T6 sign-off and the ECO stage's patches
=========================================

The first ``signoff`` run on T6's GDS failed routing, drc and lvs. Routing
found 14,512 M2 and 1,090 M3 and M4 min-area violations and 4,287
corner-spacing violations on M2 to M4, the deck found 13,080
``V1.M2.EN.2`` markers and 1,160 more on M2 and M3 spacing in 36 of 117
windows, and 11 M2 pieces of the database were missing from the GDS.

.. code-block:: text

   fail rules/Min_Area/M2: 14512 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 13080 of 'enclosure of V1 by M2 on one side : 5nm'

The detailed router had ended with none. A DEF written from each stage
showed where its 84,030 patches were lost.

==================  ========
Database            Patches
==================  ========
5_2_route.odb       84,030
5_3_fillcell.odb    84,030
5_route.odb         0
==================  ========

The ECO stage extracted the routed database and wrote ``5_route.odb`` from
the same session, and extraction rewrites every signal wire in memory
without the router's patches. The stock VIA12 encloses its cut by exactly
5 nm on M2, so without the 14 nm patches every such via breaks
``V1.M2.EN.2``, and the rewritten wire ends lost the stubs that the GDS
merge then dropped. The stage now extracts in a child session that writes
only SPEF, and reads the database afresh. The rerun stage kept all 84,030
patches, the merge gave no warning, and the second ``signoff`` run
(``--record``, figures in ``runs/signoff.csv``) passed routing, drc and lvs.
It ended ``SIGNOFF OPEN rtu_tile`` with 25 checks passed, antenna not
applicable (the kit has no antenna rules) and one open item,
``electrical``: the tile's ``scan_out`` pin is driven straight from the last
scan flop, because the chain is stitched after the flow buffers the ports.
Sign-off read setup +9.9 ps and hold +2.2 ps, the same as the flow, and
11.2 mW for one tile on the sustained workload (an estimate).

5 T7: rebuild with a buffered scan output
=========================================

The tile was rebuilt from synthesis on a new machine with one change:
``flow/scripts/scan_stitch.tcl`` gives a scan output that the stitch leaves
driven by the last flop of its chain a port buffer of its own
(``scan_out_port_buffer``, a BUFx2 at the pin). Placement, the tree and
routing ran as for T3 to T6. The detailed router converged with 0
violations in 36 min 48 s on eight threads (the machine is faster than the
one of T6, which took 1 h 37 min for the same work). The ECO stage found
nothing to repair.

.. code-block:: text

   [INFO FLW-0923] scan_stitch: scan_out driven through scan_out_port_buffer
   [INFO FLW-0991] eco: before, setup 13.4 ps, hold 4.6 ps
   [INFO FLW-0992] eco: nothing to repair

``flow/scripts/report_clock.tcl`` on the final database, one corner loaded:

.. code-block:: text

   SS: clk registers: 4976, mean 253.8 ps, from 223.1 to 284.7 ps
       worst slack max 15.50, worst slack min 15.48
   FF: clk registers: 4976, mean 147.4 ps, from 127.1 to 164.4 ps
       worst slack max 125.24, worst slack min 4.58

================================  ===============
Figure                            T7 (routed)
================================  ===============
setup WNS at SS                   +13.4 ps (flow)
hold, worst of SS and FF          +4.6 ps (flow)
register clock arrival at SS      223.1 to 284.7 ps
timing-model insertion at SS      198.8 to 272.3 ps rise (min, max)
cells without fill and taps       52,806
cell area with taps               6,824 um2
DRC violations after routing      0
================================  ===============

The timing views of T7 carry a min and a max clock tree path (198.8 and
272.3 ps at SS). The early views written from
the tile's tree database gave 223.9 and 282.8 ps, so the top, tuned to their
midpoint (253.3 ps), clocks its registers about 18 ps later than the routed
tile's flops.

``signoff run signoff/rtu_tile.toml --record`` on T7 (figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off read setup +15.5 ps and hold +4.6 ps, and 11.23 mW for one tile
on the sustained workload (an estimate: its activity comes from a run
without cell delays, so glitch power is left out). The run before it
failed only ``electrical``, on the pending row for the scan output buffer
that T7 had made obsolete; the row was removed.
