# ============================================================================
# checklib.py : shared helpers of the project's own checks
# ============================================================================
import glob
import gzip
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import traceback
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODELS = PROJECT / "scripts" / "models"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
WORK = Path(os.environ.get("CHECKS_WORK", "/tmp/checks_work"))


class CheckFailure(Exception):
    pass


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def verdict(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    return 0 if passed else 1


def run_check(name, body):
    """Run body() and turn any failure, including a crash, into a FAIL line."""
    try:
        passed, figure = body()
    except CheckFailure as failure:
        return verdict(name, False, str(failure))
    except subprocess.TimeoutExpired as timeout:
        return verdict(name, False, f"time-out after {timeout.timeout} s: {timeout.cmd[0]}")
    except Exception:
        traceback.print_exc()
        return verdict(name, False, "crashed, see the trace above")
    return verdict(name, passed, figure)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckFailure(f"missing input {path}")


def scratch(name):
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
def run_tool(command, log, timeout, cwd=PROJECT, environment=None):
    """Run a tool with its output in log, and fail on a non-zero exit.

    The tool runs in a session of its own, so that a time-out ends the make
    and compiler processes it started as well.
    """
    env = dict(os.environ, **(environment or {}))
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise
    text = Path(log).read_text(errors="replace")
    if returncode != 0:
        print("\n".join(text.splitlines()[-15:]), file=sys.stderr)
        raise CheckFailure(f"{Path(command[0]).name} exited with {returncode}, log {log}")
    return text


def run_openroad(script, log, timeout, environment=None):
    return run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(script)], log, timeout, PROJECT, environment)


# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
def design_files(key=None):
    """Sources of design.json in their listed order, each pattern sorted."""
    design = json.loads((PROJECT / "design.json").read_text())
    patterns = design["bench"]["files"] if key == "bench" else design["files"]
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(PROJECT / pattern)))
        if not matches:
            raise CheckFailure(f"design.json names {pattern}, which matches no file")
        files.extend(matches)
    return files


# ----------------------------------------------------------------------------
# Cell models for netlist simulation
# ----------------------------------------------------------------------------
def cell_models(folder):
    """The kit's RVT models, copied under the LVT and SLVT names as well.

    Every flop output gets 10 ps, because the zero-delay models otherwise
    race against the clock tree's buffers.
    """
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [CELL_MODELS / "empty.v"]
    require(*sources)
    outputs = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text(errors="replace")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            outputs.append(str(target))
    return outputs


def traced_pins(text, sequential, outputs=False):
    """Only the pins of flops and clock gates go into a dump. OpenSTA takes the
    rest of the activity from them, and tracing every gate makes a build that
    does not finish. With outputs, the output pins of every cell go in too,
    which suits the netlist of one level built on its own."""
    cells = []
    for cell in re.findall(r"module .*?endmodule\n", text, re.DOTALL):
        ports = set(re.findall(r"^\s*(?:input|output) (\w+);", cell, re.MULTILINE))
        inner = re.search(r"^\s*(?:wire|reg) (?!(?:" + "|".join(ports or {"_"}) + r");)", cell, re.MULTILINE)
        if not sequential:
            inner = re.search(r"^\s*(?:input|output|wire|reg|assign) ", cell, re.MULTILINE)
        if inner:
            cell = cell[:inner.start()] + "  /*verilator tracing_off*/\n" + cell[inner.start():]
        if outputs and not sequential:
            cell = re.sub(r"^(\s*output (\w+);\n\s*wire \2;\n)",
                          r"  /*verilator tracing_on*/\n\1  /*verilator tracing_off*/\n", cell, flags=re.MULTILINE)
        cells.append("/*verilator tracing_on*/\n" + cell)
    return "\n".join(cells)


