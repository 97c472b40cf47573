# Girasol-RTU

Girasol-RTU is the packet ray-box test array of a mobile GPU's ray traversal
unit. It tests a packet of 16 rays against the four children of one node of a
four-wide bounding-volume hierarchy every four cycles, which is sixteen
ray-box tests per cycle at 1.1 GHz. Sixteen hardened traversal tiles
(`rtu_tile`), each holding one ray of every packet in flight, sit in two rows
about a control spine (`girasol_rtu`) that holds the node input, packet
control, the 256x64 stack SRAM and the leaf, update, ray, result and register
ports. The design is ASAP7 SystemVerilog, implemented with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top (run P30, final stage): sixteen tiles about the 84 um spine, stack SRAM at the centre](runs/girasol_rtu_p30_route.png)

## Status

The design is not signed off. Two register-port defects at a reset were
repaired after the freeze (specification, sections 9.5 and 15.1, run P30).
A `clk` reset that meets an access before `reg_ack` rises now makes the
access wait for the end of the reset, and a `reg_clk` reset no longer
performs the pins that a resetting requester drives. The bench runs
`reset_access` and `reset_request` fail on the earlier RTL (e416d35) and
pass on the repaired one (`runs/top_p30.rst`, section 1). The tile is
unchanged.

- Run P30 (`runs/top_p30.rst`) lays out the repaired top. It was made
  whole, tile included, from an empty build folder by `make -j3 top-final`
  at 39200e8, and its stages from the ECO on again from ad26422 (the
  tree's spacing rule taken off eight clock nets under 3 um, which cleared
  the router marker that every earlier routing of P30 left) with the clock
  ECO of 40ba601 (scan flops that drive a slew miss step up a size). The
  rebuilt tile passes sign-off (SIGNOFF PASS, 28 checks, setup +15.5 ps,
  hold +4.6 ps). On the top, `signoff` at 40ba601 passes 27
  checks, among them slack (setup +3.3 ps at SS, hold +3.5 ps at FF), clocks,
  drc, lvs, routing, levels and gate simulation of the routed netlist (24 of
  24, the new reset tests included). It reads SIGNOFF FAIL on two:
  electrical failed only on its stale pending row, now removed (alone it then
  passes 13 of 13), and record compares with P28's figures in
  `runs/signoff.csv`. The throughput goal stays open. A whole run with
  `--record` after that removal has not been made. Of the own checks, all
  but flat timing pass; flat timing had not ended.

- At 029b56c the top bench passes 16 of 16 items (12 runs), mutants catch
  29 of 30 (17 of 20 in control logic), and coverage is 100% of lines and
  branches. Two hand mutants of the repair pass every bench run and are
  listed with their reasons in the specification, section 15.
- Run P28 (`runs/top_p28.rst`) is the last layout to go through `signoff`,
  on the RTL before this repair (from fabf595, its stages from the fix on
  at dca53e6, a23d70c and 5c0068d). Its top passed slack (setup +3.5 ps at
  SS, hold +2.8 ps at FF), clocks, drc, lvs, routing and gate simulation of
  the routed netlist; slew (one internal pin at 341.7 ps) and the
  throughput goal are open in `signoff/pending`, and `levels` failed
  because the tile's own run was redone beside it (it passed alone on the
  same GDS). Of the project's own checks on P28, flat timing passes and
  the idle-power check fails on a clock-gate activity that its capture
  does not hold (cause not found). `rtu_tile` passes sign-off (SIGNOFF
  PASS, 27 checks).
- Release 1.0 (`runs/release_1_0.rst`) was judged with `signoff run
  --release` on run P24's databases at commit 236aa5b: `rtu_tile` passes
  and `girasol_rtu` fails on IR drop, slew and the throughput goal, so the
  block is not released.

`signoff/pending` lists each open item with its cause. No ECO scripts or
patches of earlier layouts stand outside the build: every stage of P30 is
made by `make` from the committed files. Both levels are
about twice their planned cell counts (`runs/tile_size.rst`); the repaired
top synthesizes to 40,787 cells (P28: 40,799, P13: 40,443).

