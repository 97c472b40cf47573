.. ============================================================================
.. integration.rst : Girasol-RTU notes for GPU integration
.. ============================================================================

=====================================
Girasol-RTU integration notes
=====================================

1 The array in the GPU
======================

The GPU carries six Girasol-RTU arrays, one for each shader core. Each array is
the hard block ``girasol_rtu`` of 737.586 x 344.520 um, with sixteen
``rtu_tile`` instances in two rows about a spine that holds the control, the
stack SRAM and the ports. It is placed whole and connected to four partners:
the node cache on its west edge, the triangle unit on its east edge, and the
shader core and the register requester on its south edge. The six arrays share
nothing, so each is wired to its own shader core's partners.

The ports, word formats and register map are given in the interface
specification, and the design in the specification. These notes give what the
block delivers, how its views are used and what the partners must do.

Figures name the run that made them. T7 is the routed tile, signed off. P14 is
the latest routed top. Its ECO routing left 1,285 router violations, so its
figures are provisional and the top is not signed off. P13 is the previous
top, the last with a whole sign-off run. The hand-off views described here
were built from T7 and from a copy of P14's final database.

2 Hand-off views
================

``make handoff`` writes the views of both levels from their final databases
(``6_final.odb``, ``.v``, ``.spef`` and ``.gds``) into ``build/handoff/``, one
folder for each level. It also writes ``manifest.csv`` and the comparison of
the timing models with STA (section 8), and it fails if that comparison
fails. The views are built by make and never committed. The results folders
and the run names can be given on the command line, for example to build the
views of a copied database:

.. code-block:: text

   make handoff HANDOFF_TILE_WORK=<tile work folder> HANDOFF_TOP_WORK=<top work folder> \
                HANDOFF_DIR=<output folder> HANDOFF_TILE_RUN=T7 HANDOFF_TOP_RUN=P14

The views of each level are listed below. Every file carries the level's name
(``L`` in the table).

============================  ====================  ==========================  ======================================
View                          File                  Corner or mode              Contents
============================  ====================  ==========================  ======================================
layout                        ``L.gds``                                         final layout, the top's with the
                                                                                tile merged
abstract                      ``L.lef``                                         pins, supply pins, the outline
                                                                                obstructed on every routing layer
timing model                  ``L_slow.lib``        SS 0.63 V 100 C, ``func``   boundary arcs, clock tree paths
timing model                  ``L_typical.lib``     TT 0.70 V 25 C, ``func``
timing model                  ``L_fast.lib``        FF 0.77 V 0 C, ``func``
netlist                       ``L.v``                                           final netlist, physical-only cells
                                                                                left out
netlist with supply pins      ``L_pg.v``                                        the same with ``VDD`` and ``VSS``
parasitics                    ``L.spef``            SS, TT and FF               one extraction corner
constraints                   ``L_func.sdc``        ``func``                    reference registers resolved
constraints                   ``L_shift.sdc``       ``shift``                   reference registers resolved
============================  ====================  ==========================  ======================================

The tile's views come with the top's, because the top's netlist and GDS
instantiate the tile and a timing run of the top's netlist needs the tile's
timing model.

``manifest.csv`` names each file with its level, view, corner or mode, size,
MD5 sum, source, the commit (``git rev-parse HEAD``, marked ``-dirty`` when
the working tree differs from it) and the run name. The commit is the one the
views were written at, not the one that built the database.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads only its own corner's libraries, because with several corners
loaded the fast model takes slow delays. The top's models read the tile's
model of the same corner and the SRAM's typical view at every corner. The
models are of mode ``func`` and carry timing only, no power.

The kit's extraction rules (``rcx_patterns.rules``) hold one RC corner, so
each level has one SPEF, which serves all three corners. No corner is scaled
from it.

The committed SDCs count the port budgets from ``at_mean_arrival``, which the
sign-off installation supplies. In the hand-off copies that line is replaced
by a procedure that returns the register the same call picks on the final
database with its SPEF, with SS and FF loaded, and a comment names the mean
arrival (section 4.2). The copies read in OpenSTA without that installation.
They leave the clocks ideal, so ``set_propagated_clock [all_clocks]`` must
follow them, as in the flow and in sign-off. Read back in OpenSTA with the
tile's netlist and SPEF, ``rtu_tile_func.sdc`` gives setup +15.5 ps at SS, as
T7's sign-off did. ``girasol_rtu_func.sdc`` gives -85.5 ps on P14, where
sign-off read -85.1 ps. Sign-off extracts the parasitics afresh and picks its
register at each corner in a session of its own.

