.. ============================================================================
.. integration.rst : Girasol-RTU notes for GPU integration
.. ============================================================================

=====================================
Girasol-RTU integration notes
=====================================

1 The array in the GPU
======================

The GPU carries six Girasol-RTU arrays, one for each shader core. Each array is
a hard block of about 585 x 255 um with sixteen ``rtu_tile`` instances and one
stack SRAM inside. It is placed whole and connected to four partners: the node
cache on its west edge, the triangle unit on its east edge, and the shader core
and the register requester on its south edge. The six arrays share nothing
inside, so each is wired to its own shader core's partners.

The ports, word formats and register map are given in the interface
specification, and the design in the specification. These notes list what the
partners must do and what the block delivers.

2 Partner obligations
=====================

The block is correct only when its partners keep the rules below. The bench
models of the partners keep the same rules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partner
     - Obligations
   * - Node cache
     - Answers every node request exactly once, with ``node_slot`` equal to
       the request's ``nreq_slot``, in any order. Holds ``node_valid`` and the
       node until it is accepted. Answers within 8 cycles for the full
       throughput of 16 ray-box tests per cycle. Shares ``rst_n``, and drops
       every request and response in progress when it is asserted.
   * - Triangle unit
     - Sends exactly one completion (``32'hFFFFFFFF``) for each leaf it
       accepts, after all of that leaf's updates. Sends an update for a ray
       only when the value is smaller than the last it sent for that slot and
       ray, or than the loaded t_max. Sends a hit distance of -0 as an
       ordinary update (``32'h80000000``). Sends nothing for a leaf after its
       completion. Shares ``rst_n``, and drops its leaves and updates in
       progress when it is asserted.
   * - Shader core
     - Loads only free slots, a slot being free again once its result beat 7
       is accepted. Sends the 16 beats of a packet in order with the slot on
       beat 0, and holds each beat until it is accepted. Shares ``rst_n``.
       After a ``clk`` reset it abandons the packets in progress, takes every
       slot as free and restarts loading at beat 0.
   * - Register requester
     - Keeps the four-phase protocol of the register port. Writes ``ROOT``
       only while ``STATUS`` reads 0. Shares ``reg_rst_n`` and restarts with
       ``reg_req`` low.

3 Clocks and resets
===================

Both clocks enter as pins on the south edge, and no divided clock crosses the
boundary. ``clk`` is the GPU's compute clock at 0.909 ns (1.1 GHz, rated at SS
0.63 V 100 C). ``reg_clk`` is 4.0 ns and asynchronous to ``clk``. In scan
shift both run at 5.0 ns.

The port budgets (node ports 410 ps, leaf and update ports 364 ps, ray and
result ports 500 ps, register port 2.0 ns) are counted from the mean clock
arrival at the block's port registers. The block's timing model carries the
latency from each clock pin to those registers, and the SoC's clock tree must
deliver the partners' clock so that their paths meet the budgets against that
arrival.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at
any time. Each is synchronized by two flops in its own domain, so it must stay
low for at least three cycles of its clock, and the internal reset ends two to
three cycles after the pin rises. No port accepts a transfer while the logic
behind it is in reset. ``test_mode`` high holds both internal resets inactive,
and it and ``scan_en`` must be low in functional operation.

4 Hand-off views
================

``make handoff`` builds the views of both levels from a clean checkout and
writes them under ``build/handoff/rtu_tile/`` and
``build/handoff/girasol_rtu/``. ``make signoff`` builds them and then runs
``signoff`` on both levels and the project's own checks. The views are listed
below.

=============  ===============================================================
View           Contents
=============  ===============================================================
GDS            final layout
LEF            abstract with pins, obstructions and supply straps
Liberty        one timing model for each corner (SS, TT, FF), each written in
               a session of its own
netlist        final Verilog netlist after scan insertion
SPEF           extracted parasitics, one file (the kit has one rule set)
SDC            constraints for modes ``func`` and ``shift``
=============  ===============================================================

The timing models are written from constraints without a driving cell on the
clock pins, so an arc does not count a driver that the SoC provides. The LEF
obstructs the whole outline on every layer from M1 to the level's top
routing layer, whatever the stage it was written at: the top is placed and
routed on the tile's early views (written from the tile's tree database, in
``build/rtu_tile/views_early/``) while the tile routes, and is timed on the
routed views from its ECO stage on, once
``flow/scripts/compare_abstracts.py`` has found the two abstracts equal. Figures
that rest on the SRAM's typical-only model (the stack paths' timing, the
SRAM's 4 mW and the top's power and IR drop) are estimates.

5 Power
=======

The block's supply pins are its M9 straps, VDD and VSS. The SoC's
redistribution layer must feed each strap at points 50 um apart along it,
which are the sources that sign-off assumes. The 3% static IR-drop limit per
rail is shared as 1% inside a tile and 2% from the M9 feed points to the tile
pins and the spine cells, so the drop of the SoC's own network comes on top of
the block's figure. The stack SRAM counts 4 mW, an estimate. The block uses
M1 to M7 for signals, and M8 and M9 carry only supply.