The table gives each target of the specification against the latest
measured figure, with its run. P30's top figures are `signoff` on its
final stage at 40ba601, on the repaired RTL. P28's top figures are of the layout after
its third fix round (5c0068d), on the RTL before the register-port repair;
P24's figures, of the RTL before the packet-control repair, come from
commit 236aa5b
(its stages before the fix stage from P23, at 0e43e74 and b532e33); older
runs were recorded at 7bedf74 (T7), 83f7613 (P13), e04e844 (P14) and
9dcf183 (P17). Timing is at SS (0.63 V, 100 C) with 5% OCV derates and
27 ps setup uncertainty, and hold is the worst of SS and FF. Power and
IR-drop figures are estimates, because the stack SRAM has a typical-only
model.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock at SS, tile | 909 ps, WNS >= 0 | +15.5 ps (`signoff`, both modes, every corner) | T7, P18, P19, P23, P30 |
| Hold, tile | >= 0 | +4.6 ps (`signoff`) | T7, P18, P19, P23, P30 |
| Compute clock at SS, top | 909 ps, WNS >= 0 | +3.3 ps (`signoff`, both modes, every corner); P28: +3.5 ps | P30 |
| Hold, top | >= 0 | +3.5 ps at FF (`signoff`); P28: +2.8 ps | P30 |
| Slew, capacitance, top | no pin over | none (`signoff` electrical, 13 of 13 with its stale pending row removed); P28: 1 slew pin at each corner | P30 |
| Clock-pin slew | <= 60 ps at TT | `signoff` clocks pass (16 of 16) | P28, P30 |
| Port registers about their mean | within 30 ps (sign-off 45.45 ps) | tile passes; top within sign-off's 45.45 ps (`signoff` clocks pass); P21: 38.5 ps, over the 30 ps plan | T7, P28, P21 |
| Tile insertion delay | 180 ps at SS | 198.8 to 272.3 ps (timing view, min and max) | T7 |
| Global-route overflow | 0 | tile 0, top 0 | T7, P28, P30 |
| DRC, LVS, antennas | clean | tile: drc, lvs, routing pass, antenna not applicable; top: drc, lvs and routing pass (`signoff`) | T7, P23, P24 |
| Static IR drop | <= 3% (1% tile, 2% top) | tile 0.14%; top 1.31% on VDD and 1.27% on VSS (`signoff` ir, each tile at 17.25 mW, estimate) | P27, P30 |
| Outline | tile <= 11,100 um2, top <= 254,200 um2 | 11,083 um2 (85.7 x 129.3 um), 254,113 um2 (737.6 x 344.5 um) | T7, P13 |
| Sustained throughput | >= 16.0 tests per cycle | 15.9928 | B1, `signoff` bench |
| Node acceptance to next request | <= 20 cycles | 18 cycles on every node | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 on the repaired RTL; 27 of 30, 18 of 20 in a second draw (`--seed 2`); the survivors are listed in the specification, section 15 | `signoff run --only bench,mutants,coverage` at 15742fe |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30 (one proved equivalent, one set aside), 19 of 20 on the tile's own bench | `signoff run --only bench,mutants,coverage` at 53966ba |
| Tile cells | about 25,000 | 48,974 (synthesis), 52,806 routed | T7 |
| Top cells of its own | about 15,000 | 40,443 (synthesis), 51,615 routed | P13 |
| Tile utilization | 58% | 58.0% at the outline, 62% routed | T7 |
| SLVT share | <= 25% of cells | tile 0.3%, top 1.2%, block 0.3% (fill, decap and taps left out) | P28, `make check-vt` |
| Register file | reported | 1,263.3 um2 in synthesis, 1,779.5 um2 routed; worst read path +142.8 ps at SS, propagated clocks and SPEF (R1, `read_slot_q[1]` to `inverse[75]`) | P24, `make check-regfile` |
| Idle power | <= 15% of full load | 9.6% (28.50 of 297.07 mW, standard cells at TT; 10.5% with the stack SRAM, estimate); the check fails: it reads 2.41e6 transitions per second at the output of root clock gate 7 in the idle capture, where the capture holds that gate's ENA and GCLK at 0 (cause not found, `runs/top_p28.rst`, section 10) | P28, `make check-idle-power` |
| Scan shift | every chain | tile: 1 chain of 4,976 flops passes; top: 17 chains, 89,186 of 89,186 flops pass | P28, `make check-scan` |
| Four-state reset | no unknown control output | RTL and the routed top and tile netlists pass | P28, `make check-fourstate` |
| Flat timing | passes | passes: setup +4.4 ps at SS, hold +2.8 ps at FF (+7.3 ps into the tiles, SRAM paths estimates); P24: hold -1.2 ps into `tiles[11]` | P28, `make check-flat-timing` |

Runs are listed in `runs/runs.rst`, with a record for each run that decided
something.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtu_tile.sv`, `tile_*`, `fp_*` are the tile, `girasol_rtu.sv` and `ctl_*` the top |
| `tb/` | self-checking top-level testbench with node cache, triangle unit, shader core and register requester models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hooks: outline, pins, power grid, scan swap and stitch, macro placement, clock tree, routing, ECO |
| `scripts/` | the project's own checks: floorplan, four-state reset, Vt mix, register file, scan shift, idle power, flat timing, timing models against STA |
| `signoff/` | `signoff` configuration for each level, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, layout pictures and report excerpts |

## Tools

The following must be installed: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. Nothing else is fetched.

## Test command

```
make ci
```

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the reference model's self-test, the tile flow through placement with
the floorplan and scan check, views of the placed tile and the top's
synthesis, and `signoff run --early` at both levels. It ends with one line
`ci: N passed, M failed`.

`make` builds both levels to GDS and writes the hand-off views
(`make handoff`, under `build/handoff/`). `make -j3 signoff` does the same and
runs `signoff` on each level as soon as it is built, and the project's own
scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. It takes about
six hours and runs outside CI. Other targets: `make tile-final`, `make top-final`,
`make images`, `make images-routed`, `make check-floorplan`,
`make own-checks` and `make check-scripts-fail` (each own script on its bad
input).
