#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================
import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CORNER_NAMES = {"slow": "SS 0.63 V 100 C", "fast": "FF 0.77 V 0 C", "typical": "TT 0.70 V 25 C"}

parser = argparse.ArgumentParser(description="List every hand-off file with its level, corner or mode, "
                                             "commit and run.")
parser.add_argument("folder", type=Path, help="the hand-off folder")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RESULTS", "RUN"),
                    help="a level, the results folder its views come from, and the run that built it")
parser.add_argument("--output", type=Path, help="default: FOLDER/manifest.csv")
arguments = parser.parse_args()


def commit():
    head = subprocess.run(["git", "-C", str(PROJECT), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff_manifest: no commit: {head.stderr.strip()}")
    state = subprocess.run(["git", "-C", str(PROJECT), "status", "--porcelain"], capture_output=True, text=True)
    if state.returncode != 0:
        sys.exit(f"handoff_manifest: git status failed: {state.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if state.stdout.strip() else "")


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            md5.update(block)
    return md5.hexdigest()


def gds_note(level):
    report = arguments.folder / "check" / f"{level}_gds.txt"
    if not report.is_file():
        sys.exit(f"handoff_manifest: no GDS report {report}")
    lines = report.read_text().splitlines()
    return "; ".join(line for line in lines if not line.startswith("file "))


def sdc_note(path):
    notes = re.findall(r"^# (\S+: mean arrival .*)$", path.read_text(), re.MULTILINE)
    if not notes:
        sys.exit(f"handoff_manifest: {path} names no reference register")
    return "committed SDC with at_mean_arrival resolved; " + "; ".join(notes)


def views(level, results):
    """(file, view, corner, mode, source, note) of one level."""
    folder = arguments.folder / level
    rows = [
        (f"{level}.gds", "GDS", "", "", f"{results}/6_final.gds", gds_note(level)),
        (f"{level}.lef", "LEF abstract", "", "", f"{results}/6_final.odb",
         "pins and supply pins; the outline obstructed on every routing layer of the level"),
    ]
    for corner, label in CORNER_NAMES.items():
        rows.append((f"{level}_{corner}.lib", "Liberty timing model", label, "func", f"{results}/6_final.odb",
                     "one corner a session; no OCV derate or uncertainty; ideal clock edge at the clock pins"))
    rows += [
        (f"{level}.v", "netlist", "", "", f"{results}/6_final.v", "physical-only cells left out"),
        (f"{level}_pg.v", "netlist with supply pins", "", "", f"{results}/6_final.odb",
         "physical-only cells left out"),
        (f"{level}.spef", "SPEF", "SS TT FF", "", f"{results}/6_final.spef",
         "the kit's extraction rules (rcx_patterns.rules) hold one RC corner, which serves every corner"),
    ]
    for mode in ("func", "shift"):
        path = folder / f"{level}_{mode}.sdc"
        if not path.is_file():
            sys.exit(f"handoff_manifest: missing {path}")
        rows.append((f"{level}_{mode}.sdc", "SDC", "", mode, f"constraints/{level}/{mode}.sdc", sdc_note(path)))
    return [(f"{level}/{name}", *rest) for name, *rest in rows]


revision = commit()
table = []
for level, results, run in arguments.level:
    for name, view, corner, mode, source, note in views(level, results):
        table.append((name, level, view, corner, mode, source, run, note))
table.append(("timing_models.txt", "both", "Liberty against STA", "SS TT FF", "func", "check/*_sta.csv",
              " ".join(run for _, _, run in arguments.level), "scripts/check_timing_models.py"))

output = arguments.output or arguments.folder / "manifest.csv"
with open(output, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "level", "view", "corner", "mode", "bytes", "md5", "source", "commit", "run", "note"])
    for name, level, view, corner, mode, source, run, note in table:
        path = arguments.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: missing or empty {path}")
        writer.writerow([name, level, view, corner, mode, path.stat().st_size, digest(path), source, revision,
                         run, note])
print(f"handoff_manifest: {len(table)} files at {revision} in {output}")
