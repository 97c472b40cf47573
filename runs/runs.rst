.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=====================
Girasol-RTU run table
=====================

1 Runs
======

Each run that decided something is listed below, with its record. Timing is at
SS (0.63 V, 100 C) with 5% OCV derates and 27 ps setup uncertainty. Up to
placement the clocks are ideal and the database is read with placement
estimates. From the tree on the clocks are propagated, and routed figures are
read on the flow's extraction. Hold is the worst of both corners.

====  ==============  ===========  =========  ===========  ========  =========  ===========  ===============  ====================
Run   Level           Stage        WNS (ps)   TNS (ps)     Hold      Overflow   DRC          Area (um2)       Record
====  ==============  ===========  =========  ===========  ========  =========  ===========  ===============  ====================
T1    rtu_tile        synthesis    -11.9      -53          n/a       n/a        n/a          6,463 (cells)    tile_size.rst
T2    rtu_tile        3_place      -83.6      -16,971      n/a       n/a        n/a          6,298            tile_timing.rst
T3    rtu_tile        3_place      +4.8       0            n/a       n/a        n/a          6,250            tile_timing.rst
P1    girasol_rtu     3_place      -12,294    n/a          n/a       n/a        n/a          n/a              top_placement.rst
P2    girasol_rtu     3_place      -390.4     n/a          n/a       n/a        n/a          n/a              top_placement.rst
P3    girasol_rtu     3_place      -212.2     -8,622       -0.2      n/a        n/a          6,943            top_placement.rst
P4    girasol_rtu     3_place      +4.1       0            +11.2     n/a        n/a          7,068            top_placement.rst
T4    rtu_tile        4_cts        0.0        0            +11.8     n/a        n/a          n/a              tile_route.rst
T5    rtu_tile        5_1_grt      +4.0       0            n/a       0          n/a          n/a              tile_route.rst
T6    rtu_tile        6_final      +9.9       0            +2.2      0          0 (router)   6,817            tile_route.rst
P5    girasol_rtu     grt only     n/a        n/a          n/a       31,812     n/a          n/a              top_congestion.rst
P6    girasol_rtu     grt only     n/a        n/a          n/a       126        n/a          n/a              top_congestion.rst
P7    girasol_rtu     4_cts        -15.0      -457         +4.6      n/a        n/a          n/a              top_route.rst
P8    girasol_rtu     5_1_grt      -53.0      -3,612       -69.6     0          n/a          n/a              top_route.rst
T7    rtu_tile        6_final      +13.4      0            +4.6      0          0 (router)   6,824            tile_route.rst
P9    girasol_rtu     4_cts        -8.8       -104         +4.0      n/a        n/a          n/a              top_clock.rst
P10   girasol_rtu     5_1_grt      n/a        n/a          n/a       0          n/a          n/a              top_clock.rst
P11   girasol_rtu     5_2_route    n/a        n/a          n/a       0          stopped      n/a              top_clock.rst
P12   girasol_rtu     6_final      -9.9       n/a          -50.6     0          0 (router)   7,933            top_clock.rst
P13   girasol_rtu     6_final      -9.5       -9.5         -29.4     0          0 (signoff)  7,915            top_signoff.rst
P14   girasol_rtu     6_final      -85.1      n/a          -7.5      0          1,285 (ECO)  n/a              top_p14.rst
P15   girasol_rtu     5_1_grt      -57.8      -4,047       -40.7     0          n/a          n/a              top_p15.rst
P16   girasol_rtu     4_cts        -46.4      -217         +4.9      n/a        n/a          n/a              top_p15.rst
P17   girasol_rtu     5_1_grt      -99.9      -12,324      -66.5     0          n/a          n/a              top_p15.rst
P17   girasol_rtu     6_final      -105.3     -1,349       -4.8      0          0 (router)   n/a              top_p15.rst
P18   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p18.rst
P18   girasol_rtu     5_1_grt      -27.3      -77          -55.2     0          n/a          n/a              top_p18.rst
P18   girasol_rtu     5_4_eco      -7.8       n/a          +5.0      0          27509 (ECO)  n/a              top_p18.rst
P19   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p19.rst
P19   girasol_rtu     5_1_grt      -159.1     -1,411       -80.1     0          n/a          n/a              top_p19.rst
P19   girasol_rtu     5_4_eco      -124.6     -340         +5.0      GRT-0115   8,763 (ECO)  n/a              top_p19.rst
P20   girasol_rtu     4_cts        -3.8       -12          +4.9      n/a        n/a          n/a              top_p19.rst
P20   girasol_rtu     5_1_grt      -27.3      -77          -55.2     0          n/a          n/a              top_p19.rst
P21   girasol_rtu     4_cts        -3.8       -12          +4.7      n/a        n/a          n/a              top_p21.rst
P21   girasol_rtu     5_1_grt      -30.3      -562         -55.2     0          n/a          n/a              top_p21.rst
P21   girasol_rtu     5_4_eco      +0.3       0            +5.0      0          0 (router)   n/a              top_p21.rst
P21   girasol_rtu     6_final      -58.3      -423         -3.5      0          0 (router)   n/a              top_p21.rst
P22   girasol_rtu     6_final      -105.2     -117         +3.1      0          0 (router)   n/a              top_p22.rst
P23   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p23.rst
P23   girasol_rtu     5_1_grt      -30.3      -562         -55.2     0          n/a          n/a              top_p23.rst
P23   girasol_rtu     5_5_fix      +1.8       0            +3.3      0          0 (router)   n/a              top_p23.rst
P23   girasol_rtu     6_final      +4.5       0            +3.2      0          0 (signoff)  n/a              top_p23.rst
P24   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p24.rst
P24   girasol_rtu     5_5_fix      +1.8       0            +3.3      0          0 (router)   n/a              top_p24.rst
P24   girasol_rtu     6_final      +4.5       0            +3.2      0          0 (signoff)  n/a              top_p24.rst
P25   girasol_rtu     5_1_grt      -113.7     -511         -66.3     0          n/a          n/a              top_p24.rst
P26   girasol_rtu     5_1_grt      -178.1     -266         -76.5     0          n/a          n/a              top_p24.rst
P26   girasol_rtu     5_2_route    -109.2     n/a          -89.6     0          0 (router)   n/a              top_p24.rst
P27   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p27.rst
P27   girasol_rtu     5_1_grt      -178.1     -266         -76.5     0          n/a          n/a              top_p27.rst
P27   girasol_rtu     5_5_fix      -848.8     n/a          -2.3      0          0 (router)   n/a              top_p27.rst
P28   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p28.rst
P28   girasol_rtu     5_1_grt      -10.9      -132         -70.5     0          n/a          n/a              top_p28.rst
P28   girasol_rtu     5_4_eco      +0.6       0            +5.0      0          0 (router)   n/a              top_p28.rst
P28   girasol_rtu     5_5_fix      -33.9      n/a          +2.3      0          n/a          n/a              top_p28.rst
P28   girasol_rtu     5_6_fix      -54.3      n/a          +4.0      0          0 (router)   n/a              top_p28.rst
P28   girasol_rtu     fix 2        -45.9      -273.8       +4.0      0          0 (signoff)  9,473            top_p28.rst
P28   girasol_rtu     clock ECO    -9.7       -37.3        -12.9     0          n/a          n/a              top_p28.rst
P28   girasol_rtu     6_final      +3.5       0            +2.8      0          0 (signoff)  n/a              top_p28.rst
P30   rtu_tile        6_final      +15.5      0            +4.6      0          0 (signoff)  6,775            top_p30.rst
P30   girasol_rtu     5_1_grt      -53.9      -2,826       -68.9     0          n/a          n/a              top_p30.rst
P30   girasol_rtu     5_4_eco      -0.8       n/a          +0.1      0          0 (router)   n/a              top_p30.rst
P30   girasol_rtu     5_5_fix      -26.0      n/a          +2.5      0          0 (router)   n/a              top_p30.rst
P30   girasol_rtu     5_6_fix      +0.6       n/a          +3.5      0          0 (router)   n/a              top_p30.rst
P30   girasol_rtu     clock ECO    +0.6       n/a          +3.5      0          0 (router)   n/a              top_p30.rst
P30   girasol_rtu     5_8_fix      +3.6       n/a          -1.7      0          0 (router)   n/a              top_p30.rst
P30   girasol_rtu     6_final      +3.3       0            +3.5      0          0 (signoff)  9,511            top_p30.rst
B1    girasol_rtu     RTL bench    n/a        n/a          n/a       n/a        n/a          n/a              throughput.rst
====  ==============  ===========  =========  ===========  ========  =========  ===========  ===============  ====================

