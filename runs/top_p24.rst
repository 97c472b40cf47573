.. ============================================================================
.. top_p24.rst : run P24, the fix stage and sign-off again on P23's ECO
.. ============================================================================

====================================================================
Run P24: the fix stage and whole sign-off again, at commit 236aa5b
====================================================================

P24 runs the top's fix stage, its final stage and ``signoff`` at both
levels again on P23's build folder, at commit 236aa5b, whose fix stage
(``flow/scripts/top_fix.tcl``, from a835d03) names its delay cells and nets
``fix_hold_5_5_fix_N``. P23's netlist had held ``5_5_fix_hold_net_N``,
which no netlist reader accepts, so seven of sign-off's checks and three of
the project's own checks had judged nothing on P23.

The folder was a copy of P23's, in a clone of its own.
``make -j3 signoff SIGNOFF_FLAGS=--record`` redid the fix stage and
everything after it, since the fix stage's content stamp had changed, and
the tile's sign-off, since ``signoff/pending`` had. Nothing before the fix
stage was redone; the stages up to the ECO's routing are P23's, made at
b532e33 from the same inputs.

1 Stages and times
==================

.. code-block:: text

   fix round 1, repair session        23:49 to 23:55
   fix round 1, routing (14 threads)  to 00:35; try 1 stopped on DRT-1231 at
                                      quadrants[2].u_broadcast/tile_node_planes[56]/SE
                                      (net4746), try 2 clean
   fix round 2, repair and routing    00:39 to 01:09, one try, clean
   fill, final report, GDS            to 01:17
   rtu_tile sign-off (4 cores)        23:50 to 00:02
   girasol_rtu sign-off (8 cores)     01:17 to 02:20 (drc 3,818 s on 518 windows)
   hand-off views and own checks      beside the top's sign-off, to 02:17

Every figure that the fix stage printed equals P23's (``runs/top_p23.rst``,
section 4): at a fixed thread count the stage repeats exactly, names aside.

.. code-block:: text

   round 1   before       setup -58.1 ps, hold -3.3 ps, 12 slew and capacitance misses
             hold cells   23 setup misses, 21 cells downsized in 33 steps -> setup -5.3 ps
             slew repair  9 misses left (890 input-port nets held)
             hold rounds  3 cells -> hold +3.2 ps
             changed      30 cells, 254 beside them, 474 nets
   round 2   before       setup +1.8 ps, hold +3.3 ps, 9 slew and capacitance misses
             changed      2 cells, 2 beside them, 4 nets

2 Sign-off
==========

