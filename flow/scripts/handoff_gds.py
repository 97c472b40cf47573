# ============================================================================
# handoff_gds.py : what a hand-off GDS holds (KLayout batch)
# ============================================================================
# klayout -b -r flow/scripts/handoff_gds.py -rd gds=LEVEL.gds -rd top=LEVEL
#   [-rd blocks=NAME=BLOCK.gds,...] -rd out=REPORT.txt
# A block's cell inside the GDS must hold the same distinct shapes and
# placements, cell by cell, as the block's own GDS. Any difference, or a
# top cell that is not the level, fails the run. A block given as NAME=-
# has no layout of its own, and only its state is reported.
import sys

import pya


def content(layout, cell):
    """Distinct shapes by cell and layer, for the cell and every cell below
    it, with the count of shapes that repeat another of their cell."""
    found = {}
    repeated = 0
    for target in [cell] + [layout.cell(index) for index in cell.called_cells()]:
        layers = {}
        for layer in layout.layer_indexes():
            shapes = [str(shape) for shape in target.shapes(layer).each()]
            if shapes:
                info = layout.get_info(layer)
                layers[f"{info.layer}/{info.datatype}"] = frozenset(shapes)
                repeated += len(shapes) - len(layers[f"{info.layer}/{info.datatype}"])
        instances = sorted(f"{instance.cell.name} {instance.trans}" for instance in target.each_inst())
        found[target.name] = (layers, tuple(instances))
    return found, repeated


lines = []
failed = False

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines.append(f"file {gds}")
lines.append(f"top cells {' '.join(tops)}; {layout.cells()} cells")
if tops != [top]:
    lines.append(f"FAIL the top cell is not {top} alone")
    failed = True

for entry in filter(None, globals().get("blocks", "").split(",")):
    name, path = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        lines.append(f"block {name}: absent")
        failed = True
        continue
    placed = sum(1 for instance in layout.cell(top).each_inst() if instance.cell.name == name)
    inside, repeated = content(layout, cell)
    if path == "-":
        state = "empty" if cell.is_empty() else "with shapes"
        lines.append(f"block {name}: {placed} placed, {state}, no layout of its own to compare")
        continue
    own = pya.Layout()
    own.read(path)
    reference, own_repeated = content(own, own.top_cells()[0])
    summary = f"{len(inside)} cells, {sum(len(shapes) for layers, _ in inside.values() for shapes in layers.values())} " \
              f"distinct shapes"
    if inside == reference:
        lines.append(f"block {name}: {placed} placed, {summary}, the same as {path}")
    else:
        differ = sorted(key for key in set(inside) | set(reference) if inside.get(key) != reference.get(key))
        lines.append(f"block {name}: {placed} placed, differs from {path} in {len(differ)} cells, first {differ[0]}")
        failed = True
    if repeated > own_repeated:
        lines.append(f"block {name}: {repeated - own_repeated} shapes repeat an identical shape of their cell "
                     f"(cells defined both by the kit's GDS and by the block's)")

with open(out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