Hold is the worst hold slack with ideal clocks, read at the slow corner, until
a clock tree exists. Area is the placed standard-cell area of the level's own
cells (tiles and the SRAM excluded at the top). T1's area is the synthesized
cell area. The timing of P12 and P13 is sign-off's (``signoff`` slack, both
modes, every corner), not the flow's. P14's is sign-off's slack check alone,
on a final database whose ECO routing left 1,285 router violations
(provisional). P15 and P17 are read at global-route estimates with the SDC
read again, one corner a session. P15's first tree stage overflowed at global
route (2,435 at iteration 15) and was stopped. P16 is the flow's tree-stage
figure. P17's final row is sign-off's slack check (both modes, every corner),
with the router's count; drc was not run on it. P18 is the rebuild of both
levels from an empty build folder at commit c4c8f4f. Its tile row is
sign-off's whole run, and its top row is read at global-route estimates after the
setup repair there, with the SDC read again. Its ECO row (the make run
resumed at commit 5fc1df6) gives the ECO's own view before routing, which
times the nets it adds without wires, and the router's count after two
DRT-1231 stops and a retry in the same session; the top was not judged by
``signoff``. P19 rebuilds both levels on a new machine; its tile row is
sign-off's whole run, its top carries a first version of moving the
``node_valid`` registers to the pin (taken out after), and its ECO row is
the ECO's own view before routing; its incremental global routing ended
with congestion (GRT-0115, no count given), and its routing, in sessions of
its own, stood at 8,763 violations after eight passes and was stopped
there (``runs/top_p19.rst``). P20 is a probe of the top alone, through its
tree stage and global route at commit 4cac45a, recorded in
``runs/top_p19.rst``, section 4. P21 restarts the top at its tree stage on P20's
placement, with P19's routed tile, by the flow of commit 501954e (the
kit's delay cells for hold repair); its ECO row is the ECO's own view
before routing, with the router's count after the whole top was routed
again; its final row is sign-off's slack check (both modes, every
corner, ``--only slack,clocks,electrical``; ``runs/top_p21.rst``). P23 rebuilds both levels from an
empty build folder on a new machine by ``make -j3 signoff`` at commit
0e43e74 (its stages up to the top's ECO routing made at b532e33, whose
difference touches none of their inputs); its tile row is sign-off's whole
run, its 5_5_fix row the fix stage's extraction of its first round's
routing, and its final row sign-off's slack check (both modes, every
corner) from sign-off's whole run (``runs/top_p23.rst``). P24 runs the fix stage,
the final stage and ``signoff`` at both levels again on P23's build folder
at commit 236aa5b (fix-stage names that netlist readers accept); its figures
up to the fix stage are P23's, and its fix-stage figures equal P23's
(``runs/top_p24.rst``). P25 and P26 are probes of the top alone from
synthesis to global route on four threads with P23's tile views, at
commits cc30c26 (south pins re-placed after the grid) and f4937a3 (and M8
at 5.4 um a net), recorded in ``runs/top_p24.rst``, section 5. P27 rebuilds
both levels from an empty build folder by ``make -j3 signoff`` at commit
5ffee21; its tile row is sign-off's whole run, and its 5_5_fix row is the
fix stage's extraction of its first round's routing, read by the second
round (``runs/top_p27.rst``). P28 lays out the top again after the
packet-control repair, from an empty build folder by ``make -j3 signoff`` at
commit fabf595, whose layout 7a6471d rebuilds exactly; its 5_4_eco row is the
ECO's own view before routing with the router's count after it, and its
5_5_fix row the fix stage's extraction of the ECO's routing, and its
5_6_fix row the second round's extraction of the first round's routing,
both at dca53e6, which routes the scan-enable nets again in each round. Its
"fix 2" row is ``signoff`` on the second round's database (drc, lvs and
routing pass), its "clock ECO" row ``signoff`` on the database of
``top_clock_eco.tcl`` (a23d70c), stopped after slack, and its 6_final row
``signoff`` after the third fix round (5c0068d) (``runs/top_p28.rst``). P30 lays out the top
again after the register-port repair, tile included, from an empty build
folder by ``make -j3 top-final`` at 39200e8 (its marker stage from
687e95a); its tile row is sign-off's whole run, its 5_1_grt row the figures
after the global-route repair, and its 5_4_eco row the ECO's own view before
routing (setup after the port captures' clock delay cells, hold after its
hold rounds) with the router's count after the ECO's routing at ad26422. Its
5_5_fix, 5_6_fix and 5_8_fix rows are each fix round's extraction of the
routing before it, its "clock ECO" row that stage's own view on the second
round's extraction (40ba601), and its 6_final row ``signoff`` on the final stage (drc, lvs and routing pass)
(``runs/top_p30.rst``).
