#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py : idle against full-load power at TT
# ============================================================================
import argparse
import gzip
import hashlib
import re
import resource
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import MODELS, PLATFORM, PROJECT, CheckFailure, design_files, design_top, netlist_from, netlist_top, \
    require, run_check, run_openroad, run_tool, scratch, verilator_models

NAME = "idle-power"
IDLE_LIMIT = 15.0
TESTS_PER_NODE = 64

parser = argparse.ArgumentParser(description="Idle and workload power of the block's netlists at TT.")
parser.add_argument("netlists", nargs="+", help="top first, then the hardened level (.odb for placement estimates, or .v)")
parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("FILE", "OWNER"),
                    help="parasitics and what they belong to: '' for the top, the hardened level's module name")
parser.add_argument("--sdc", default=str(PROJECT / "constraints" / "girasol_rtu" / "func.sdc"), help="the top's SDC")
parser.add_argument("--captures", nargs=2, metavar=("WORKLOAD", "IDLE"),
                    help="activity captures of a single netlist to use in place of the bench runs")
parser.add_argument("--top", help="top module, if not the design's")
parser.add_argument("--scope", default="power_tb/bench/dut", help="the top's scope in the captures")
parser.add_argument("--slice-ns", type=float, default=400.0, help="length of each capture")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

BENCH_SCOPE = "power_tb.bench.dut"
REPLAY_SCOPE = "power_replay/dut"
SRAM_MASTER = "fakeram_256x64"
STARTED = time.monotonic()


def elapsed():
    return f"{time.monotonic() - STARTED:5.0f} s"


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE)}


def ordered(names):
    """Instance names in natural order (tiles[2] before tiles[10])."""
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def middle_slice(start, end):
    if end - start < arguments.slice_ns:
        raise CheckFailure(f"window {start:.0f} to {end:.0f} ns is shorter than the capture")
    centre = (start + end) / 2
    return centre - arguments.slice_ns / 2, centre + arguments.slice_ns / 2


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([.(){},;])")


def module_body(text, module):
    found = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise CheckFailure(f"module {module} is not in the netlist")
    return found.group(0)


def module_ports(body):
    """Ports in declaration order as (direction, name, width)."""
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body,
                                                re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def net_name(token):
    escaped, name, constant, _ = token
    return "\\" + escaped if escaped else name or constant


def reference(token, scope):
    """A net of the netlist as seen from the simulation's top, or a constant."""
    escaped, name, constant, _ = token
    if escaped:
        return f"{scope}.\\{escaped} "
    if name:
        return f"{scope}.{name}"
    return constant


def instances_of(text, master):
    """Instances of master as {instance: {port: [net tokens, first bit first]}}."""
    instances = {}
    pattern = rf"^\s*{re.escape(master)}\s+(\\\S+|\w+)\s*\((.*?)\);\s*$"
    for name, connections in re.findall(pattern, text, re.MULTILINE | re.DOTALL):
        tokens = TOKEN.findall(connections + " ")
        ports = {}
        index = 0
        while index < len(tokens):
            if tokens[index][3] != ".":
                index += 1
                continue
            port = tokens[index + 1][1]
            index += 3
            nets = []
            while tokens[index][3] != ")":
                if not tokens[index][3]:
                    nets.append(tokens[index])
                index += 1
            ports[port] = nets
        instances[name.lstrip("\\")] = ports
    return instances


