.. ============================================================================
.. top_signoff.rst : top drc analysis of P12 and run P13 to sign-off
.. ============================================================================

==========================================
Run P13: the top rebuilt towards sign-off
==========================================

1 What P12's drc markers were
=============================

The drc check of P12's sign-off run (``runs/top_clock.rst``, section 7) was
stopped with 164 of its 518 windows judged. Its marker files
(``build/signoff/girasol_rtu/drc/window*.lyrdb``) were read again by rule,
by place and against the window each came from:

* 140,000 or so lie in rules that stock blocks break too, which the check
  lists and does not judge: the via arrays under the supply straps
  (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2: 100,314), and the
  kit's cells and their abutment (LIG.S.4-5, M1.S.2, V1.S.4, M4.S.5 and
  others). The signed-off tile (T7) has 17,367 markers of the same rules.
* All 780 markers of the other rules but one lie within 0.25 um of the edge
  of their window (the window's extent taken from its M3 and M2 shapes),
  where the window cuts cells and wires: GCUT.AUX.1 (409), M4.W.5 (298),
  M2.A.1 (26), V1.M2.EN.2 (13), M1.A.1 (11) and nine more. The tile's
  windows have such markers too and its drc passes.
* The one rule left is V6.S.1-2-3: 2,364 markers, 2,233 of them inside their
  windows, all in the M5-to-M8 via stacks of the top's grid. pdngen drew the
  32 nm V6 cuts two by two, 34 nm apart, where the kit's rule asks for 45 nm.

``flow/scripts/top_pdn.tcl`` now gives both M5-to-M8 connections
``-cut_pitch {0.08 0.08}``. In P13's floorplan database the stack vias are
``via6_7_120_1600_2_1_80_80`` and ``via7_8_120_1600_2_1_80_80``: two cuts
48 nm apart on the 120 nm strap.

2 Other changes since P12
=========================

* Scan: chain i now enters tile i at ``scan_in[i]`` and leaves it through its
  share of the top's ``clk`` flops (``flow/scripts/scan_stitch.tcl``). In
  P12 the share came first, so the tile's ``scan_in`` pin was driven by a
  top flop, against the RTL's port, and ``signoff`` equiv and rtl failed on
  the sixteen pins.
* ECO stage (``flow/scripts/top_eco.tcl``, hooked into ``eco.tcl``):

  - the level SDC is read on the routed extraction, so the port budgets count
    from the register that sign-off picks. P12's ECO read its budgets from
    the register picked at global route and saw -43.0 ps of hold where
    sign-off saw -50.6 ps;
  - the column chains are tuned again on the routed extraction, against the
    routed tile's insertion delay (235.5 ps against 253.3 ps in the early
    view);
  - each port register more than 20 ps from the port registers' mean
    arrival is hung on the nearest column-tree leaf, within 40 um, that
    reaches its registers at least 10 ps nearer the mean (at most four
    moves a leaf);
  - repair_design at 20% slew and capacitance margin on the routed wires;
  - after the flow's hold repair, each endpoint still within the hold
    margin gets one BUFx2 in front of its pin a round while its setup slack
    stays above 60 ps.

  Tried on P12's routed database before P13 reached it (no reroute): the
  chains lost 6 buffers (columns 1 to 4), repair_design repaired 2,499 slew
  and 2 capacitance misses (306 buffers, 2,229 resized), and the hold step
  cleared the 296 port-input misses (worst -53.2 ps) in five rounds with
  613 buffers. The port registers (960 on ``clk``) read 629.8 to 721.7 ps
  late at SS on P12's final database (mean 671.3 ps, 67 beyond 30 ps);
  after the chain step 42 lay beyond 20 ps of their mean, and after the
  leaf step 1 (moved pins counted on their old wires).