The top's GDS is the flow's merge of the kit's cell layouts and the routed
tile's GDS. ``flow/scripts/handoff_gds.py`` reads the hand-off GDS of both
levels. In P14's, the tile cell is placed 16 times and holds the same 126
cells, the same distinct shapes and the same placements as T7's GDS. Standard
cells that the kit's GDS and the tile's GDS both define carry their shapes
twice (12,749 identical repeats), which leaves the layout unchanged. The stack
SRAM is the kit's ``fakeram_256x64``, which has an abstract and a timing view
and no layout, so its cell in the GDS is empty. The layout of the memory that
replaces it must be merged by the SoC.

3 Pins
======

Every signal pin of the block is on its west, east or south die edge. The pins
of P14's abstract are listed below by edge and layer, with the span of the pin
centres along the edge. The specification (section 11.4) gives the slots of
each edge.

=======  =======  =====  ===================  ==================================
Edge     Layer    Pins   Span (um)            Ports
=======  =======  =====  ===================  ==================================
west     M4       317    y 131.3 to 213.3     ``node_*``, ``nreq_*``
west     M6       237    y 131.2 to 212.7
east     M4       59     y 131.5 to 207.6     ``leaf_*``, ``upd_*``
east     M6       47     y 136.9 to 212.9
south    M7       457    x 184.8 to 552.8     ``ray_*``, ``res_*``, ``reg_*``,
                                              ``clk``, ``reg_clk``, resets,
                                              scan and test pins
=======  =======  =====  ===================  ==================================

From commit 6941c94 on, the south pins are placed again once the power
grid is built, on M7 tracks that the grid's via stacks leave clear; on P23's
floorplan this moves them by 1.7 um on average and at most 3.7 um along the
edge, with their order and edge unchanged. The abstract of the build that is
handed off gives their positions.

The west and east pins lie across the spine, which spans y = 130.1 to
214.4 um. ``clk`` is at x = 396.2 um and ``reg_clk`` at x = 456.0 um on the
south edge. The block routes signals on M1 to M7, and M8 and M9 carry only
supply.

The supply pins are the M9 straps, 34 of ``VDD`` and 35 of ``VSS``, each
1.6 um wide and running the whole height of the block. The two nets alternate
2.0 um apart, each on a 21.6 um pitch. The abstract also lists the M1 and M2
rails and some M6 and M8 shapes as supply pin shapes, but the block is fed
only through its M9 straps (section 5).

The tile's 677 signal pins are on its spine-facing edge on M3 and M5, and its
supply pins are its M5 straps (specification, section 11.3).

4 Clocks and port budgets
=========================

4.1 Clocks
----------

Both clocks enter as pins on the south edge, and no divided clock crosses the
boundary. They are listed below.

===========  ==========  ==========  ==============================================
Clock        ``func``    ``shift``   Use
===========  ==========  ==========  ==============================================
``clk``      0.909 ns    5.0 ns      compute clock, 1.1 GHz rated at SS 0.63 V
                                     100 C
``reg_clk``  4.0 ns      5.0 ns      register port, asynchronous to ``clk``
===========  ==========  ==========  ==============================================

The SDCs add 27 ps of setup and 8 ps of hold uncertainty and 5% OCV derates on
cells and nets, and 10% on the SRAM, whose only view is typical.

4.2 Port budgets
----------------

Input and output delays are counted from the mean clock arrival at the block's
port registers, so the block's tree latency uses up no budget. The SDC names
the register whose arrival lies nearest that mean at every corner loaded
(``at_mean_arrival``) and sets each delay against its clock pin. The budgets
of mode ``func`` are listed below. The SDC drives every input with a BUFx4 and
loads every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 18 18

   * - Ports
     - Partner
     - Clock
     - Maximum
     - Minimum
   * - ``nreq_*``, ``node_*``
     - node cache
     - ``clk``
     - 410 ps
     - 0
   * - ``leaf_*``, ``upd_*``
     - triangle unit
     - ``clk``
     - 364 ps
     - 0
   * - ``ray_*``, ``res_*``
     - shader core
     - ``clk``
     - 500 ps
     - 0
   * - ``reg_*``, ``scan_in[16]``, ``scan_out[16]``
     - register requester, tester
     - ``reg_clk``
     - 2.0 ns
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - tester
     - ``clk``
     - 500 ps, bounded to 5.0 ns
     - 0
   * - ``rst_n``, ``reg_rst_n``
     - reset source
     - none
     - one period of its clock
     - no hold check