def clock_gates(text):
    """Gated clock net to enable net of every clock-gate cell."""
    gates = {}
    for connections in re.findall(r"^\s*ICG\w+\s+(?:\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.MULTILINE | re.DOTALL):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections))
        if "GCLK" in pins and "ENA" in pins:
            gates[pins["GCLK"].strip()] = pins["ENA"].strip()
    return gates


class Level:
    """A hardened level as the top instantiates it."""

    def __init__(self, netlist, database, top_text):
        self.netlist = netlist
        self.database = database
        text = netlist.read_text(errors="replace")
        self.module = netlist_top(netlist)
        self.ports = module_ports(module_body(text, self.module))
        self.instances = instances_of(top_text, self.module)
        if not self.instances:
            raise CheckFailure(f"the top instantiates no {self.module}")
        gates = clock_gates(top_text)

        # The clock port is the one that a root clock gate drives.
        self.clock = None
        self.enables = {}
        for instance, ports in sorted(self.instances.items()):
            for port, nets in ports.items():
                if len(nets) == 1 and net_name(nets[0]) in gates:
                    self.clock = port
                    enable = gates[net_name(nets[0])]
                    self.enables[instance] = TOKEN.findall(enable + " ")[0]
            if instance not in self.enables:
                raise CheckFailure(f"no root clock gate drives {instance}")
        self.inputs = [port for port in self.ports if port[0] == "input" and port[1] != self.clock]
        self.outputs = [port for port in self.ports if port[0] == "output"]
        self.input_width = sum(width for _, _, width in self.inputs)
        self.output_width = sum(width for _, _, width in self.outputs)

    def pins(self, instance, ports):
        """Concatenation of an instance's nets for ports, and the mask of connected bits."""
        elements = []
        mask = []
        for _, port, width in ports:
            nets = self.instances[instance].get(port, [])
            if not nets:
                elements += ["1'b0"] * width
                mask += ["0"] * width
            elif len(nets) == width:
                elements += [reference(net, BENCH_SCOPE) for net in nets]
                mask += ["1"] * width
            else:
                raise CheckFailure(f"{instance} port {port} has {len(nets)} nets for {width} bits")
        return elements, "".join(mask)


# ----------------------------------------------------------------------------
# Generated simulation sources
# ----------------------------------------------------------------------------
def write_probe(path, level):
    """Records every tile's pins once per cycle for the replays."""
    lines = ["module power_probe;", ""]
    if level is None:
        path.write_text("\n".join(lines + ["endmodule", ""]))
        return
    names = ordered(level.instances)
    lines += [f"  localparam int TILES   = {len(names)};",
              f"  localparam int INPUTS  = {level.input_width};",
              f"  localparam int OUTPUTS = {level.output_width};",
              "",
              "  logic [INPUTS-1:0]  inputs  [TILES];",
              "  logic [OUTPUTS-1:0] outputs [TILES];",
              "  logic [TILES-1:0]   clocks;",
              "  logic [TILES-1:0]   enables;",
              ""]
    for index, name in enumerate(names):
        inputs, _ = level.pins(name, level.inputs)
        outputs, _ = level.pins(name, level.outputs)
        clock = level.instances[name][level.clock][0]
        lines += [f"  // {name}",
                  f"  assign clocks[{index}]  = {reference(clock, BENCH_SCOPE)};",
                  f"  assign enables[{index}] = {reference(level.enables[name], BENCH_SCOPE)};",
                  f"  assign inputs[{index}]  = {{{', '.join(inputs)}}};",
                  f"  assign outputs[{index}] = {{{', '.join(outputs)}}};",
                  ""]
    lines += ["  string record_dir;",
              "",
              "  for (genvar i = 0; i < TILES; i++) begin : tiles",
              "    int unsigned edges = 0;",
              "    int          file  = 0;",
              "",
              "    always @(posedge clocks[i])",
              "      edges <= edges + 1;",
              "",
              "    // first sample before the first clock edge, then one on every falling edge",
              "    initial begin",
              "      if ($value$plusargs(\"record_dir=%s\", record_dir)) begin",
              "        file = $fopen($sformatf(\"%s/tile%0d.rec\", record_dir, i), \"w\");",
              "        if (file == 0)",
              "          $fatal(1, \"power_probe: cannot write to %s\", record_dir);",
              "        #0.01 #(power_tb.bench.period_ns / 4.0);",
              "        $fwrite(file, \"%0.3f %0d %0d %h %h\\n\", $realtime, edges, enables[i], inputs[i], outputs[i]);",
              "      end",
              "    end",
              "",
              "    always @(negedge power_tb.bench.clk)",
              "      if (file != 0)",
              "        $fwrite(file, \"%0.3f %0d %0d %h %h\\n\", $realtime, edges, enables[i], inputs[i], outputs[i]);",
              "  end",
              "",
              "endmodule",
              ""]
    path.write_text("\n".join(lines))


def write_replay(path, level):
    """Drives one tile netlist from a record and checks its outputs against it."""
    connections = []
    position = level.input_width
    for _, port, width in level.inputs:
        position -= width
        connections.append(f"    .{port} (inputs[{position + width - 1}:{position}])")
    position = level.output_width
    for _, port, width in level.outputs:
        position -= width
        connections.append(f"    .{port} (outputs[{position + width - 1}:{position}])")
    connections.append(f"    .{level.clock} (tile_clk)")
    masks = [level.pins(name, level.outputs)[1] for name in level.instances]
    mask = "".join("1" if all(bits) else "0" for bits in zip(*[[bit == "1" for bit in mask] for mask in masks]))
    lines = [
        "module power_replay;",
        "",
        f"  localparam int INPUTS  = {level.input_width};",
        f"  localparam int OUTPUTS = {level.output_width};",
        f"  localparam logic [OUTPUTS-1:0] COMPARED = {level.output_width}'b{mask};",
        "",
        "  // clock as in the bench, gated while it is low",
        "  real  period_ns;",
        "  real  high_ns;",
        "  logic clk  = 1'b0;",
        "  logic gate = 1'b0;",
        "  wire  tile_clk = clk & gate;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"period_ns=%f\", period_ns))",
        "      period_ns = 0.909;",
        "    high_ns = $floor(period_ns * 500.0) / 1000.0;",
        "    forever begin",
        "      #(period_ns - high_ns) clk = 1'b1;",
        "      #(high_ns) clk = 1'b0;",
        "    end",
        "  end",
        "",
        "  logic [INPUTS-1:0]  inputs = '0;",
        "  wire  [OUTPUTS-1:0] outputs;",
        "",
        f"  {level.module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // record lines: time, clock edges so far, gate enable, inputs, outputs",
        "  int                 file;",
        "  real                line_time;",
        "  int unsigned        line_edges;",
        "  int unsigned        last_edges = 0;",
        "  int                 line_enable;",
        "  logic [INPUTS-1:0]  line_inputs;",
        "  logic [OUTPUTS-1:0] line_outputs;",
        "  int                 cycles     = 0;",
        "  int                 mismatches = 0;",
        "",
        "  function automatic logic read_line();",
        "    return $fscanf(file, \"%f %d %d %h %h\\n\", line_time, line_edges, line_enable, line_inputs,",
        "                   line_outputs) == 5;",
        "  endfunction",
        "",
        "  task automatic report();",
        "    $display(\"REPLAY cycles %0d mismatches %0d\", cycles, mismatches);",
        "  endtask",
        "",
        "  // The clock edge after each line opens the gate only if the record shows it.",
        "  initial begin",
        "    string record;",
        "    if (!$value$plusargs(\"record=%s\", record))",
        "      $fatal(1, \"power_replay: no +record\");",
        "    file = $fopen(record, \"r\");",
        "    if (file == 0)",
        "      $fatal(1, \"power_replay: cannot read %s\", record);",
        "    #0.01 #(period_ns / 4.0);",
        "    if (!read_line())",
        "      $fatal(1, \"power_replay: empty record\");",
        "    inputs = line_inputs;",
        "    last_edges = line_edges;",
        "    if (!read_line())",
        "      $fatal(1, \"power_replay: record of one line\");",
        "    gate = line_edges != last_edges;",
        "    forever begin",
        "      @(negedge clk);",
        "      cycles++;",
        "      if (line_edges - last_edges > 1)",
        "        $fatal(1, \"power_replay: %0d clock edges in one cycle at %0.3f ns\", line_edges - last_edges, line_time);",
        "      if ((outputs & COMPARED) !== (line_outputs & COMPARED)) begin",
        "        if (mismatches < 5)",
        "          $display(\"MISMATCH %0.3f ns: outputs %h, recorded %h\", $realtime, outputs & COMPARED,",
        "                   line_outputs & COMPARED);",
        "        mismatches++;",
        "      end",
        "      inputs = line_inputs;",
        "      last_edges = line_edges;",
        "      if (!read_line()) begin",
        "        report();",
        "        $finish;",
        "      end",
        "      gate = line_edges != last_edges;",
        "    end",
        "  end",
        "",
        "  // one dump window in ns, and the run ends with it",
        "  string dump_file;",
        "  real   dump_start_ns;",
        "  real   dump_end_ns;",
        "",
        "  initial begin",
        "    if ($value$plusargs(\"dump_file=%s\", dump_file)) begin",
        "      if (!$value$plusargs(\"dump_start_ns=%f\", dump_start_ns) || !$value$plusargs(\"dump_end_ns=%f\", dump_end_ns))",
        "        $fatal(1, \"power_replay: dump_file needs dump_start_ns and dump_end_ns\");",
        "      #(dump_start_ns);",
        "      $dumpfile(dump_file);",
        "      $dumpvars(0, dut);",
        "      #(dump_end_ns - dump_start_ns);",
        "      $dumpflush;",
        "      report();",
        "      $display(\"DUMPED %0.3f %0.3f\", dump_start_ns, $realtime);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
        ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------------------
def wire_lines(netlist, module):
    """First and last line of the wire declarations that follow a module's ports."""
    lines = netlist.read_text(errors="replace").splitlines()
    start = next(number for number, line in enumerate(lines) if re.match(rf"\s*module\s+{re.escape(module)}\b", line))
    first = last = None
    for number in range(start + 1, len(lines)):
        if re.match(r"\s*wire\b", lines[number]):
            first = first or number + 1
            last = number + 1
        elif first or re.match(r"\s*\w+\s+\\?\S+\s*\(", lines[number]):
            break
    if first is None:
        raise CheckFailure(f"no wire declarations in {netlist}")
    return first, last


def build(folder, top, sources, config, jobs, blocks=()):
    """A Verilator binary, reused while its sources and options are unchanged.

    The C++ is compiled without optimization. A gate-level netlist gives some
    50 MB of it: the top with its tile block took 14 minutes at the default -Os
    and takes about 5 at -O0, while a workload run grows from 20 s to 50 s.
    """
    folder.mkdir(parents=True, exist_ok=True)
    control = folder / "build.vlt"
    control.write_text("`verilator_config\n" + "\n".join(config) + "\n")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "simulation", "-j", str(jobs),
               "--trace-vcd", "--trace-underscore", "-CFLAGS", "-O0"]
    if blocks:
        command += ["--hierarchical"]
    command += [str(control)] + [str(source) for source in sources]

    # The gate-level builds take minutes, so an unchanged one is kept.
    digest = hashlib.sha256(" ".join(command).encode())
    for source in [control, *sources]:
        digest.update(Path(source).read_bytes())
    stamp = folder / "build.stamp"
    binary = folder / "obj" / "simulation"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"{elapsed()}  {top}: unchanged, build reused")
        return binary
    stamp.unlink(missing_ok=True)
    begun = time.monotonic()
    run_tool(command, folder / "verilator.log", arguments.timeout)
    stamp.write_text(digest.hexdigest())
    print(f"{elapsed()}  {top}: built in {time.monotonic() - begun:.0f} s")
    return binary


