#!/usr/bin/env python3
# ============================================================================
# check_regfile.py : register-file area and read-path slack
# ============================================================================
import argparse
import glob
import re
import sys
import time
from pathlib import Path

from checklib import PLATFORM, PROJECT, CheckFailure, require, run_check, run_openroad, scratch

NAME = "regfile"
MODULE = "tile_regfile"

parser = argparse.ArgumentParser(description="tile_regfile area by hierarchy and read-path slack at SS.")
parser.add_argument("--stat", required=True, help="hierarchical synthesis statistics of rtu_tile")
parser.add_argument("--database", required=True, help="routed rtu_tile database (.odb), or a netlist (.v)")
parser.add_argument("--spef", help="routed parasitics of the database")
parser.add_argument("--sdc", default=str(PROJECT / "constraints" / "rtu_tile" / "func.sdc"))
parser.add_argument("--scope", default="u_regfile", help="instance of the register file")
parser.add_argument("--top", default="rtu_tile", help="top module of a netlist")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

PORTS = {"R0": "origin", "R1": "inverse direction, t_min, t_max", "R2": "t_max drain"}


# ----------------------------------------------------------------------------
# Area and cells from the statistics, submodules included
# ----------------------------------------------------------------------------
def read_statistics(path):
    """{module: (cells, area, {submodule: count})} of every module section."""
    modules = {}
    sections = re.split(r"^=== (.+?) ===$", path.read_text(errors="replace"), flags=re.MULTILINE)
    for name, text in zip(sections[1::2], sections[2::2]):
        if name == "design hierarchy":
            continue
        cells = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\S+$", text, re.MULTILINE))
        area = re.search(r"Chip area for (?:top )?module '\\?(.+?)': ([\d.]+)", text)
        if not area:
            raise CheckFailure(f"no area for module {name} in {path}")
        submodules = {}
        listing = re.search(r"^\s+\d+\s+\S+\s+submodules\n((?:\s+\d+\s+\S+\s+\S+\n)*)", text, re.MULTILINE)
        if listing:
            for count, submodule in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", listing.group(1), re.MULTILINE):
                submodules[submodule] = int(count)
        modules[name] = (cells, float(area.group(2)), submodules)
    return modules


def hierarchy_total(modules, name):
    if name not in modules:
        raise CheckFailure(f"submodule {name} has no section in the statistics")
    cells, area, submodules = modules[name]
    for submodule, count in submodules.items():
        below = hierarchy_total(modules, submodule)
        cells += count * below[0]
        area += count * below[1]
    return cells, area


# ----------------------------------------------------------------------------
# Routed area and read paths
# ----------------------------------------------------------------------------
def routed_session(work):
    libraries = sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_*_*VT_SS_nldm_*.lib*")))
    libraries = [library for library in libraries if "FAKE" not in library]
    if not libraries:
        raise CheckFailure("no slow-corner Liberty found in the platform")
    environment = {"SDC": arguments.sdc, "SPEF": arguments.spef, "SCOPE": arguments.scope,
                   "LIBRARIES": " ".join(libraries)}
    if arguments.database.endswith(".odb"):
        environment["DATABASE"] = arguments.database
    else:
        lefs = [PLATFORM / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                     "asap7sc7p5t_28_L_1x_220121a.lef",
                                                     "asap7sc7p5t_28_SL_1x_220121a.lef")]
        require(*lefs)
        environment.update({"LEFS": " ".join(map(str, lefs)), "NETLIST": arguments.database, "TOP": arguments.top})
    log = work / "regfile_slack.log"
    begun = time.monotonic()
    text = run_openroad(PROJECT / "scripts" / "regfile_slack.tcl", log, arguments.timeout, environment)
    print(f"SS session: {time.monotonic() - begun:.0f} s, log {log}")

    missing = re.search(r"^PARASITICS missing (\d+)(.*)$", text, re.MULTILINE)
    if not missing:
        raise CheckFailure(f"no parasitic annotation report in {log}")
    if int(missing.group(1)):
        raise CheckFailure(f"{missing.group(1)} connected drivers without parasitics (such as{missing.group(2)}), "
                           f"so {Path(arguments.spef).name} does not describe {Path(arguments.database).name}")

    areas = {kind: (int(count), float(area)) for kind, count, area in
             re.findall(r"^AREA (\w+) (\d+) (\S+)$", text, re.MULTILINE)}
    if set(areas) != {"logic", "clock", "repair"}:
        raise CheckFailure(f"no routed area read from {log}")

    ports = {}
    for port, rest in re.findall(r"^PORT (R\d) (.+)$", text, re.MULTILINE):
        fields = rest.split()
        if fields == ["none"]:
            raise CheckFailure(f"read port {port} has no register or no timed path in {arguments.scope}, log {log}")
        registers, slack, start, end, clocked = fields
        ports[port] = {"registers": int(registers), "slack": float(slack) * 1000.0, "start": start, "end": end,
                       "clocked": clocked}
    if set(ports) != set(PORTS):
        raise CheckFailure(f"read ports {', '.join(sorted(set(PORTS) - set(ports)))} missing from {log}")
    entries = re.search(r"^ENTRIES (\S+) (\S+) (\S+)$", text, re.MULTILINE)
    if entries:
        ports["entries"] = {"slack": float(entries.group(1)) * 1000.0, "start": entries.group(2),
                            "end": entries.group(3)}
    return areas, ports