``rtu_tile``: SIGNOFF PASS, 27 checks passed (setup +15.5 ps, hold +4.6 ps,
17.25 mW at TT on the tile bench's ``traffic`` run, estimate).

``girasol_rtu``: SIGNOFF FAIL, 26 checks passed; failed: ir; open:
electrical and goals (both in ``signoff/pending``); not applicable: frozen,
antenna, rebuilt, faults, record.

The seven checks that could not read P23's netlist now pass: rtl (6 of 6),
structure (7 of 7), crossings (8 of 8), equiv (6 of 6), gatesim (24 of 24)
and power (4 of 4, 317.8 mW for the block at full load, estimate: the stack
SRAM's power is only what its Liberty states). drc (3 of 3), lvs (7 of 7),
routing (6 of 6), slack (36 of 36), clocks (16 of 16), sdc, constrained,
exceptions, macros, grid, corners, parasitics, bench, coverage, mutants,
placement, size, design, lock and levels pass as well. Slack reads as on
P23: setup +4.537 ps at SS and hold +3.173 ps at FF, both modes, every
corner.

Electrical reads as on P23 (9 slew pins at SS, worst 405.0 ps at
``wire17079/A``; 2 at TT; 1 at FF; no capacitance or fanout pin).

IR drop, judged on the top for the first time since P17:

.. code-block:: text

   FAIL  ir  1 of 2 items passed
         fail drop/VDD: 2.1091 % (at most 2), 14.8 mV at tiles[15].u_tile (693.887, 279.18)

Cause, read from sign-off's IR folder and from a probe of the project's
own (OpenROAD's ``analyze_power_grid`` and ``write_pg_spice`` on P23's
final database, tiles' current alone, sources on the M9 straps):

* each tile counts with 17.25 mW, the power of the tile's own sign-off run
  (the tile bench's ``traffic`` run since P18); P17 passed with 11.23 mW a
  tile, from the top's bench;
* the analysis joins each tile's current to the middle of its 29 VDD M5
  straps (y = 65.34 um in the south row, 279.18 um in the north), and each
  strap carries it to the nearest tile stacks, 3.7 and 7.1 um away with
  M8 at 10.8 um a net (27.3 and 14.4 ohm of strap);
* with the tiles' current alone every tile reads 14.3 mV (2.05%), and the
  top's own cells at most a few tenths of a mV: the drop is the tile
  straps' run to the stacks, not the mesh.

On P23's floorplan with the tiles' current alone the same probe read 2.05%
with M8 at 10.8 um a net, 1.57% at 7.2 um and 1.26% at 5.4 um. Commit
f4937a3 sets 5.4 um; it has not been through a routed run (section 5).

3 Own checks
============

``make own-checks`` in the same make run:

.. code-block:: text

   CHECK timing-models PASS 6 models, 19332 arcs; worst -11.39 ps (clock_to_output, girasol_rtu FF)
   CHECK fourstate PASS RTL: no unknown control output in 368 samples after reset
   CHECK vt PASS rtu_tile 0.3%, girasol_rtu 1.2%, block 0.3% (limit 25%)
   CHECK regfile PASS tile_regfile 1263.3 um2 in synthesis, 1779.5 um2 routed;
         worst read path +142.8 ps at SS (R1, u_regfile/read_slot_q[1] -> u_regfile/inverse[75])
   CHECK scan PASS 1 chains, lengths 4976, 4976 of 4976 flops on chains      (tile)
   CHECK scan FAIL verilator exited with 2                                     (top)
   CHECK idle-power PASS idle 28.34 mW is 9.5% of full load 296.87 mW (limit 15%,
         standard cells at TT; with the stack SRAM 10.5%, 31.43 of 299.97 mW, estimate)
   CHECK flat-timing FAIL hold fails by 1.2 ps at fast
         setup at slow: worst 2.5 ps, 0 violating endpoints; into tiles 186.9 ps, out of tiles 2.5 ps
         hold at fast: worst -1.2 ps, 1 violating endpoint; into tiles -1.2 ps, out of tiles 12.9 ps

The top's scan check stopped in Verilator's build: its hierarchical
makefile holds each block's verilation as one rule with two targets, which
``make -j`` ran twice at once, and the two runs wrote the same C++ header.
Commit ed4d899 verilates each block alone first. The check, run again on
P24's databases by hand (``scripts/check_scan.py --chains 17``, top and
tile final databases), passes:

.. code-block:: text

   CHECK scan PASS 17 chains, lengths 5565 (x7) 5563 5564 (x7) 5563 89,
         89118 of 89118 flops on chains

The four-state check on the routed netlists, which ``make signoff`` did not
run at 236aa5b (``NETLIST`` unset; commit cc30c26 sets it), was run by hand
on P24's top and tile netlists:

.. code-block:: text

   CHECK fourstate PASS netlist: no unknown control output in 368 samples after reset

Flat timing's one hold miss is ``quadrants[2].u_broadcast/tile_ld_ray[136]``
into ``tiles[11].u_tile/u_regfile/load_data[136]``, -1.234 ps at FF: the
broadcast register's clock arrives at 431.7 ps and the tile's register at
520.4 ps, and the path is an INVx8 and the tile's two input buffers.

4 The south port wires
======================

The two port wires over the slew limit leave M7. On P23's final routing
(the same as P24's):

* ``ray_data[200]``: pin at x = 349.392 um; the wire runs 16 um east on M2
  and 131 um up the channel between tiles 3 and 4 on M3, and back over
  the spine on M6 and M5 to its buffer at y = 138.9 um.
* ``ray_data[174]``: pin at x = 328.4 um; 26 um east on M4 at the die edge,
  up M7 in the same channel, then 35 um back west on M4 inside the spine.

The M7 track of ``ray_data[200]``'s pin passes within the minimum spacing of
24 M7 landings of the grid's via stacks from the M8 mesh to tile 3's M5
straps; that of ``ray_data[174]`` is clear of the grid, and its wire
follows the global router's guide, which already ran through the channel.
Of the 457 south port nets, 88 have more than 20 um of wire on M2 to M5 on
P23's final routing (``ray_ready`` 179 um, ``reg_wdata[14]`` 171 um,
``ray_data[203]`` 166 um among them), and 98 global-route guides span more
than 5 um across the edge. Global routing reports 5.3% use of M7 and no
overflow, so the cause of those guides was not found.

Commit 6941c94 places the south pins again once the grid is built, on the
2,100 of 2,882 M7 slots whose track no grid shape crosses from the die edge
to 16 um into the spine (``flow/scripts/top_pdn_pins.tcl``); pins move by
1.7 um on average, at most 3.7 um. This removes the cause of
``ray_data[200]``'s detour, not that of ``ray_data[174]``.

Commit be9df7f steps up the buffer or inverter that drives a pin still
over its limit after the fix stage's slew repair. On P23's ECO database
(the fix stage's repair session alone, two threads) both BUFx6f nets end at
BUFx8, and the misses go from 9 to 2, the two port wires.

5 Probes of the next flow
=========================

P25 and P26 run the top alone from synthesis to global route in clones of
their own, with P23's tile views, on four threads (the flow uses eight),
so their placement is not the one a ``make signoff`` gives:

.. code-block:: text

   run   commit    change                                  global route (after its setup repair)
   P23   b532e33   -                                       setup -30.3 ps, hold -55.2 ps, 0 overflow
   P25   cc30c26   south pins re-placed after the grid     setup -113.7 ps, hold -66.3 ps, 0 overflow
   P26   f4937a3   P25 and M8 at 5.4 um a net              setup -178.1 ps, hold -76.5 ps, 0 overflow

P25's worst setup paths at global route run from the reset synchroniser
to the tile enable flops beside the root clock gates
(``u_tile_clocks/enable[7]``, -113.7 ps; an OR4x2 drives 37 fF with a
383.6 ps slew): the placement differs from P23's, and these paths are not
the south ports. The top's synthesis, floorplan and grid take the new
pin step in 77 s. P25's guides for south port nets: 121 span more than
5 um across the edge (P23: 98).

P26 has P25's placement and tree (the same figures to the tree stage). The
denser M8 mesh takes 0.9% of global routing's M6 resources and 0.2% of
M7's. Read with OpenSTA on the global-route estimates (the level's SDC, a
session of its own), two endpoints fail setup: ``u_tile_clocks/enable[7]``
at -178.1 ps and ``enable[6]`` at -61.8 ps, both fed from the reset
synchroniser; the next worst endpoint is at +5.4 ps. On P25 the same
session read ``enable[7]`` at -113.7 ps. These one-cycle paths from the
reset synchroniser to the enable flops beside the sixteen root gates span
up to 350 um; on P23's placement they met timing. P26's guides for south
port nets: 107 span more than 5 um (P25: 121). The guides of
``ray_data[200]`` and ``ray_data[174]``, whose wires missed the slew limit
on P23 and P24, now run straight up M7 from their pins (x = 348.0 and
327.5 um) to their registers at the spine's edge (y = 138 um), where
P23's ran through the channel beside tile 3. P26 was then routed in detail
on 10 threads (section 7).


6 Flat timing
=============

The broadcast register's path into ``tiles[11].u_tile`` meets hold in the
top's own view and misses by 1.2 ps in flat timing, where the tile's
netlist and SPEF stand in for the view. Read with OpenSTA on P24's final
database and SPEF (the flow's libraries and the level's SDC, a session of
its own):

.. code-block:: text

   top's view   quadrants[2].u_broadcast/tile_ld_ray[136] -> tiles[11].u_tile/ld_ray[136]
                hold +9.8 ps at FF (the tile view's hold arc 122.2 ps)
                tiles[11].u_tile/ld_ray[105]: +8.9 ps
   flat         the same register -> tiles[11].u_tile/u_regfile/load_data[136]
                hold -1.2 ps at FF; load_data[105]: +0.2 ps

The view reads the pin 11 ps better than flat timing reads the register
behind it. Commit eddbd31 gives the fix stage 12 ps more hold margin at the tiles'
input pins (``FIX_TILE_HOLD_EXTRA`` in ``flow/girasol_rtu/eco.mk``, 15 ps in
all there). The fix stage's repair session alone on P23's ECO database
(two threads, in a folder of its own) then puts 8 delay cells in (P24: 3),
5 of them at tile pins, and ends at setup +3.4 ps and hold +3.2 ps as
before; with 8 ps, tried first, it put in 5, 2 at tile pins. The routing
of those cells and flat timing after it were not run. Why the view and
flat timing differ by 11 ps at this pin was not found.

7 P26 in detailed routing
=========================

P26's global route was routed in detail by the flow's stage on 10 threads
(the flow uses 14) in 78 minutes, from 33,323 violations after the first
pass to 0 after the seventh (6,136, 5,144, 182, 6, 6, 0). On that routing
(``5_2_route.odb``, written out as DEF and read by a short script of the
probe):

.. code-block:: text

   net              P23 final routing                         P26 first routing
   ray_data[200]    16 um M2, 131 um M3 in the channel, M6    137.9 um on M7, 0.2 um on M3
   ray_data[174]    M4 at the edge, M7 in the channel, M4     136.8 um on M7, 3.1 um below
   south port nets with over 20 um on M2 to M5:  88          98

The two wires that missed the slew limit now run on M7 from pin to
register. The detours of other south port nets through the channels
remain, and grow (``ray_data[168]`` 243 um, 142 um of it on M3), so the
pin step removes the cause found for ``ray_data[200]`` and not the general
one. Read with OpenSTA on the probe's own extraction of that routing (the
fix stage's via resistances, SPEF read at both corners, the level's SDC):

.. code-block:: text

   setup -109.2 ps, hold -89.6 ps (before the ECO and the fix stage)
   18 slew pins over 320 ps, worst wire17171/A 659.2 ps, then
   u_result_drain/wire3999/A 486.7 ps and wire5218/A 453.2 ps

Which nets those pins sit on was not read. The ECO, fix and sign-off stages
were not run on P26.

8 Open and next
===============

* IR drop: 2.11% against 2%; M8 at 5.4 um (f4937a3) is to be judged on a
  routed top.
* Electrical: 9 slew pins; on P26's first routing the two worst port wires
  run on M7 (section 7), and be9df7f is still to be judged on a routed top.
  The south port nets' detours through the channels on M2 to M5 (98 nets
  with over 20 um there on P26) are not explained; they are the next cause
  to find, at global route, before the next rebuild's routing.
* Flat timing: -1.2 ps hold at FF into one tile register.
* Throughput goal: 15.9928 tests per cycle after three attempts
  (``runs/throughput.rst``).
* None of 6941c94, be9df7f, cc30c26, ed4d899, f4937a3 or eddbd31 (the
  tile hold margin) has been through a whole ``make signoff``; the next clean rebuild
  is at the commit that holds them all.