def run_simulation(binary, plusargs, log):
    return run_tool([str(binary), *plusargs], log, arguments.timeout)


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def read_record(path):
    """(time, clock edges so far, gate enable, inputs) of every record line."""
    samples = []
    with open(path) as record:
        for line in record:
            fields = line.split(" ")
            samples.append((float(fields[0]), int(fields[1]), int(fields[2]), fields[3]))
    if len(samples) < 2:
        raise CheckFailure(f"record {path} is empty")
    return samples


def window_counts(samples, first, last):
    """Clock edges, cycles with the gate enable high, cycles with new inputs, and cycles within (first, last]."""
    inside = [sample for sample in samples if first < sample[0] <= last]
    before = [sample for sample in samples if sample[0] <= first]
    if not inside or not before:
        raise CheckFailure(f"a record does not cover {first:.0f} to {last:.0f} ns")
    changes = sum(current[3] != previous[3] for previous, current in zip([before[-1]] + inside, inside))
    return inside[-1][1] - before[-1][1], sum(sample[2] for sample in inside), changes, len(inside)


def window_traffic(text, capture, log):
    """Port traffic that power_tb counted in a capture window."""
    found = re.search(r"^WINDOW((?: \w+ \d+)+)$", text, re.MULTILINE)
    if not found:
        raise CheckFailure(f"the {capture} capture printed no WINDOW line, log {log}")
    fields = found.group(1).split()
    counts = {name: int(value) for name, value in zip(fields[::2], fields[1::2])}
    missing = {"cycles", "nodes", "transfers", "busy", "reg_cycles"} - set(counts)
    if missing:
        raise CheckFailure(f"the {capture} WINDOW line has no {', '.join(sorted(missing))}, log {log}")
    return counts


