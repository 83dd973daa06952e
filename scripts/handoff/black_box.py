# Boundary and pin labels of each black-box cell in a level's streamed GDS
#   klayout -zz -rd gds=IN -rd out=OUT -rd placement=black_boxes.txt -rd tech=klayout.lyt -r scripts/handoff/black_box.py
import os
import sys

import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement import boundary_layer, label_layer, label_point, layer_map, read_placement  # noqa: E402


# KLayout ends with status 0 on sys.exit with a message, so a failure prints
# its message and exits with 1.
def fail(message):
    print(f"black box: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("gds", "out", "placement", "tech"):
    if name not in globals():
        fail(f"no {name} given")

dbu, instances = read_placement(placement)
layers = layer_map(tech)
layout = pya.Layout()
layout.read(gds)
if round(1 / layout.dbu) != dbu:
    fail(f"GDS unit {layout.dbu} um against {dbu} database units per um")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {gds}")
top = layout.top_cell()

masters = {}
for instance in instances:
    masters.setdefault(instance.master, []).append(instance)

for master, placed in masters.items():
    cell = layout.cell(master)
    if cell is None:
        fail(f"{gds} has no cell {master}")

    # Stream-out leaves the cell empty. Anything in it would be a layout
    # merged by mistake, which the analog team's merge would then overlay.
    if not cell.is_empty() or cell.child_cells():
        fail(f"{master} is not empty in {gds}")

    # Each database instance must be in the top cell exactly where the
    # database has it, because the cell's contents follow the master.
    in_gds = sorted(str(inst.trans) for inst in top.each_inst()
                    if inst.cell_index == cell.cell_index() and not inst.is_complex())
    expected = sorted(str(instance.trans()) for instance in placed)
    if in_gds != expected:
        fail(f"{master} placed at {in_gds} in {gds}, at {expected} in the database")

    width, height = placed[0].size
    name, (number, datatype) = boundary_layer(layers)
    cell.shapes(layout.layer(number, datatype)).insert(pya.Box(0, 0, width, height))

    for pin in placed[0].pins.values():
        name, (number, datatype) = label_layer(layers, pin.layer)
        point = label_point(pin)
        text = pya.Text(pin.name, pya.Trans(point.x, point.y))
        cell.shapes(layout.layer(number, datatype)).insert(text)

    print(f"black box: {master}, boundary {width / dbu:.3f} x {height / dbu:.3f} um, "
          f"{len(placed[0].pins)} pin labels, {len(placed)} instance(s)")

layout.write(out)
