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

![Routed top (run P21): sixteen tiles about the 84 um spine, stack SRAM at the centre](runs/girasol_rtu_p21_route.png)

## Status

The design is not signed off. The tile (`rtu_tile`) passes its whole
`signoff` run (`SIGNOFF PASS rtu_tile`: run T7, and again in the rebuilds P18
and P19), and its release run passes on its own bench. The top
(`girasol_rtu`) was last judged in run P21 (`runs/top_p21.rst`), by
`signoff --only slack,clocks,electrical` on a probe built on an earlier
run's placement: open on setup (-58.3 ps at SS, worst on south inputs), port hold
(-3.5 ps at FF, one input) and 11 slew pins, each listed with its figure and
cause in `signoff/pending`. P17 (`runs/top_p15.rst`) had read -105.3 ps,
-4.8 ps and 4 slew pins. Between them, no rebuild gave a routed top: the ECO's routing
stopped on DRT-1231 in P18 (`runs/top_p18.rst`), and in P19, with that
stop removed, its routing stalled at 8,763 violations after eight passes,
with 4,510 hold cells crowded at the west pins
(`runs/top_p19.rst`). Run P21 (`runs/top_p21.rst`) repairs hold with the
kit's delay cells, which cut the hold cells to a third (1,504 at the tree
stage, 707 in the ECO), and routes the whole top again after the ECO. The
throughput goal stays open after three attempts (15.9928 tests per cycle,
`runs/throughput.rst`). One RTL change was made after the freeze at commit
6f7ed99: a `keep` attribute that stops synthesis from merging the sixteen
tile reset flops (specification, section 15.1). Both levels are about twice
their planned cell counts (`runs/tile_size.rst`).

The table below gives each target of the specification against the latest
measured figure, with its run. The runs were recorded at commits 7bedf74
(T7), 83f7613 (P13) and e04e844 (P14); P17 was built by the flow of commit
9dcf183, P18 by that of c4c8f4f, P19's tile by that of 7a8fd9c, and P21's top by that of
3684f62 (its ECO routing prepared by a one-off session equal to that
commit's step; `runs/top_p21.rst`). Timing is at SS (0.63 V, 100 C) with 5%
OCV derates and 27 ps setup uncertainty, and hold is the worst of SS and FF.
Power and IR-drop figures are estimates, because the stack SRAM has a
typical-only model.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock at SS, tile | 909 ps, WNS >= 0 | +15.5 ps (`signoff`, both modes, every corner) | T7, P18, P19 |
| Hold, tile | >= 0 | +4.6 ps (`signoff`) | T7, P18, P19 |
| Compute clock at SS, top | 909 ps, WNS >= 0 | P22 (P21 with the fix stage): -105.2 ps on 2 south inputs, through a delay cell of the fix stage; P21: -58.3 ps on 21, output -5.2 ps at `node_ready` | P22, P21 |
| Hold, top | >= 0 | P22: +3.1 ps; P21: -3.5 ps at FF, 1 `ray_data` input | P22, P21 |
| Slew, capacitance, top | no pin over | P22: 8 slew pins at SS (worst 357.1 ps), 1 at TT, no capacitance pin; P21: 11 slew pins at SS, 1 capacitance pin | P22, P21 |
| Clock-pin slew | <= 60 ps at TT | 59.8 ps (`signoff` clocks pass); P17: 57.1 ps | P21, P17 |
| Port registers about their mean | within 30 ps (sign-off 45.45 ps) | tile passes; top 38.5 ps (over the 30 ps plan), within sign-off's 45.45 ps (`signoff` clocks pass); P17: 32.3 ps | T7, P21, P17 |
| Tile insertion delay | 180 ps at SS | 198.8 to 272.3 ps (timing view, min and max) | T7 |
| Global-route overflow | 0 | tile 0, top 0 | T7, P17, P18 |
| DRC, LVS, antennas | clean | tile: drc, lvs, routing pass, antenna not applicable; top: lvs passes (P17), drc passes with stock-block rules only (P13) | T7, P17, P13 |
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
| SLVT share | <= 25% of cells | tile 0.3%, top 0.7%, block 0.3% (fill, decap and taps left out) | T7, P14, `make check-vt` |
| Register file | reported | 1,263.3 um2 in synthesis, 1,779.5 um2 routed; worst read path +142.8 ps at SS, propagated clocks and SPEF (R1, `read_slot_q[1]` to `inverse[75]`) | T7, `make check-regfile` |
| Idle power | <= 15% of full load | 9.5% (28.19 of 296.18 mW, standard cells at TT, estimate); split in `runs/power.rst` | T7, P14, `make check-idle-power` |
| Scan shift | every chain | 17 chains, 89,103 flops pass | P13, T7, `make check-scan` |
| Four-state reset | no unknown control output | RTL and routed netlists pass | P13, T7, `make check-fourstate` |
| Flat timing | passes | into the tiles: -23.9 ps (P13), +31.5 ps (P14); the P14 check fails on -9.4 ps setup and -3.0 ps hold inside the top (`runs/flat_timing.rst`) | P13, P14, T7, `make check-flat-timing` |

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
