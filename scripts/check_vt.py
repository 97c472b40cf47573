#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the standard cells
# ============================================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from checklib import PLATFORM, CheckFailure, run_check, run_openroad, scratch

NAME = "vt"
SLVT_LIMIT = 25.0

parser = argparse.ArgumentParser(description="SLVT share of each level's cells, from netlists or databases.")
parser.add_argument("inputs", nargs="+", help="one .odb or .v for each level")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Cell counts of one level: {master: count}, top name
# ----------------------------------------------------------------------------
def database_counts(path, work, index):
    script = work / f"{index}_{path.stem}_masters.tcl"
    script.write_text(
        f"read_db {{{path}}}\n"
        "set block [ord::get_db_block]\n"
        "puts \"TOP [$block getName]\"\n"
        "set counts [dict create]\n"
        "foreach inst [$block getInsts] {\n"
        "  dict incr counts [[$inst getMaster] getName]\n"
        "}\n"
        "dict for {master count} $counts {\n"
        "  puts \"MASTER $master $count\"\n"
        "}\n")
    text = run_openroad(script, work / f"{index}_{path.stem}_masters.log", arguments.timeout)
    top = re.search(r"^TOP (\S+)$", text, re.MULTILINE)
    masters = re.findall(r"^MASTER (\S+) (\d+)$", text, re.MULTILINE)
    if not top or not masters:
        raise CheckFailure(f"no cell list read from {path}")
    return Counter({master: int(count) for master, count in masters}), top.group(1)


def netlist_counts(path):
    modules = {}
    module = None
    for line in path.read_text(errors="replace").splitlines():
        opening = re.match(r"\s*module\s+(\S+?)\s*[(;#]", line)
        if opening:
            module = opening.group(1)
            modules[module] = Counter()
            continue
        instance = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", line)
        if module and instance and instance.group(1) not in ("module", "assign", "input", "output", "wire"):
            modules[module][instance.group(1)] += 1
    if not modules:
        raise CheckFailure(f"no module found in {path}")

    # flatten from the module that no other module instantiates
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckFailure(f"{path} has {len(tops)} top modules")

    def flatten(name):
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(tops[0]), tops[0]


# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
def vt_counts(counts):
    """{flavour: count} of the standard cells, physical-only cells left out."""
    flavours = Counter()
    for master, count in counts.items():
        found = STANDARD_CELL.search(master)
        if found and not PHYSICAL_ONLY.match(master):
            flavours[found.group(1)] += count
    return flavours


def hardened_levels(counts):
    """Masters that are neither standard cells nor macros of the kit, so each is a level of the block."""
    return {master: count for master, count in counts.items()
            if not STANDARD_CELL.search(master) and not (PLATFORM / "lef" / f"{master}.lef").is_file()}


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def body():
    work = scratch("vt")
    levels = {}
    missing = []
    for index, name in enumerate(arguments.inputs):
        path = Path(name).resolve()
        if not path.is_file():
            missing.append(name)
            continue
        if path.suffix == ".odb":
            counts, top = database_counts(path, work, index)
        elif path.suffix == ".v":
            counts, top = netlist_counts(path)
        else:
            raise CheckFailure(f"{name} is neither .odb nor .v")
        levels[top] = (name, counts)
    if missing:
        raise CheckFailure("missing input " + ", ".join(missing))

    print(f"{'level':34s} {'cells':>8s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'SLVT share':>11s}")
    flavours = {}
    for top, (name, counts) in levels.items():
        flavours[top] = vt_counts(counts)
        if not flavours[top]:
            raise CheckFailure(f"{name} holds no standard cell")
        row = flavours[top]
        print(f"{top:34s} {sum(row.values()):8d} {row['R']:8d} {row['L']:8d} {row['SL']:8d} {share(row):10.1f}%  "
              f"({name})")

    physical = []
    for top, (_, counts) in levels.items():
        cells = {master: count for master, count in counts.items()
                 if STANDARD_CELL.search(master) and PHYSICAL_ONLY.match(master)}
        slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
        physical.append(f"{top} {sum(cells.values())} ({slvt} SLVT)")
    print("left out, fill, decap and tap cells: " + ", ".join(physical))

    # The block counts each hardened level once for every placed copy, and
    # a level placed in another needs an input of its own.
    used = {level for _, counts in levels.values() for level in hardened_levels(counts)}
    blocks = {}
    for top, (name, counts) in levels.items():
        if top in used:
            continue
        copies = hardened_levels(counts)
        absent = sorted(level for level in copies if level not in levels)
        if absent:
            raise CheckFailure(f"{top} places {', '.join(absent)}, but there is no input for "
                               f"{', '.join(absent)}, so the block share is missing")
        if not copies:
            continue
        total = Counter(flavours[top])
        for level, number in copies.items():
            for flavour, count in flavours[level].items():
                total[flavour] += number * count
        blocks[top] = total
        placed = ", ".join(f"{number} {level}" for level, number in copies.items())
        label = f"block ({top} with {placed})"
        print(f"{label:34s} {sum(total.values()):8d} {total['R']:8d} {total['L']:8d} {total['SL']:8d} "
              f"{share(total):10.1f}%")

    figures = [f"{top} {share(row):.1f}%" for top, row in flavours.items()]
    figures += [f"block {share(total):.1f}%" for total in blocks.values()]
    passed = all(share(row) <= SLVT_LIMIT for row in [*flavours.values(), *blocks.values()])
    return passed, ", ".join(figures) + f" (limit {SLVT_LIMIT:.0f}%)"


sys.exit(run_check(NAME, body))
