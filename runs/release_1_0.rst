.. ============================================================================
.. release_1_0.rst : release 1.0, its bars and verdicts
.. ============================================================================

=====================================
Release 1.0: verdicts, not released
=====================================

Release 1.0 is judged on the databases of run P24 (``runs/top_p24.rst``):
the build of ``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit 236aa5b,
on the build folder of run P23, the clean rebuild of both levels from an
empty folder (``runs/top_p23.rst``). The stages before the top's fix stage
are P23's, made at b532e33 and 0e43e74 from the same inputs; the fix stage
and everything after it were made at 236aa5b, and the fix stage repeated
P23's figures exactly.

The tile is released. The block is not: the top fails the release bars on
IR drop, slew and the throughput goal. Release 1.0 of ``girasol_rtu`` is
therefore not signed off, and no hand-off of this release is to be taken as
signed off.

1 Verdicts
==========

``signoff run signoff/NAME.toml --release`` with its own ``--out``
(``build/signoff_release/NAME``), on P24's databases:

.. code-block:: text

   rtu_tile     (-j 4)  SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros,
                        antenna, rebuilt, levels, faults
   girasol_rtu  (-j 6)  SIGNOFF FAIL girasol_rtu (not signed off): 27 passed; failed: ir,
                        electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The tile's release run passes ``record`` (15 of 15 figures as recorded);
the top's passes drc (3 of 3, 5,690 s on 518 windows), lvs, routing,
slack, mutants and ``record`` (22 of 22), and fails IR drop, electrical and
the throughput goal, which the release bars count as failures although
``signoff/pending`` lists them. The make run's own sign-off (no release
bars) ended:

.. code-block:: text

   rtu_tile     SIGNOFF PASS rtu_tile: 27 passed
   girasol_rtu  SIGNOFF FAIL girasol_rtu (not signed off): 26 passed; failed: ir;
                open: electrical, goals; not applicable: frozen, antenna, rebuilt,
                faults, record

2 Targets
=========

.. code-block:: text

   target                          specification          P24                                  verdict
   compute clock, tile             909 ps, WNS >= 0       +15.5 ps, hold +4.6 ps               met
   compute clock, top              909 ps, WNS >= 0       +4.5 ps, hold +3.2 ps (both modes,   met
                                                          every corner)
   slew and capacitance, top       320 ps at SS           9 slew pins, worst 405.0 ps          not met
   static IR drop                  1% tile, 2% top        tile 0.11%, top 2.11%                not met (top)
   drc, lvs, routing               clean                  pass at both levels                  met
   sustained throughput            16.0 tests per cycle   15.9928                              not met
   idle power                      <= 15% of full load    9.5% (estimate)                      met
   SLVT share                      <= 25%                 tile 0.3%, top 1.2%, block 0.3%      met
   outline                         11,100 / 254,200 um2   11,083 / 254,113 um2                 met
   coverage                        90%                    100% lines and branches              met
   mutants                         26 of 30, 14 of 20     top and tile pass                    met

3 Open, with figures and causes
===============================

* IR drop at the top, 2.11% at ``tiles[15].u_tile`` (limit 2%): each tile
  counts with the 17.25 mW of its own bench's ``traffic`` run, and its
  current enters its M5 straps at mid-height, 3.7 and 7.1 um from the
  nearest stacks of the mesh. M8 at 5.4 um a net (commit f4937a3) read
  1.26% on the floorplan and has not been through a routed run.
* Slew at SS: 9 pins, two of them the far ends of port wires that leave M7
  for the channels between the tiles (``ray_data[200]`` 405.0 ps,
  ``ray_data[174]`` 353.0 ps), seven on two BUFx6f nets 2 to 5 ps over.
  Commit 6941c94 (south pins on M7 tracks clear of the grid) put both
  worst port wires on M7 on probe P26's first routing, where 98 other
  south port nets still detour on M2 to M5; be9df7f (the fix stage's
  driver step) has not been through a routed run.
* Throughput: 15.9928 tests per cycle after three attempts
  (``runs/throughput.rst``); only a ninth packet slot, beyond the
  specification's eight, removed every slip in the loop model.
* Flat timing (own check): hold -1.2 ps at FF into ``tiles[11]``; commit
  eddbd31 gives the fix stage 12 ps more margin at tile pins, not yet routed.
* Surviving mutants, listed and not yet given better tests: on the top's
  bench, survivors 3, 10 and 28 (tile arithmetic: ``far_inexact``,
  ``any_nan``, the near-plane product), 21 (``u_ray_loader.u_ready.open_next``
  stuck at 1), 92 (``u_scheduler.stage[16]`` as the condition of
  ``decision_slot``), 104 (``u_stack.refill_valid``, ``pop_depth > 1``) and
  105 (``u_tile_clocks.enable[7]`` stuck at 1); on the tile's bench,
  survivors 13 (``above_minus_one`` of the far plane) and 99
  (``u_slab.any_nan``).

4 Views
=======

``make handoff`` in the same make run wrote 20 views and the comparison of
the Liberty models with STA, listed in ``build/handoff/manifest.csv`` with
their commit (236aa5b): for each level the GDS (the top's with the tile
merged; the SRAM's cell is empty, as its kit gives no layout), the LEF
abstract, Liberty models at SS, FF and TT, the netlist and the netlist with
supply pins, the SPEF (one RC corner serves all three) and the SDC of the
``func`` and ``shift`` modes. The manifest's run column reads ``unnamed``,
since make was given no ``HANDOFF_TILE_RUN`` or ``HANDOFF_TOP_RUN``; the
run is P24. The views are built by make and not committed.

5 Not run or not checked
========================

* The hand-off views were built by the same make run; their Liberty models
  were compared with STA on the routed databases (own check, worst
  -11.39 ps, clock to output of the top's FF model). The views were not
  read back by any tool of an integrator.
* Power and IR drop rest on the stack SRAM's typical-only model and are
  estimates.
* The commits after 236aa5b (section 3) were judged at most at floorplan,
  global route or a repair session; none was routed or signed off.
