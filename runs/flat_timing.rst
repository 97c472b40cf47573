.. ============================================================================
.. flat_timing.rst : flat against hierarchical timing into the tiles
.. ============================================================================

======================================================
Flat timing into the tiles: P13 and P14 with tile T7
======================================================

1 Measurement
=============

``make check-flat-timing`` times the top netlist and all sixteen tile copies
flat, each with its own SPEF, at SS for setup and at FF for hold, with port
paths set aside. The hierarchical view for comparison is the same top netlist,
SPEF and SDC with the tile's slow Liberty view (T7). Both were run on P13's
netlist and SS SPEF from its sign-off export, and on P14's final database.

=====================  ==========================  ===========================
Run (with tile T7)     Into the tiles, SS setup     Whole check
=====================  ==========================  ===========================
P13                    -23.9 ps (2 endpoints)       fails, setup into tiles
P14 (provisional)      +31.5 ps, FF hold +5.5 ps    fails, -9.4 ps setup at
                                                    ``gates[15]`` ICG enable and
                                                    -3.0 ps FF hold, both
                                                    inside the top
=====================  ==========================  ===========================

P14's database carries 1,285 router violations from its ECO routing, so its
figures are provisional. Its two misses are paths inside the top, and the
hierarchical view reads the enable path at -9.35 ps too.

2 Cause
=======

The two views were decomposed term by term on P13's worst paths into the
tiles (``tiles[0]`` ``up_tmax[10]`` and ``tiles[8]`` ``node_planes[98]``).
Launch clock, capture clock at the tile pin, CRPR and uncertainty agree within
1.7 ps. The difference lies in the tile's view:

====================================================  ==================
Term (flat minus hierarchical, P13)                    ps
====================================================  ==================
Data transition at the tile pin (1.2 to 1.5 ns)        +125 to +146
OCV derates on the tile's clock and data paths         +20 to +22
Clock transition at the tile clock pin                 -6 to -7
Edge choice and pin boundaries                         -10 to -26
====================================================  ==================

``write_timing_model`` writes each setup and hold arc as one value, measured
with the BUFx4 drive of the tile's SDC, so the view does not see the slew at
the pin. On P13 the quadrant broadcast nets (an INVx3 into 93 fF over four
tiles) brought 1.06 to 1.49 ns transitions to the tile pins, and the first
buffer inside the tile took 157 ps at that slew. The view also leaves out the
derates, which costs 12 to 16 ps a pin at SS.

The cause of P13's miss was therefore the slew on the broadcast nets, which
P13's electrical check also failed. It was fixed there, at the tree stage:
from P14 on, every signal wire is bounded at 100 um with slew and capacitance
margins (``flow/scripts/top_cts_pre.tcl``). Across 9,952 tile data pins the
median transition fell from 656 ps on P13 to 103 ps on P14, and flat setup
into the tiles went from -23.9 to +31.5 ps.

3 Open
======

The tile views remain blind to input slew and to the derates. A view whose
setup and hold arcs are tables over data and clock transition, measured with
the SDC's derates, agreed with flat timing within 1.3 ps on 18 paths of P13
and P14 in a trial outside the flow; it is not adopted. Until it is, the
flat check, not the hierarchical sign-off, is the judge of timing into the
tiles. Flat hold was compared on slack only, not term by term.
