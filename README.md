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

![Routed top (run P23): sixteen tiles about the 84 um spine, stack SRAM at the centre](runs/girasol_rtu_p23_route.png)

## Status

The design is not signed off. Run P23 (`runs/top_p23.rst`) rebuilt both
levels from an empty build folder by `make -j3 signoff SIGNOFF_FLAGS=--record`
at commit 0e43e74 (its stages up to the top's ECO routing made at b532e33,
whose difference touches no input of theirs):

- `rtu_tile`: SIGNOFF PASS (27 checks).
- `girasol_rtu`: SIGNOFF FAIL. drc, lvs, routing, clocks and 15 more checks
  pass. Seven checks (rtl, structure, crossings, equiv, gatesim, power, ir)
  could not read the top's netlist (see the own checks below), and slack
  failed on its stale pending row. Setup and hold pass in both modes at every
  corner for the first time (+4.5 ps at SS, hold +3.2 ps at FF). The whole
  run's slack check failed only on its pending row, under which nothing
  failed any more; with that row removed, `signoff --only slack` passes
  (36 of 36 items).
  Open: electrical (9 slew pins over 320 ps at SS, worst 405.0 ps at the
  far end of the `ray_data[200]` port wire, 2 at TT, 1 at FF, no capacitance
  pin; causes in `runs/top_p23.rst`) and the
  throughput goal (15.9928 tests per cycle after three attempts,
  `runs/throughput.rst`).
- Own checks on P23: timing models, four-state reset, Vt mix and register
  file pass; the scan, idle-power and flat-timing checks could not read the
  top's netlist, where the fix stage had named nets `5_5_fix_hold_net_N`,
  which is no Verilog identifier. Commit a835d03 renames them; the fix stage
  and what follows it are to be run again.

One RTL change was made after the freeze at commit 6f7ed99: a `keep`
attribute that stops synthesis from merging the sixteen tile reset flops
(specification, section 15.1). Both levels are about twice their planned
cell counts (`runs/tile_size.rst`).

The table gives each target of the specification against the latest
measured figure, with its run. P23's figures come from commit 0e43e74;
older runs were recorded at 7bedf74 (T7), 83f7613 (P13), e04e844 (P14) and
9dcf183 (P17). Timing is at SS (0.63 V, 100 C) with 5% OCV derates and
27 ps setup uncertainty, and hold is the worst of SS and FF. Power and
IR-drop figures are estimates, because the stack SRAM has a typical-only
model.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock at SS, tile | 909 ps, WNS >= 0 | +15.5 ps (`signoff`, both modes, every corner) | T7, P18, P19, P23 |
| Hold, tile | >= 0 | +4.6 ps (`signoff`) | T7, P18, P19, P23 |
| Compute clock at SS, top | 909 ps, WNS >= 0 | +4.5 ps (`signoff`, both modes, every corner); P22: -105.2 ps, P21: -58.3 ps | P23 |
| Hold, top | >= 0 | +3.2 ps at FF (`signoff`); P21: -3.5 ps | P23 |
| Slew, capacitance, top | no pin over | 9 slew pins at SS (worst 405.0 ps, `ray_data[200]` port wire), 2 at TT, 1 at FF, no capacitance pin | P23 |
| Clock-pin slew | <= 60 ps at TT | `signoff` clocks pass; 59.8 ps at P21 | P23, P21 |
| Port registers about their mean | within 30 ps (sign-off 45.45 ps) | tile passes; top within sign-off's 45.45 ps (`signoff` clocks pass); P21: 38.5 ps, over the 30 ps plan | T7, P23, P21 |
| Tile insertion delay | 180 ps at SS | 198.8 to 272.3 ps (timing view, min and max) | T7 |
| Global-route overflow | 0 | tile 0, top 0 | T7, P23 |
| DRC, LVS, antennas | clean | tile: drc, lvs, routing pass, antenna not applicable; top: drc, lvs and routing pass (`signoff`) | T7, P23 |
| Static IR drop | <= 3% (1% tile, 2% top) | tile 0.11%, top passes `signoff` ir (P17; 1.51% on P13) | T7, P17 |
| Outline | tile <= 11,100 um2, top <= 254,200 um2 | 11,083 um2 (85.7 x 129.3 um), 254,113 um2 (737.6 x 344.5 um) | T7, P13 |
| Sustained throughput | >= 16.0 tests per cycle | 15.9928 | B1, `signoff` bench |
| Node acceptance to next request | <= 20 cycles | 18 cycles on every node | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff` mutants |
| Mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on the tile's own bench (96.7% and 95.0%); the release run passes | `signoff` mutants, P18 at 5fc1df6 |
| Tile cells | about 25,000 | 48,974 (synthesis), 52,806 routed | T7 |
| Top cells of its own | about 15,000 | 40,443 (synthesis), 51,615 routed | P13 |
| Tile utilization | 58% | 58.0% at the outline, 62% routed | T7 |
| SLVT share | <= 25% of cells | tile 0.3%, top 1.2%, block 0.3% (fill, decap and taps left out) | P23, `make check-vt` |
| Register file | reported | 1,263.3 um2 in synthesis, 1,779.5 um2 routed; worst read path +142.8 ps at SS, propagated clocks and SPEF (R1, `read_slot_q[1]` to `inverse[75]`) | P23, `make check-regfile` |
| Idle power | <= 15% of full load | 9.5% (28.19 of 296.18 mW, standard cells at TT, estimate; split in `runs/power.rst`); not read on P23, whose top netlist the check could not parse | T7, P14, `make check-idle-power` |
| Scan shift | every chain | tile: 1 chain of 4,976 flops passes (P23); top: not read on P23 (netlist names); P13: 17 chains, 89,103 flops pass | P23, P13, `make check-scan` |
| Four-state reset | no unknown control output | RTL passes (P23); routed netlists pass (P13, T7), not simulated on P23 | P23, P13, T7, `make check-fourstate` |
| Flat timing | passes | not read on P23 (netlist names); into the tiles: -23.9 ps (P13), +31.5 ps (P14); the P14 check fails on -9.4 ps setup and -3.0 ps hold inside the top (`runs/flat_timing.rst`) | P13, P14, `make check-flat-timing` |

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