def capture_activity(work, top_netlist, level):
    """Workload and idle captures of the top, and of every tile by replay."""
    (work / "models").mkdir(exist_ok=True)
    models = verilator_models(work / "models", trace_outputs=True)
    sram = MODELS / "fakeram_256x64.v"
    require(sram)
    top_module = netlist_top(top_netlist)

    # top: the bench on the netlists, tiles as hierarchical blocks that are not traced
    probe = work / "power_probe.sv"
    write_probe(probe, level)
    bench = [PROJECT / "scripts" / "power_tb.sv", probe, *map(Path, design_files("bench"))]
    # Only cell pins and ports annotate a capture, so nets stay out of it. Lines
    # that instantiate a cell must stay traced, because an untraced instance
    # takes everything below it out of the dump.
    first, last = wire_lines(top_netlist, top_module)
    config = [f'tracing_off -file "{probe}"', f'tracing_off -file "{top_netlist}" -lines {first}-{last}']
    blocks = []
    sources = [*bench, top_netlist]
    if level:
        blocks = [level.module]
        config += [f'hier_block -module "{level.module}"', f'tracing_off -file "{level.netlist}"']
        sources.append(level.netlist)
    sources += [Path(model) for model in models] + [sram]

    # replay: one tile netlist with every cell output traced
    replay = None
    if level:
        harness = work / "power_replay.sv"
        write_replay(harness, level)
        first, last = wire_lines(level.netlist, level.module)
        replay_config = [f'tracing_off -file "{level.netlist}" -lines {first}-{last}']
        replay_sources = [harness, level.netlist, *map(Path, models)]

    simulation = build(work / "top", "power_tb", sources, config, arguments.jobs, blocks)
    if level:
        replay = build(work / "replay", "power_replay", replay_sources, replay_config, arguments.jobs)

    # The workload run gives the steady-state window and the tile records, and
    # the idle run of its own gives the idle capture with its records.
    records = {capture: work / f"records_{capture}" for capture in ("workload", "idle")}
    for folder in records.values():
        folder.mkdir(exist_ok=True)
        for old in folder.glob("*.rec"):
            old.unlink()
    idle_vcd = work / "idle.vcd"
    runs = [(["+test=workload", f"+record_dir={records['workload']}"], work / "workload.log"),
            (["+test=workload", "+idle_run", f"+record_dir={records['idle']}", f"+dump_file={idle_vcd}",
              f"+dump_ns={arguments.slice_ns:.3f}"], work / "idle_dump.log")]
    with ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
        workload_text, idle_text = pool.map(lambda run: run_simulation(simulation, *run), runs)

    if not re.search(r"^BENCH PASS$", workload_text, re.MULTILINE):
        raise CheckFailure(f"the workload run did not pass on the netlist, log {work / 'workload.log'}")
    window = figures(workload_text)
    for name in ("window_start_ns", "window_end_ns", "tests_per_cycle"):
        if name not in window:
            raise CheckFailure(f"the workload run printed no FIGURE {name}")
    idle_window = re.search(r"^DUMPED (\S+) (\S+)$", idle_text, re.MULTILINE)
    if not idle_window or not idle_vcd.is_file():
        raise CheckFailure(f"the idle run did not reach the end of its window, log {work / 'idle_dump.log'}")
    slices = {"workload": middle_slice(window["window_start_ns"], window["window_end_ns"]),
              "idle": tuple(map(float, idle_window.groups()))}
    print(f"{elapsed()}  workload run passed, {window['tests_per_cycle']:.4f} tests per cycle from "
          f"{window['window_start_ns']:.0f} to {window['window_end_ns']:.0f} ns; idle run captured from "
          f"{slices['idle'][0]:.0f} to {slices['idle'][1]:.0f} ns")

    # idle must be idle: no clock edge and no gate enable in any tile
    if level:
        names = ordered(level.instances)
        paths = {capture: {name: folder / f"tile{index}.rec" for index, name in enumerate(names)}
                 for capture, folder in records.items()}
        require(*paths["workload"].values(), *paths["idle"].values())
        busy = []
        duties = []
        changing = []
        for name in names:
            edges, enabled, changes, cycles = window_counts(read_record(paths["idle"][name]), *slices["idle"])
            if edges or enabled:
                busy.append(f"{name} ({edges} clock edges, gate enabled in {enabled} cycles)")
            if changes:
                changing.append(name)
            edges, enabled, changes, cycles = window_counts(read_record(paths["workload"][name]),
                                                            *slices["workload"])
            duties.append(100.0 * edges / cycles)
        if busy:
            raise CheckFailure("the idle capture is not idle: " + ", ".join(busy))
        print(f"{elapsed()}  idle capture: every root clock gate off, all {len(names)} tile clocks stopped, "
              f"{len(names) - len(changing)} tiles with static inputs; workload capture: tile clocks run in "
              f"{min(duties):.0f}% to {max(duties):.0f}% of cycles")

    # workload capture and tile replays, run in parallel
    (work / "tiles").mkdir(exist_ok=True)
    first, last = slices["workload"]
    vcd = work / "workload.vcd"
    tasks = [("top", "workload", None, simulation,
              ["+test=workload", f"+dump_file={vcd}", f"+dump_start_ns={first:.3f}", f"+dump_end_ns={last:.3f}"],
              work / "workload_dump.log", vcd)]
    if level:
        for index, name in enumerate(names):
            for capture, (first, last) in slices.items():
                vcd = work / "tiles" / f"tile{index}_{capture}.vcd"
                plusargs = [f"+record={paths[capture][name]}", f"+dump_file={vcd}", f"+dump_start_ns={first:.3f}",
                            f"+dump_end_ns={last:.3f}"]
                tasks.append(("tile", capture, name, replay, plusargs, work / "tiles" / f"tile{index}_{capture}.log",
                              vcd))

    def dump(task):
        kind, capture, name, binary, plusargs, log, vcd = task
        text = run_simulation(binary, plusargs, log)
        if not re.search(r"^DUMPED ", text, re.MULTILINE):
            raise CheckFailure(f"the {capture} capture did not reach the end of its window, log {log}")
        require(vcd)
        return text

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outputs = list(pool.map(dump, tasks))

    traffic = {"idle": window_traffic(idle_text, "idle", work / "idle_dump.log")}
    tiles = {}
    for (kind, capture, name, _, _, log, vcd), text in zip(tasks, outputs):
        if kind == "top":
            traffic[capture] = window_traffic(text, capture, log)
        else:
            found = re.search(r"^REPLAY cycles (\d+) mismatches (\d+)$", text, re.MULTILINE)
            if not found or int(found.group(1)) == 0:
                raise CheckFailure(f"the replay of {name} printed no result, log {log}")
            if int(found.group(2)):
                raise CheckFailure(f"the replay of {name} differs from the tile in the bench in "
                                   f"{found.group(2)} cycles, log {log}")
            tiles.setdefault(name, {})[capture] = vcd

    # idle: clocks running, no packet in flight, register port quiet
    workload = traffic["workload"]
    idle = traffic["idle"]
    if workload["nodes"] == 0:
        raise CheckFailure("no node was accepted in the workload capture")
    if idle["cycles"] == 0 or idle["reg_cycles"] == 0:
        raise CheckFailure(f"a clock stood still in the idle capture ({idle['cycles']} clk and "
                           f"{idle['reg_cycles']} reg_clk cycles)")
    if idle["transfers"] or idle["busy"]:
        raise CheckFailure(f"the idle capture is not idle: {idle['transfers']} port transfers, "
                           f"{idle['busy']} cycles with a packet in flight")
    print(f"{elapsed()}  captures of {arguments.slice_ns:.0f} ns: workload "
          f"{TESTS_PER_NODE * workload['nodes'] / workload['cycles']:.2f} tests per cycle ({workload['nodes']} nodes "
          f"in {workload['cycles']} cycles); idle {idle['cycles']} clk and {idle['reg_cycles']} reg_clk cycles "
          "without a packet or a port transfer"
          + (f"; {sum(len(captures) for captures in tiles.values())} tile replays match the bench in every cycle"
             if level else ""))
    captures = {"workload": work / "workload.vcd", "idle": idle_vcd}
    for vcd in [*captures.values(), *(path for paths in tiles.values() for path in paths.values())]:
        rename_hash_codes(vcd)
    return captures, tiles


