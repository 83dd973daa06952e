# PLL merge check: the black-box cell in a level's GDS against the database's placement
#   klayout -zz -rd gds=FILE -rd placement=black_boxes.txt -rd tech=klayout.lyt [-rd cell=gubbio_pll] \
#     [-rd instance=u_pll] -r scripts/handoff/check_pll.py
import os
import sys

import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement import ORIENTATIONS, boundary_layer, label_layer, layer_map, read_placement  # noqa: E402

for name in ("gds", "placement", "tech"):
    if name not in globals():
        print(f"FAIL setup: no {name} given")
        sys.exit(1)
cell_name = globals().get("cell", "gubbio_pll")
instance_name = globals().get("instance", "u_pll")

failures = 0


def result(passed, item, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    if not passed:
        failures += 1


def um(value):
    return f"{value / dbu:.3f}"


def orient_name(trans):
    for orient, (def_name, code) in ORIENTATIONS.items():
        if trans.rot == code.rot:
            return f"{def_name} ({orient})"
    return str(trans)


print(f"pll merge check: {cell_name} ({instance_name}) in {gds}")
dbu, instances = read_placement(placement)
layers = layer_map(tech)
database = next((i for i in instances if i.name == instance_name and i.master == cell_name), None)
if database is None:
    result(False, "database", f"no instance {instance_name} of {cell_name} in {placement}")
    print("pll merge check: 1 failed")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
result(round(1 / layout.dbu) == dbu, "units", f"{layout.dbu} um in the GDS, {dbu} per um in the database")
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
result(top is not None, "top", f"top cells {[c.name for c in layout.top_cells()]}")
cell = layout.cell(cell_name)
result(cell is not None, "cell", f"{cell_name} {'present' if cell else 'missing'}")

# placements of the cell anywhere in the hierarchy
placements = []
if cell is not None:
    for parent_index in cell.each_parent_cell():
        parent = layout.cell(parent_index)
        for inst in parent.each_inst():
            if inst.cell_index == cell.cell_index():
                placements.append((parent, inst))
one = len(placements) == 1 and top is not None and placements[0][0].cell_index() == top.cell_index()
result(one, "instance", f"{len(placements)} placement(s) of {cell_name}"
       + (f", in {', '.join(sorted({p.name for p, _ in placements}))}" if placements else ""))

# contents: one boundary box, the pins' labels and nothing else
boundary_name, boundary_gds = boundary_layer(layers)
width, height = database.size
expected_labels = {}
for pin in database.pins.values():
    name, gds_layer = label_layer(layers, pin.layer)
    expected_labels[pin.name] = (name, gds_layer, pin)

boundaries = []
labels = {}
others = {}
if cell is not None:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in cell.shapes(index).each():
            if key == boundary_gds and shape.is_box():
                boundaries.append(shape.box)
            elif shape.is_text():
                labels.setdefault(shape.text.string, []).append((key, shape.text.trans.disp))
            else:
                others[key] = others.get(key, 0) + 1
    children = cell.child_instances()
else:
    children = 0

expected_box = pya.Box(0, 0, width, height)
shown = ", ".join(f"{um(b.left)} {um(b.bottom)} {um(b.right)} {um(b.top)}" for b in boundaries[:2])
result(boundaries == [expected_box], "boundary",
       f"{len(boundaries)} box(es) on {boundary_name} ({boundary_gds[0]}/{boundary_gds[1]})"
       + (f" at {shown}" if shown else "") + f", expected one at 0.000 0.000 {um(width)} {um(height)}")

extra = {name: len(found) for name, found in labels.items() if name not in expected_labels}
contents = [f"{count} shape(s) on {layer}/{datatype}" for (layer, datatype), count in sorted(others.items())]
contents += [f"{children} cell instance(s)"] if children else []
contents += [f"label {name} that is no pin" for name in sorted(extra)]
if cell is None:
    contents = ["no cell to inspect"]
result(not contents, "contents",
       "nothing but the boundary and the pin labels" if not contents else ", ".join(contents))

# every pin labelled once, on its layer's label datatype, inside its pin
wrong = []
missing = []
label_layers = {}
for name, (layer_name, gds_layer, pin) in sorted(expected_labels.items()):
    found = labels.get(name, [])
    if not found:
        missing.append(name)
        continue
    if len(found) > 1:
        wrong.append(f"{name} labelled {len(found)} times")
        continue
    key, point = found[0]
    if key != gds_layer:
        wrong.append(f"{name} on {key[0]}/{key[1]}, not {layer_name}")
    elif not any(box.contains(pya.Point(point.x, point.y)) for box in pin.boxes):
        wrong.append(f"{name} at {um(point.x)} {um(point.y)}, outside its pin")
    else:
        label_layers.setdefault(f"{layer_name} ({gds_layer[0]}/{gds_layer[1]})", []).append(name)
summary = ", ".join(f"{layer} {len(names)}" for layer, names in sorted(label_layers.items()))
if missing:
    wrong.insert(0, f"no label for {', '.join(missing)}")
result(cell is not None and not wrong, "labels",
       f"{sum(len(n) for n in label_layers.values())} of {len(expected_labels)} pins labelled"
       + (f", {summary}" if summary else "") + (f"; {'; '.join(wrong)}" if wrong else ""))

# placement against the database
expected = database.trans()
if one and not placements[0][1].is_complex():
    trans = placements[0][1].trans
    name = placements[0][1].property(1)
    result(trans.disp == expected.disp, "origin",
           f"{um(trans.disp.x)} {um(trans.disp.y)} in the GDS, {um(expected.disp.x)} {um(expected.disp.y)} in the database")
    result(trans.rot == expected.rot, "orientation",
           f"{orient_name(trans)} in the GDS, {database.def_orient()} ({database.orient}) in the database")
    result(name == instance_name, "name", f"instance name {name} in the GDS")

    # Each pin of the master, placed by the GDS instance, must land on the
    # database's placed pin, which also confirms the orientation table.
    moved = []
    for pin in database.pins.values():
        placed = pya.Box()
        for box in pin.boxes:
            placed += box.transformed(trans)
        if placed != pin.placed:
            moved.append(pin.name)
    result(not moved, "pins", f"{len(database.pins) - len(moved)} of {len(database.pins)} placed pins "
           "of the database on the GDS instance's pins" + (f"; off: {', '.join(moved)}" if moved else ""))
else:
    for item in ("origin", "orientation", "name", "pins"):
        result(False, item, "no single plain placement to compare")

print(f"cell {cell_name}, instance {instance_name}, origin {um(expected.disp.x)} {um(expected.disp.y)} um, "
      f"orientation {database.def_orient()}, size {um(width)} x {um(height)} um, "
      f"pin labels on {', '.join(sorted(label_layers)) or 'no layer'}")
print(f"pll merge check: {'all passed' if failures == 0 else f'{failures} failed'}")
sys.exit(1 if failures else 0)
