.. ============================================================================
.. top_p22.rst : run P22, the fix stage on P21's final routing
.. ============================================================================

====================================================
Run P22: the fix stage on the final routing of P21
====================================================

P22 is P21's routed database (``runs/top_p21.rst``) taken through the new fix
stage of commit 55a7110 (``flow/scripts/top_fix.tcl``), then the final stage
and GDS, and judged by ``signoff run signoff/girasol_rtu.toml --only
slack,electrical -j 8`` with its own ``--out``. It is a probe on P21's
database, not a clean rebuild; the clocks, drc, lvs, routing and the other
checks were not run on it.

1 The fix stage
===============

The ECO repairs on the first routing's extraction, and the top is then
routed again whole, so what the final wires leave was found only by
sign-off (P21: setup -58.3 ps on 21 endpoints, hold -3.5 ps, output setup
-5.2 ps, 11 slew pins and one capacitance pin). The fix stage reads the
ECO's routed database with its own extraction (sign-off's via resistances)
and the level's SDC at SS and FF, and in order: downsizes hold cells
(HB4xp67 to HB1xp67, one step at a time) on setup misses while the worst
hold path through each stays at 3 ps or more; repairs slew and capacitance
(repair_design); puts the smallest delay cell that covers each hold miss in
front of its endpoint; repairs setup. It legalizes the changed cells alone,
routes their nets and their neighbours' again, and fills.

.. code-block:: text

   top fix: before, setup -58.1 ps, hold -3.3 ps, 12 slew and capacitance misses
            (sign-off on P21: -58.3 ps, -3.5 ps, 12 items)
   top fix: 23 setup misses, 21 hold cells downsized in 33 steps, setup -5.3 ps, hold -3.3 ps
   repair_design: 13 slew misses, 1 cell resized, 7 buffers
   top fix: hold rounds 7 + 1 cells, hold now +3.2 ps
   top fix: after repair, setup +3.4 ps, hold +3.2 ps (new nets without wires)
   top fix: 39 cells changed, 302 beside them, 550 nets to route

The repair session took 3.5 minutes with its extraction (15:35 to 15:39).
The routing (``top_eco_route.tcl``, 12 threads) took 32 minutes of
detailed routing and 48 with pin access and fill, and met no DRT-1231:

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7
   violations  2,484  205   152   3    2    1    1    0

2 Sign-off timing
=================

.. code-block:: text

                             P21                         P22
   setup/func/SS             -58.3 ps, 21 endpoints      -105.2 ps, 2 endpoints (ray_data[174], ray_data[210] -12.1 ps)
   output setup/func/SS      -5.2 ps at node_ready       passes
   hold (func, shift)        -3.5 ps at FF               +3.1 ps
   slew SS                   11 pins (worst 477.5 ps)    8 pins (worst 357.1 ps, wire19882/A)
   slew TT / FF              3 / 1 pins                  1 (323.9 ps, wire19882/A) / 0
   capacitance               1 pin (24.3 fF)             none
   slack items passed        32 of 36                    35 of 36
   electrical items passed   1 of 13                     9 of 13

The worst setup miss is the fix's own: repair_design put a BUFx2
(``wire19882``) at the end of the ``ray_data[174]`` port's wire (53.1 fF,
357 ps of slew at its input), and the hold round then put an HB4xp67
(``fix_hold_219884``) in front of ``load_ray[174]``, timed at 51 ps from
the cell table on a net without wires; routed, it takes 105.1 ps at SS with
56.6 ps of input slew. Its setup guard (the endpoint's slack at least the
cell's table delay and 20 ps) was met on that view.

3 Next
======

* Leave the port input nets out of the fix's slew repair, and size the
  hold round's cell on its delay with the new cell timed on an estimated
  wire (or cap the port endpoints at HB2xp67), checking setup after each
  insertion and taking the cell out where setup falls under the margin.
* The 8 slew pins at SS (quadrant 0 broadcast and the new port buffer) are
  read from sign-off's report; the fix's own count after repair_design
  (7) timed new nets without wires.
* A clean ``make signoff`` at the flow with the fix stage: the fix adds
  about 55 minutes to the top.
