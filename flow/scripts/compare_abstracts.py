#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : early and routed abstracts of a level must match
# ============================================================================
"""Compare two abstract LEFs of one macro on what the parent level uses.

The parent is floorplanned and routed on the early abstract and then timed
on the routed level's views; that holds only if both abstracts give the same
size, the same pins on the same shapes and the same obstructions on every
metal and via layer. Obstructions on other layers (threshold implants, which
timing repair changes) are not compared.

    compare_abstracts.py EARLY.lef ROUTED.lef

Prints 'CHECK abstract PASS' or 'CHECK abstract FAIL: reason' and exits 1 on
a failure, on a file that cannot be read and on a LEF without a macro.
"""
import re
import sys

ROUTING_LAYER = re.compile(r"^(M|V)[0-9]+$")


def fail(reason):
    print(f"CHECK abstract FAIL: {reason}")
    sys.exit(1)


def read_macro(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    obstructions = {}
    section = None      # ("PIN", name) or ("OBS",)
    layer = None
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            size = " ".join(words[1:])
        elif key == "PIN":
            section = ("PIN", words[1])
            pins[words[1]] = []
        elif key == "OBS":
            section = ("OBS",)
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section is not None:
            rect = " ".join(words[1:])
            if section[0] == "PIN":
                pins[section[1]].append((layer, rect))
            elif ROUTING_LAYER.match(layer):
                obstructions.setdefault(layer, []).append(rect)
        elif key in ("DIRECTION", "USE") and section and section[0] == "PIN":
            pins[section[1]].append((key, words[1]))
        elif key == "END" and len(words) > 1 and section and section[0] == "PIN" and words[1] == section[1]:
            section = None
        elif key == "END" and len(words) == 1 and section == ("OBS",):
            section = None
    if macro is None:
        fail(f"{path} holds no MACRO")
    return macro, size, {name: sorted(shapes) for name, shapes in pins.items()}, \
        {name: sorted(rects) for name, rects in obstructions.items()}


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_abstracts.py EARLY.lef ROUTED.lef")
    early = read_macro(sys.argv[1])
    routed = read_macro(sys.argv[2])
    if early[0] != routed[0]:
        fail(f"macros differ: {early[0]} and {routed[0]}")
    if early[1] != routed[1]:
        fail(f"sizes differ: {early[1]} and {routed[1]}")
    if sorted(early[2]) != sorted(routed[2]):
        missing = sorted(set(early[2]) ^ set(routed[2]))
        fail(f"pin sets differ: {' '.join(missing[:5])}")
    moved = [name for name in early[2] if early[2][name] != routed[2][name]]
    if moved:
        fail(f"{len(moved)} pins differ in shape, layer or direction, first {moved[0]}")
    layers = sorted(set(early[3]) | set(routed[3]))
    changed = [layer for layer in layers if early[3].get(layer) != routed[3].get(layer)]
    if changed:
        fail(f"obstructions differ on {' '.join(changed)}")
    print(f"CHECK abstract PASS: {early[0]}, {len(early[2])} pins, obstructions on {' '.join(layers)} match")


if __name__ == "__main__":
    main()
