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

![Routed top (run P13): sixteen tiles about the 84 um spine, stack SRAM at the centre](runs/girasol_rtu_route.png)

## Status

The RTL of both levels is complete at full size (`PACKETS` = 8) and frozen at
commit 6f7ed99. The benches reach 100% of lines and branches at both levels.
The tile (`rtu_tile`) is routed to GDS and signed off: its whole `signoff`
run ends `SIGNOFF PASS rtu_tile` with 26 checks passed (run T7,
`runs/signoff.csv`). The top (`girasol_rtu`) is routed to GDS with sixteen
tile copies and the stack SRAM, on a drawn clock trunk with one tap for each
tile column (specification 9.4), whose chains the ECO stage tunes again on
the routed extraction (run P13, `runs/top_signoff.rst`). Its `signoff` run on
P13 failed only on six rows of `signoff/pending` that no longer fail (equiv,
rtl, drc, exceptions, levels and record now pass; the rows are removed), and
stays open on
slew and capacitance (no slew repair on the routed wires), one clock pin's
slew at TT (62.1 ps of 60), a setup miss of 9.5 ps and hold misses up to
29.4 ps at port registers, and the throughput goal. Each open item stands with its figure and cause in
`signoff/pending`, and the block is not signed off. Run P14 (`runs/top_p14.rst`)
restarts the top at the tree stage with the fixes for those items: every
signal wire bounded at 100 um before the tree, clock drivers of slow clock
pins upsized after it, and the ECO's port budgets read after its chain step.
It routed with 0 overflow and 0 router violations, but its ECO routing
stopped twice on pins without access points (DRT-1231) and the third try
ended with 1,285 router violations, so P14 has no clean GDS and no whole
sign-off run, and the figures below are P13's. `make` now builds P14; P13 was built by
the flow as it stood at commit 83f7613. Sign-off's slack, clocks and
electrical checks alone on P14 (provisional) read 151 slew pins at SS
(worst 424.4 ps) and none over the capacitance limit, against P13's 2,659
and 7, and clock-pin slew passing at every corner, but setup -85.1 ps on 73
port inputs that the ECO's hold cells slowed and one port register 46.4 ps
from the mean (of 45.45). The shift-mode SDC now bounds `rst_n`
without hold; `signoff` slack alone on P13 with it reads shift-mode hold
-27.6 ps on `ray_data[78]`, where it read -29.4 ps on `rst_n`. Both levels are
about twice their planned cell counts (`runs/tile_size.rst`), and the
sustained throughput misses its goal by two slipped cycles in 4,418
(`runs/throughput.rst`).

The table below gives each target of the specification against the latest
measured figure and the run that made it. Timing is at SS (0.63 V, 100 C)
with 5% OCV derates and 27 ps setup uncertainty, and hold is the worst of SS
and FF. Power and IR-drop figures are estimates, because the stack SRAM has a
typical-only model.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock at SS, tile | 909 ps, WNS >= 0 | +15.5 ps routed (`signoff`, both modes and corners pass) | T7, `runs/signoff.csv` |
| Hold, tile | >= 0 | +4.6 ps (`signoff`) | T7, `runs/signoff.csv` |
| Compute clock at SS, top | 909 ps, WNS >= 0 | -9.5 ps at SS, one endpoint (`signoff`, input `ray_slot[2]` into the ray loader's slot register) | P13 |
| Hold, top | >= 0 | -27.6 ps at SS, -25.2 ps at FF (`signoff`, `ray_data` inputs into the ray loader, 7 and 21 endpoints); shift mode -29.4 ps at SS on `rst_n` in the whole run, and -27.6 ps on `ray_data[78]` with the present shift-mode SDC (`signoff` slack alone) | P13 |
| Tile insertion delay | 180 ps at SS | 198.8 to 272.3 ps (timing view, min and max), registers 223.1 to 284.7 ps | T7 |
| Port registers about their mean | within 30 ps | tile passes `signoff` clocks; top, routed: every one of 9,398 `clk` registers within 30 ps of the mean at SS (583.8 to 633.4 ps) and FF (373.0 to 405.8 ps), flow extraction | T7, P13 |
| Global-route overflow | 0 | tile 0; top 0 | T7, P13 |
| DRC, LVS, antennas, tile | clean | `signoff` drc, lvs and routing pass; antenna not applicable (the kit has no antenna rules) | T7, `runs/signoff.csv` |
| DRC, LVS, top | clean | `signoff` drc (518 of 2,590 windows drawn; 275,932 markers only in the 19 rules that stock blocks break too), lvs and routing pass | P13 |
| Static IR drop | <= 3% (1% tile, 2% top) | tile and top pass `signoff` ir (top sources: the 34 and 35 M9 pin shapes of VDD and VSS) | T7, P13 |
| Sustained throughput | >= 16.0 tests per cycle | 15.993 | B1, `signoff` bench |
| Node acceptance to next request | <= 20 cycles | 18 cycles on every node | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff` coverage |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff` mutants |
| Mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 with the tile-pin bench; 21 of 30 and 13 of 20 by the top bench alone | `signoff` mutants |
| Tile cells | about 25,000 | 48,974 (synthesis), 52,806 routed | T1, T7 |
| Top cells of its own | about 15,000 | 51,615 routed (fill, taps and macros aside) | P13 |
| Tile utilization | 58% | 58.0% at the outline, 62% routed | T3, T7 |
| Channels between tiles | <= 10 um | 7.18 um | P6 |
| SLVT share | <= 25% of cells | tile 0.6%, top 3.2%, block 0.7% | T7, P13, `make check-vt` |
| Register file by hierarchy | reported | 1,263.3 um2 routed, worst read path +633 ps (ideal clocks, routed tile) | `make check-regfile` |
| Idle power | <= 15% of full load | 10.3% (30.78 of 297.47 mW, routed tile and top with their parasitics, estimate) | T7, P13, `make check-idle-power` |
| Scan shift | every chain | 17 chains, 89,103 flops, pass (routed top and tile; each chain enters its tile first) | P13, T7, `make check-scan` |
| Four-state reset | no unknown control output | RTL pass; routed netlists of the top and the tile pass (368 samples) | P13, T7, `make check-fourstate` |
| Flat timing | both levels | routed netlists and SPEF, every tile copy: setup -23.9 ps at SS into the tiles (2 endpoints, TNS -38.3 ps), hold +2.5 ps at FF; port paths are false-pathed in the flat view | P13, T7, `make check-flat-timing` |

Runs are recorded in `runs/runs.rst`, with a record for each run that decided
something. The design is not signed off. The tile passes its whole
`signoff` run. The top's run on P13 (`runs/top_signoff.rst`) is open on slew
and capacitance, mostly on the quadrant broadcast nets, one clock pin's slew,
port timing and the throughput goal; those items stand in `signoff/pending`,
whose other rows its run showed passing and which are removed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtu_tile.sv`, `tile_*`, `fp_*` are the tile, `girasol_rtu.sv` and `ctl_*` the top |
| `tb/` | self-checking top-level testbench with node cache, triangle unit, shader core and register requester models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hooks: outline, pins, power grid, scan swap and stitch, macro placement, clock tree, routing, ECO |
| `scripts/` | the project's own checks: floorplan, four-state reset, Vt mix, register file, scan shift, idle power, flat timing |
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
(`make handoff`, under `build/handoff/`). `make signoff` does the same and then
runs `signoff` on both levels and the project's own scripts; it takes hours
and runs outside CI. Other targets: `make tile-final`, `make top-final`,
`make images`, `make images-routed`, `make check-floorplan`,
`make own-checks` and `make check-scripts-fail` (each own script on its bad
input).