def rename_hash_codes(vcd):
    """Rename the identifier codes of a capture that begin with '#'.

    OpenSTA's read_vcd takes a token that begins with '#' for a time, so the
    vector or real value of such a code ('r1443.987 #K$' in the bench's
    dump_end_ns) stopped it with 'stoll'. Every use of such a code is renamed,
    in the declarations and in the value changes alike, to a code that the
    capture does not use.
    """
    lines = vcd.read_text(encoding="latin-1").split("\n")
    codes = set()
    end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["$var"]:
            if len(words) < 5:
                raise CheckFailure(f"{vcd}:{number + 1}: unparsed declaration {line!r}")
            codes.add(words[3])
        elif "$enddefinitions" in words:
            end = number
            break
    if end is None:
        raise CheckFailure(f"{vcd}: no $enddefinitions")
    renamed = {}
    for code in sorted(code for code in codes if code.startswith("#")):
        candidate = "~~~~" + code
        if candidate in codes:
            raise CheckFailure(f"{vcd}: no free code for {code}")
        renamed[code] = candidate
    if not renamed:
        return 0
    for number, line in enumerate(lines):
        if number < end:
            words = line.split()
            if words[:1] == ["$var"] and words[3] in renamed:
                words[3] = renamed[words[3]]
                lines[number] = line[:len(line) - len(line.lstrip())] + " ".join(words)
        elif line[:1] in "bBrR":
            value, _, code = line.partition(" ")
            if code in renamed:
                lines[number] = f"{value} {renamed[code]}"
        elif line[:1] in "01xXzZ" and line[1:] in renamed:
            lines[number] = line[0] + renamed[line[1:]]
    vcd.write_text("\n".join(lines), encoding="latin-1")
    return len(renamed)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def typical_libraries():
    libraries = sorted(str(library) for library in (PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_*VT_TT_nldm_*.lib*")
                       if "FAKE" not in library.name)
    if not libraries:
        raise CheckFailure(f"no typical Liberty in {PLATFORM / 'lib' / 'NLDM'}")
    return libraries + [str(PLATFORM / "lib" / "NLDM" / f"{SRAM_MASTER}.lib")]


def without_arcs(source, target):
    """A copy of a macro's Liberty view without its timing groups.

    OpenSTA spreads activity only from inputs and register outputs, so the
    outputs of a macro's clock arcs never pass on their activity, and the
    logic that they drive is left at zero. Without arcs the outputs start the
    spread, with their capture values where the capture has them.
    """
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as library:
        text = library.read()
    kept = []
    position = 0
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        depth = 0
        end = found.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        kept.append(text[position:found.start()])
        position = end
    kept.append(text[position:])
    target.write_text("".join(kept))
    return str(target)


def check_view_stage(view, source):
    """The flow rewrites a level's views at every stage in the database's folder,
    so a view written after a later stage's database belongs to that stage."""
    found = re.match(r"(\d+)_", source.name)
    if not found:
        return
    for later in source.parent.glob("*.odb"):
        stage = re.match(r"(\d+)_", later.name)
        if stage and int(stage.group(1)) > int(found.group(1)) and later.stat().st_mtime <= view.stat().st_mtime:
            raise CheckFailure(f"{view.name} was written after {later.name}, so it does not describe {source.name}")


def supply_voltage(library):
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as text:
        for line in text:
            found = re.search(r"nom_voltage\s*:\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    raise CheckFailure(f"no nom_voltage in {library}")


def power_session(label, design, libraries, sdc, spef, captures, reported, hardened, log, split=False):
    """Power of each capture of one level from an OpenROAD run."""
    environment = {"LIBRARIES": " ".join(libraries), "SDC": str(sdc), "RC_SETTINGS": str(PLATFORM / "setRC.tcl"),
                   "REPORTED_MASTERS": " ".join(reported), "HARDENED_MASTERS": " ".join(hardened),
                   "CAPTURES": " ".join(f"{{{name}}} {{{vcd}}} {{{scope}}} {{{stopped}}}"
                                        for name, vcd, scope, stopped in captures)}
    environment.update(design)
    if spef:
        environment["SPEF"] = str(spef)
    if split:
        environment["SPLIT"] = "1"
    begun = time.monotonic()
    report = run_openroad(PROJECT / "scripts" / "idle_power.tcl", log, arguments.timeout, environment)
    print(f"{elapsed()}  {label}: {len(captures)} captures in {time.monotonic() - begun:.0f} s")

    parasitics = re.search(r"^PARASITICS (\w+)$", report, re.MULTILINE)
    drivers = re.search(r"^DRIVERS (\d+) (\d+)$", report, re.MULTILINE)
    results = {}
    for capture, block in re.findall(r"^CAPTURE (\S+)\n(.*?)(?=^CAPTURE |\Z)", report, re.MULTILINE | re.DOTALL):
        design_line = re.search(r"^DESIGN (.+)$", block, re.MULTILINE)
        annotated = re.search(r"^vcd\s+(\d+)$", block, re.MULTILINE)
        if not design_line or not annotated or int(annotated.group(1)) == 0:
            raise CheckFailure(f"{label}: the {capture} capture gave no annotated power, log {log}")
        values = [float(value) for value in design_line.group(1).split()]
        groups = dict(zip(("total", "sequential", "combinational", "clock", "macro", "pad"),
                          [values[index:index + 4] for index in range(0, 24, 4)]))
        instances = [(name, master, [float(value) for value in numbers.split()]) for name, master, numbers in
                     re.findall(r"^INSTANCE (\S+) (\S+) (.+)$", block, re.MULTILINE)]
        roots = [(port, float(capacitance), float(period)) for port, capacitance, period in
                 re.findall(r"^ROOT (\S+) (\S+) (\S+)$", block, re.MULTILINE)]
        results[capture] = {"groups": groups, "instances": instances, "roots": roots}

        # root gates (internal, switching, leakage) and their enable logic (registers, then logic)
        if split:
            gates = re.search(r"^GATES (\S+) (\S+) (\S+)$", block, re.MULTILINE)
            enable = re.search(r"^ENABLE" + r" (\S+)" * 6 + "$", block, re.MULTILINE)
            if not gates or not enable:
                raise CheckFailure(f"{label}: the {capture} capture gave no root-gate power, log {log}")
            results[capture]["gates"] = [float(value) for value in gates.groups()]
            results[capture]["enable"] = [float(value) for value in enable.groups()]
            results[capture]["open"] = re.findall(r"^OPEN (\S+) \S+$", block, re.MULTILINE)
    if split:
        cells = re.search(r"^SPLIT gates (\d+) registers (\d+) logic (\d+)$", report, re.MULTILINE)
        if not cells:
            raise CheckFailure(f"{label}: no root gates traced, log {log}")
        results["cells"] = tuple(map(int, cells.groups()))
    return results, parasitics.group(1) if parasitics else "unknown", \
        (int(drivers.group(1)), int(drivers.group(2))) if drivers else None


def level_design(netlist, database, top):
    if database:
        return {"DATABASE": str(database)}
    lefs = [PLATFORM / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                 "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                 f"{SRAM_MASTER}.lef")]
    require(*lefs)
    return {"LEFS": " ".join(map(str, lefs)), "NETLIST": str(netlist), "TOP": top}


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def body():
    top = arguments.top or design_top()
    work = scratch(f"idle_power_{top}")
    inputs = [Path(name).resolve() for name in arguments.netlists]
    require(*inputs, arguments.sdc, *[spef for spef, _ in arguments.spef])
    if len(inputs) > 2:
        raise CheckFailure("one hardened level is supported")
    if arguments.captures and len(inputs) > 1:
        raise CheckFailure("captures can stand in for the bench runs of a single netlist only")

    # The flow may rewrite its results during the run, so every input is
    # copied first, and the simulations and power sessions all read the copies.
    inputs_folder = work / "inputs"
    inputs_folder.mkdir(exist_ok=True)
    copies = []
    for index, path in enumerate(inputs):
        if index > 0:
            for view in path.parent.glob("*_typical.lib"):
                check_view_stage(view, path)
                shutil.copy2(view, inputs_folder / view.name)
        copies.append(Path(shutil.copy2(path, inputs_folder / f"{index}_{path.name}")))
    arguments.spef = [(str(shutil.copy2(spef, inputs_folder / f"{index}_{Path(spef).name}")), owner)
                      for index, (spef, owner) in enumerate(arguments.spef)]
    netlists = [netlist_from(path, work, index, arguments.timeout) for index, path in enumerate(copies)]
    databases = [path if path.suffix == ".odb" else None for path in copies]

    level = None
    if len(netlists) > 1:
        level = Level(netlists[1], databases[1], netlists[0].read_text(errors="replace"))

    # parasitics by level
    spefs = {}
    for spef, owner in arguments.spef:
        if owner not in ("", level.module if level else ""):
            raise CheckFailure(f"--spef {spef} names {owner!r}, which is neither '' (the top) nor a hardened level")
        spefs[owner] = Path(spef).resolve()

    # activity
    if arguments.captures:
        require(*arguments.captures)
        captures = dict(zip(("workload", "idle"), map(Path, arguments.captures)))
        tiles = {}
    else:
        captures, tiles = capture_activity(work, netlists[0], level)

    # views at TT: the tile's own typical view stands for it in the top
    libraries = typical_libraries()
    voltage = supply_voltage(libraries[0])
    sram = PLATFORM / "lib" / "NLDM" / f"{SRAM_MASTER}.lib"
    top_libraries = [library for library in libraries if library != str(sram)]
    top_libraries.append(without_arcs(sram, work / sram.name))
    if level:
        view = inputs_folder / f"{level.module}_typical.lib"
        require(view)
        top_libraries.append(without_arcs(view, work / view.name))

    sessions = [("top", level_design(netlists[0], databases[0], top), top_libraries, Path(arguments.sdc),
                 spefs.get(""), [(name, vcd, arguments.scope, "-") for name, vcd in captures.items()],
                 [SRAM_MASTER] + ([level.module] if level else []), [level.module] if level else [],
                 work / "power_top.log", True)]
    if level:
        sdc = PROJECT / "constraints" / level.module / "func.sdc"
        require(sdc)
        names = ordered(tiles)
        groups = max(1, min(arguments.jobs, len(names)))
        for group in range(groups):
            members = names[group::groups]
            sessions.append((f"tiles {', '.join(members)}", level_design(level.netlist, level.database, level.module),
                             libraries, sdc, spefs.get(level.module),
                             [(f"{name}:{capture}", vcd, REPLAY_SCOPE, level.clock if capture == "idle" else "-")
                              for name in members for capture, vcd in tiles[name].items()], [], [],
                             work / f"power_tiles{group}.log"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: power_session(*session), sessions))

    # Every cell output of the own captures is traced, so one without a
    # capture value means that the capture and the netlist do not match.
    notes = {}
    for (label, *_), (_, parasitics, drivers) in zip(sessions, results):
        if drivers:
            share = 100.0 * drivers[0] / max(1, drivers[1])
            print(f"{elapsed()}  {label}: {drivers[0]} of {drivers[1]} cell outputs take their activity from the "
                  "capture")
            if share < 99.0 and not arguments.captures:
                raise CheckFailure(f"{label}: only {share:.1f}% of the cell outputs took their activity from "
                                   "the capture")
        kind = {"spef": "routed parasitics", "placement": "placement estimates"}.get(parasitics, "no wires")
        notes[label.split()[0]] = f"{label.split()[0]} {kind}"
    notes = list(notes.values())

    top_results = results[0][0]
    gates, registers, logic = top_results["cells"]
    print(f"{elapsed()}  top: {gates} root clock gates, enable fan-out of {registers} registers and {logic} cells "
          "of logic")
    if level and gates != len(level.instances):
        raise CheckFailure(f"{gates} root clock gates found for {len(level.instances)} instances of {level.module}")

    # split in W, standard cells only
    tile_results = {name: result["groups"] for session_results, _, _ in results[1:]
                    for name, result in session_results.items()}
    rows = {}
    macros = {}
    for capture in ("workload", "idle"):
        if capture not in top_results:
            raise CheckFailure(f"no power for the {capture} capture, log {work / 'power_top.log'}")
        result = top_results[capture]
        groups = result["groups"]
        hardened = [power for _, master, power in result["instances"] if level and master == level.module]
        sram = [power for _, master, power in result["instances"] if master == SRAM_MASTER]
        roots = sum(0.5 * capacitance * voltage ** 2 * 2.0 / (period * 1e-12)
                    for _, capacitance, period in result["roots"])
        gate_power = result["gates"]
        enable = result["enable"]

        tile_clock = 0.0
        tile_dynamic = 0.0
        tile_leakage = 0.0
        for name in tiles:
            tile = tile_results.get(f"{name}:{capture}")
            if not tile:
                raise CheckFailure(f"no {capture} power for {name}")
            tile_clock += tile["clock"][0] + tile["clock"][1]
            tile_dynamic += tile["total"][0] + tile["total"][1]
            tile_leakage += tile["total"][2]
        if level and len(tiles) != len(level.instances):
            raise CheckFailure("not every tile has a capture")

        # The root gates count with the top's clock tree, except the switching
        # of their gated nets, which belongs to the trees behind them.
        rows[capture] = {
            "top clock tree": groups["clock"][0] + groups["clock"][1] - gate_power[1] + roots,
            "tile clock trees behind the root gates": gate_power[1] + tile_clock,
            "root-gate enable fan-out": enable[0] + enable[1] + enable[3] + enable[4],
            "top registers, other": groups["sequential"][0] + groups["sequential"][1] - enable[0] - enable[1],
            "top logic, other": groups["combinational"][0] + groups["combinational"][1] - enable[3] - enable[4],
            "tiles, other": tile_dynamic - tile_clock,
            "leakage": groups["total"][2] - sum(power[2] for power in hardened + sram) + tile_leakage,
        }
        rows[capture]["standard cells"] = sum(rows[capture].values())
        macros[capture] = {"stack SRAM": sum(power[3] for power in sram)}
        other = groups["macro"][3] - sum(power[3] for power in hardened + sram)
        if abs(other) > 1e-9:
            macros[capture]["other macros"] = other

    print(f"\nstandard-cell power at TT in mW ({', '.join(notes)}; {voltage:.2f} V)")
    print(f"  {'':40s} {'workload':>9s} {'idle':>9s}")
    for name in rows["workload"]:
        if name == "standard cells":
            print(f"  {'':40s} {'-' * 9} {'-' * 9}")
        print(f"  {name:40s} {milliwatts(rows['workload'][name])} {milliwatts(rows['idle'][name])}")
    sram_present = any(macros[capture]["stack SRAM"] for capture in macros)
    if sram_present:
        print("left out, an estimate on the SRAM's typical-only model:")
    for name in macros["workload"]:
        if name != "stack SRAM" or sram_present:
            print(f"  {name:40s} {milliwatts(macros['workload'][name])} {milliwatts(macros['idle'].get(name, 0.0))}")
    print()

    idle = rows["idle"]["standard cells"]
    full = rows["workload"]["standard cells"]
    if full <= 0.0:
        raise CheckFailure(f"no full-load power, log {work / 'power_top.log'}")
    share = 100.0 * idle / full
    figure = (f"idle {idle * 1e3:.2f} mW is {share:.1f}% of full load {full * 1e3:.2f} mW (limit {IDLE_LIMIT:.0f}%, "
              f"standard cells at TT, {', '.join(notes)}")
    if sram_present:
        with_sram = [rows[capture]["standard cells"] + sum(macros[capture].values()) for capture in ("idle", "workload")]
        figure += (f"; with the stack SRAM {100.0 * with_sram[0] / with_sram[1]:.1f}%, "
                   f"{with_sram[0] * 1e3:.2f} of {with_sram[1] * 1e3:.2f} mW, estimate")
    figure += ")"

    # In an idle array only the top's clock tree and registers are clocked.
    opened = top_results["idle"]["open"]
    if opened:
        return False, (f"{len(opened)} root clock gates pass the clock in the idle capture ({', '.join(opened[:4])}); "
                       + figure)
    return share <= IDLE_LIMIT, figure


def largest_process():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6


status = run_check(NAME, body)
print(f"{elapsed()}  done, largest tool process {largest_process():.1f} GB")
sys.exit(status)