def register(pin):
    return re.sub(r"/(QN?|Y)$", "", pin)


def body():
    require(arguments.stat)
    work = scratch("regfile")

    modules = read_statistics(Path(arguments.stat))
    names = [name for name in modules if name == MODULE or name.startswith(MODULE + "$")]
    if len(names) != 1:
        raise CheckFailure(f"{len(names)} {MODULE} sections in {arguments.stat}, so the hierarchy is missing")
    cells, area = hierarchy_total(modules, names[0])
    if cells == 0:
        raise CheckFailure(f"{MODULE} holds no cell in {arguments.stat}")

    if not arguments.spef:
        raise CheckFailure("no --spef given, and the read paths are timed on the routed parasitics")
    require(arguments.database, arguments.spef, arguments.sdc)
    areas, ports = routed_session(work)

    routed = sum(area for _, area in areas.values())
    print(f"{MODULE} ({arguments.scope}) by hierarchy")
    print(f"  {'synthesis':34s} {cells:6d} cells {area:9.1f} um2")
    for kind, label in (("logic", "routed, named in the hierarchy"), ("clock", "routed, its gated clock trees"),
                        ("repair", "routed, repair buffers feeding it")):
        print(f"  {label:34s} {areas[kind][0]:6d} cells {areas[kind][1]:9.1f} um2")
    print(f"  {'routed in all':34s} {sum(count for count, _ in areas.values()):6d} cells {routed:9.1f} um2")

    print("read paths at SS, worst from any startpoint, routed parasitics")
    entries = ports.pop("entries", None)
    for port, path in ports.items():
        print(f"  {port} {PORTS[port]:32s} {path['registers']:4d} registers  {path['slack']:+7.1f} ps  "
              f"{register(path['start'])} -> {path['end']} ({path['clocked']} clocks)")
    if entries:
        print(f"  R0 and R1 from the entries alone          {entries['slack']:+7.1f} ps  "
              f"{register(entries['start'])} -> {entries['end']}")

    ideal = [port for port, path in ports.items() if path["clocked"] != "propagated"]
    if ideal:
        raise CheckFailure(f"read ports {', '.join(ideal)} were timed with ideal clocks")
    port, worst = min(ports.items(), key=lambda item: item[1]["slack"])
    figure = (f"{MODULE} {area:.1f} um2 in synthesis, {routed:.1f} um2 routed; worst read path {worst['slack']:+.1f} ps "
              f"at SS ({port}, {register(worst['start'])} -> {worst['end']}), propagated clocks, routed parasitics")
    return worst["slack"] >= 0.0, figure


sys.exit(run_check(NAME, body))