The reference registers and the mean arrivals that the hand-off SDCs of run
P14 carry are listed below. They are means of the early and late arrival with
the SDC's derates.

===========  ==================================================  ========  ========
Clock        Reference register                                  SS        FF
===========  ==================================================  ========  ========
``clk``      ``u_ray_loader/load_ray[86]$_DFF_P_/CLK``           641.3 ps  406.2 ps
``reg_clk``  ``u_reg_port/request_data[10]$_DFFE_PN_/CLK``       191.3 ps  123.0 ps
===========  ==================================================  ========  ========

The budgets hold when each partner's registers see their clock at the block's
port registers' mean arrival. The SoC's tree must therefore drive the block's
``clk`` pin earlier than the partners' registers by that arrival, 641.3 ps at
SS and 406.2 ps at FF in P14. The tile's budgets (450 ps in and out, 30 ps
minimum on inputs) count from the tile's own mean, 253.8 ps at SS and
143.2 ps at FF in T7, and concern only the top.

4.3 Clock arrival at the tiles
------------------------------

``clk`` reaches the tiles through a drawn trunk with one tap for each tile
column. Each tap drives the root clock gates (ICGx4) of its column's two tiles,
and each gate drives its tile's clock pin. The arrivals of run P14 are listed
below, the mean of early and late without derates, for the south and the north
tile of each column.

======  ============  =====================  =====================  =====================  =====================
Column  Tiles         Gate ``CLK``, SS (ps)  Tile ``clk``, SS (ps)  Gate ``CLK``, FF (ps)  Tile ``clk``, FF (ps)
======  ============  =====================  =====================  =====================  =====================
0       0, 8          327.3, 327.7           368.7, 369.7           237.6, 238.0           259.2, 260.1
1       1, 9          328.2, 326.9           371.4, 369.6           238.2, 237.0           261.1, 259.4
2       2, 10         339.8, 339.9           382.9, 383.3           244.6, 244.6           267.2, 267.5
3       3, 11         374.2, 376.1           421.0, 421.6           275.1, 276.8           299.7, 300.7
4       4, 12         322.7, 321.8           367.7, 366.5           231.2, 230.4           254.8, 253.8
5       5, 13         315.7, 314.4           358.8, 356.9           225.6, 224.5           248.5, 246.9
6       6, 14         317.3, 317.0           358.5, 358.4           227.8, 227.5           249.4, 249.2
7       7, 15         312.6, 311.8           354.9, 353.9           223.7, 223.0           246.1, 245.1
======  ============  =====================  =====================  =====================  =====================

The tiles of column 3 receive ``clk`` 38 to 67 ps after the others at SS in
P14. The cause was not traced. In run P13 the tile pins read 362.8 ps
(``tiles[0]``) and 368.9 ps (``tiles[15]``) at SS and 240.3 and 241.8 ps at
FF, and the top's 9,398 ``clk`` registers 583.8 to 633.4 ps at SS (mean
611.3 ps) and 373.0 to 405.8 ps at FF (mean 387.7 ps). The SRAM's clock pin
reads 634.6 ps at SS and 426.4 ps at FF in P14. Inside each tile the tree
takes 198.8 to 272.3 ps at SS and 116.4 to 159.4 ps at FF to its registers
(T7).

5 Power
=======

The block's supply pins are its M9 straps. The SoC's redistribution layer must
feed each strap through bumps 50 um apart along it. Sign-off takes the whole
M9 pin shapes as ideal sources, so the straps' own drop between bumps is not
in its figure. The 3% static IR-drop limit of each rail is shared as 1% inside
a tile and 2% from the M9 straps to the tile pins and the spine cells, so the
drop of the SoC's own network comes on top of the block's.

The stack SRAM is counted at 4 mW, an estimate, because its only model is at
the typical corner. The block's standard cells draw 297.47 mW at full load and
30.78 mW at idle at TT (runs P13 and T7, with their parasitics), also an
estimate. The timing models carry no power data.

6 Resets and partner rules
==========================