def verilator_models(folder, trace_outputs=False):
    """Two-state cell models from the kit's typical Liberty, for Verilator."""
    library_folder = PLATFORM / "lib" / "NLDM"
    outputs = []
    for flavour, tag in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(library_folder.glob(f"asap7sc7p5t_{group}_{tag}_TT_nldm_*.lib*"))
            if not matches:
                raise CheckFailure(f"no typical {group} {tag} Liberty in {library_folder}")
            source = matches[0]
            plain = folder / f"{group}_{flavour}.lib"
            if source.suffix == ".gz":
                plain.write_bytes(gzip.decompress(source.read_bytes()))
            else:
                plain.write_bytes(source.read_bytes())
            model = folder / f"{group}_{flavour}_cells.v"
            run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {plain}; write_verilog -noattr {model}"],
                     folder / f"{group}_{flavour}_cells.log", 300)
            model.write_text(traced_pins(model.read_text(), group == "SEQ", trace_outputs))
            outputs.append(str(model))

            # clock gates, which the Liberty reader leaves out
            if group == "SEQ":
                template = (MODELS / "asap7_icg.v").read_text()
                names = sorted(set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", plain.read_text())))
                gates = folder / f"ICG_{flavour}_cells.v"
                gates.write_text("".join(re.sub(r"\bCELL\b", name, template) for name in names))
                outputs.append(str(gates))

        # physical-only cells
        empty = folder / f"empty_{flavour}.v"
        empty.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", (CELL_MODELS / "empty.v").read_text()))
        outputs.append(str(empty))
    return outputs


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def netlist_from(path, folder, index, timeout):
    """A Verilog netlist as given, or written from a database."""
    if path.suffix != ".odb":
        return path
    written = folder / f"{path.stem}_{index}.v"
    script = folder / f"write_{index}.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{written}}}\n")
    run_openroad(script, folder / f"write_{index}.log", timeout)
    return written


def design_top():
    return json.loads((PROJECT / "design.json").read_text())["top"]


def netlist_top(path):
    """The module of a netlist that no other module of it instantiates."""
    text = path.read_text(errors="replace")
    names = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.MULTILINE)
    used = set(re.findall(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.MULTILINE))
    tops = [name for name in names if name not in used]
    if len(tops) != 1:
        raise CheckFailure(f"{path} holds {len(tops)} top modules")
    return tops[0].lstrip("\\")


# ----------------------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------------------
def verilate(folder, top, sources, blocks, jobs, timeout, trace=False, block_files=()):
    """A Verilator binary of sources. Each hardened level in blocks is built
    once as a hierarchical block, because inlining sixteen copies of a tile
    netlist does not finish."""
    control = folder / "blocks.vlt"
    lines = ["`verilator_config"]
    lines += [f'hier_block -module "{block}"' for block in blocks]

    # A dump that reaches into a hierarchical block crashes the simulation.
    lines += [f'tracing_off -file "{Path(source).resolve()}"' for source in block_files]
    control.write_text("\n".join(lines) + "\n")

    # Every build starts in an empty folder. Verilator leaves an unchanged
    # makefile with its old date, and the hierarchical build's makefile then
    # verilates the top again and again without end.
    build = folder / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", top, "--Mdir", str(build), "-o", "simulation", "-j", str(jobs)]
    if blocks:
        command += ["--hierarchical", str(control)]
    else:
        command += ["--build"]
    if trace:
        command += ["--trace-vcd", "--trace-underscore"]
    run_tool(command + [str(source) for source in sources], folder / "verilator.log", timeout)
    if blocks:
        # Verilator 5.046 writes each block's verilation as one rule with two
        # targets (its .sv and its .mk), which make -j runs twice at once: in
        # run P24 the two runs wrote the same C++ header and the build
        # stopped. Each block is verilated alone first, then the rest is
        # built in parallel.
        hier = f"-fV{top}_hier.mk"
        run_tool(["make", "-C", str(build), hier, "-j1"] + [f"V{block}/V{block}.mk" for block in blocks],
                 folder / "verilator_blocks.log", timeout)
        run_tool(["make", "-C", str(build), hier, f"-j{jobs}", "hier_build"], folder / "verilator_build.log", timeout)
    return build / "simulation"
