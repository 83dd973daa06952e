# Black-box placements from scripts/handoff/black_boxes.tcl and the GDS layers of the run-time .lyt
import re

import pya

# database orientation: DEF name and KLayout transformation
ORIENTATIONS = {
    "R0": ("N", pya.Trans.R0),
    "R90": ("W", pya.Trans.R90),
    "R180": ("S", pya.Trans.R180),
    "R270": ("E", pya.Trans.R270),
    "MY": ("FN", pya.Trans.M90),
    "MX": ("FS", pya.Trans.M0),
    "MYR90": ("FW", pya.Trans.M135),
    "MXR90": ("FE", pya.Trans.M45),
}


class Instance:
    def __init__(self, name, master, orient, x, y, width, height):
        self.name = name
        self.master = master
        self.orient = orient
        self.origin = (int(x), int(y))
        self.size = (int(width), int(height))
        self.pins = {}

    def trans(self):
        return pya.Trans(pya.Vector(*self.origin)) * ORIENTATIONS[self.orient][1]

    def def_orient(self):
        return ORIENTATIONS[self.orient][0]


class Pin:
    def __init__(self, name, layer):
        self.name = name
        self.layer = layer
        self.boxes = []
        self.placed = None


def read_placement(path):
    """Database units per micron and the instances, in file order."""
    dbu = None
    instances = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "dbu" and len(words) == 2:
                dbu = int(words[1])
            elif words[0] == "instance" and len(words) == 8:
                if words[3] not in ORIENTATIONS:
                    raise ValueError(f"{path}:{number}: orientation {words[3]}")
                instances[words[1]] = Instance(*words[1:])
            elif words[0] == "pin" and len(words) == 12 and words[1] in instances:
                pins = instances[words[1]].pins
                pin = pins.setdefault(words[2], Pin(words[2], words[3]))
                if pin.layer != words[3]:
                    raise ValueError(f"{path}:{number}: pin {words[2]} on two layers")
                numbers = [int(word) for word in words[4:]]
                pin.boxes.append(pya.Box(*numbers[:4]))
                pin.placed = pya.Box(*numbers[4:])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if dbu is None or not instances:
        raise ValueError(f"{path}: no dbu line or no instance")
    return dbu, list(instances.values())


def layer_map(tech):
    """GDS layer and datatype of each 'name.purpose' in the .lyt's LEF/DEF layer map."""
    with open(tech) as file:
        text = file.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers.setdefault(name, (int(layer), int(datatype)))
    if not layers:
        raise ValueError(f"{tech}: no layer map")
    return layers


def label_layer(layers, metal):
    key = f"{metal}.label"
    if key not in layers:
        raise ValueError(f"no GDS layer for {key}")
    return key, layers[key]


def boundary_layer(layers):
    key = "prBoundary.boundary"
    if key not in layers:
        raise ValueError(f"no GDS layer for {key}")
    return key, layers[key]


def label_point(pin):
    """Centre of the pin's largest box, in the master's coordinates."""
    box = max(pin.boxes, key=lambda box: box.area())
    return box.center()