The block is correct only when its partners keep the rules below. The bench
models of the partners keep the same rules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partner
     - Rules
   * - Node cache
     - Answers every node request exactly once, with ``node_slot`` equal to
       the request's ``nreq_slot``, in any order. Holds ``node_valid`` and the
       node until it is accepted. Answers within 8 cycles for the full
       throughput of 16 ray-box tests per cycle.
   * - Triangle unit
     - Sends exactly one completion (``32'hFFFFFFFF``) for each leaf it
       accepts, after all of that leaf's updates. Sends an update for a ray
       only when the value is smaller than the last it sent for that slot and
       ray, or than the loaded t_max. Sends a hit distance of -0 as an
       ordinary update (``32'h80000000``). Sends nothing for a leaf after its
       completion.
   * - Shader core
     - Loads only free slots, a slot being free again once its result beat 7
       is accepted. Sends the 16 beats of a packet in order with the slot on
       beat 0, and holds each beat until it is accepted.
   * - Register requester
     - Keeps the four-phase protocol of the register port. Writes ``ROOT``
       only while ``STATUS`` reads 0.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at
any time. Each passes through a two-flop synchronizer in its own domain, so it
must stay low for at least three cycles of its clock, and the internal reset
ends two to three cycles after the pin rises. No port accepts a transfer while
the logic behind it is in reset.

The node cache, the triangle unit and the shader core share ``rst_n`` with the
block. On its assertion the node cache drops every request and response in
progress, the triangle unit drops its leaves and updates in progress, and the
shader core abandons the packets in progress, takes every slot as free and
restarts loading at beat 0. An update that arrives during a ``clk`` reset is
ignored. The register requester shares ``reg_rst_n`` and restarts with
``reg_req`` low. A reset of ``reg_clk`` alone leaves the array running.

Both reset pins are asynchronous. The block's SDC bounds each to one period of
its clock from the pin to the synchronizer's first stage, without the clock
latency and without a hold check, and the SoC must time them the same way.
``rst_n`` has a second endpoint, the ``reg_ack`` flop of the register port, a
``reg_clk`` flop that samples the pin directly; it is bounded the same way, to
one ``clk`` period. The timing models give ``rst_n`` and ``reg_rst_n`` the
setup arcs of a synchronous input into those endpoints (``rst_n`` -483.0 ps at
SS in P14) and no hold arc. They must not be read as a synchronous
requirement, and neither must an arc that the models give ``rst_n`` against
``reg_clk``.

7 Test
======

Scan is full, with 17 chains. Chain i (0 to 15) enters tile i at
``scan_in[i]``, runs through the tile's 4,976 flops and then through 586 to
588 of the top's ``clk`` flops to ``scan_out[i]``, 5,562 to 5,564 flops in
all. Chain 16 holds the top's 89 ``reg_clk`` flops. Every chain shifts, and
every one of the 89,103 flops is on a chain (``make check-scan``, runs P13 and
T7).

``scan_en`` high opens every clock gate through its test enable and selects
the scan input of every flop. ``test_mode`` high holds both internal resets
inactive, which bypasses the reset synchronizers. Both must be low in
functional operation. In mode ``shift`` both pins are held high, both clocks
run at 5.0 ns, and every data port has 2.0 ns against its clock, chain 16 and
the register port against ``reg_clk``. The timing models are of mode ``func``
only, in which ``scan_en``, ``test_mode`` and the scan inputs are bounded to
5.0 ns. Shift timing at the SoC uses the netlist, the SPEF and
``girasol_rtu_shift.sdc``.

8 Timing models against STA
===========================

8.1 Method
----------

Each timing model is compared with STA on its routed database, with its SPEF,
at the same corner and in a session of its own
(``flow/scripts/handoff_sta.tcl``). The session reads the level's SDC as the
model does, without a driving cell on the clock pins, and removes the derates
and the clock uncertainty, as ``write_timing_model`` does. Each data input is
launched at time 0 on a virtual twin of its clock. Its setup figure is the
data arrival less the capturing clock's latency plus the register's setup
time, and its hold figure the reverse, the worst over its paths for a rising
and a falling input. The clock-to-output figure is the arrival at the output
port with the SDC's load, against the model's table at the output pin's
capacitance plus that load. The insertion figure is STA's clock latency to
every register, those in the tiles through their own trees.

``scripts/check_timing_models.py`` writes the table of differences
(``timing_models.txt``). It fails on a missing or unreadable input, on a model
whose nominal conditions are not its corner's, on an arc that only one side
has, and on a difference over 0.5 ps for setup, hold and insertion or over
15 ps for clock-to-output. ``make check-timing-models-fail`` shows it failing
on a fast tile model that carries slow delays
(``tests/cases/checks/timing_model_slow_delays.lib``: setup -54.9 ps at
``rst``) and on a missing STA table.

8.2 Results
-----------

The worst difference of each arc class, model less STA, is listed below for
T7 and P14, with the count of arcs compared at each corner.

================  ======  ================  ================  ================  ============
Level             Corner  Setup             Hold              Clock to output   Insertion
================  ======  ================  ================  ================  ============
``rtu_tile``      SS      0.00 ps (1,240)   0.00 ps (1,240)   -1.31 ps (112)    0.00 ps (4)
``rtu_tile``      TT      0.00 ps (1,240)   0.00 ps (1,240)   -1.15 ps (112)    0.00 ps (4)
``rtu_tile``      FF      0.00 ps (1,240)   0.00 ps (1,240)   -1.28 ps (112)    0.00 ps (4)
``girasol_rtu``   SS      0.00 ps (1,704)   0.00 ps (1,700)   -11.37 ps (436)   0.00 ps (8)
``girasol_rtu``   TT      0.00 ps (1,704)   0.00 ps (1,700)   -11.98 ps (436)   0.00 ps (8)
``girasol_rtu``   FF      0.00 ps (1,704)   0.00 ps (1,700)   -12.32 ps (436)   0.00 ps (8)
================  ======  ================  ================  ================  ============

The setup and hold arcs and the insertion delays equal STA's figures. The
four hold arcs fewer than setup arcs at the top are those of the reset pins.

8.3 Differences to allow for
----------------------------

The models differ from the block's own timing in the ways below, and the SoC
must allow for each.

* Clock-to-output. The tables leave out the resistance of the output wire in
  front of the load. The top's models are therefore optimistic by up to
  12.3 ps at 4 fF (``res_data[59]``, falling, FF) and by 3.4 to 4.1 ps on
  average, the tile's by up to 1.3 ps. The south outputs, whose pins are
  reached over the south tiles, carry the largest error. The tables are
  indexed by the net's total capacitance, which includes the model's output
  pin capacitance, and OpenSTA adds that capacitance to the load itself.
* Input drive. The setup and hold arcs include the delay of the SDC's BUFx4
  driving each input's own net. On the top's south inputs, whose pin
  capacitance reaches 40.8 fF, that delay is up to 115.6 ps at SS
  (``ray_data[32]``) and 106.1 ps at FF, with a median of 32.0 ps at SS. On
  the west and east inputs it is up to 34.5 and 48.3 ps at SS, and on the
  tile's inputs up to 8.6 ps. A SoC that times its own driver into the pin
  capacitance counts that drive twice, so its setup check at these inputs is
  pessimistic and its hold check optimistic by the same amount.
* Clock tree paths. ``write_timing_model`` gives the top's ``clk`` pin the
  arrival at the tile pins as its clock tree path, 349.7 to 426.0 ps at SS in
  P14, without the tiles' own trees. The hand-off models are written with
  ``VIEWS_INTERNAL_LATENCY`` set, which puts STA's latency to every register
  there instead, 548.5 to 698.3 ps at SS, 428.1 to 550.0 ps at TT and 358.4 to
  463.3 ps at FF (rising edge). The top's views of ``make top-views`` are
  written without it.
* Clock edge. The arcs are computed with an ideal edge at the clock pins. A
  60 ps edge, the kit's clock-pin slew limit, adds 15.6 ps to the tile's
  insertion and 13.3 ps to the top's at SS, and 9.5 and 6.9 ps at FF, and the
  setup and hold arcs move with it.
* Variation. The models carry no OCV derate and no clock uncertainty. The SoC
  applies its own to their arcs.
* Exceptions. A Liberty arc cannot carry a path exception. The reset pins are
  covered in section 6. The setup arcs of ``scan_en``, ``test_mode`` and the
  scan inputs are those of paths that the SDC bounds to 5.0 ns, not to the
  clock period.

9 Estimates and items not checked
=================================

Every figure that rests on the SRAM's typical-only model is an estimate: the
stack paths' timing at SS and FF, the SRAM's 4 mW and the block's power and IR
drop. Every figure of run P14 is provisional, because its final database
holds 1,285 router violations. The top is not signed off.

The following were not checked for the hand-off:

* P14's layout checks (routing, DRC and LVS) were not run, so its GDS and
  abstract are not known to be clean.
* No timing model of mode ``shift`` is written, and none was compared.
* The SRAM's abstract and timing view are the kit's placeholders, and no
  memory layout was merged.
* The abstracts were not compared with the pin shapes of the GDS.
* No SoC timing run was made on the models, and the input drive and
  clock-to-output allowances of section 8.3 were not tried there.
* The cause of column 3's late clock in P14 (section 4.3) was not traced.
