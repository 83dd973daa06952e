#!/usr/bin/env python3
"""Find unreset fabric-clock flops that sample logic cleared asynchronously by hresetn."""
import json
import re
import sys
from collections import defaultdict

CLOCK_CELL = "u_clk_rst.u_hclk_mux.u_cell"
CLOCK_PIN = "X"
RESET_PORT = "hresetn"

# Groups of more than one flop that may take a racing signal, each with the
# reason why a split outcome can do no harm.
ALLOWED = [
    (
        r"u_cmd_fifo\.words\[",
        "command FIFO entry words: hresetn clears both FIFO pointers, and a push "
        "writes a whole word before the write pointer marks it full, so a word "
        "torn by hresetn is never read",
    ),
]

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce",
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
}
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux",
    "$concat", "$slice", "$alu", "$lcu", "$macc", "$fa", "$lut", "$sop",
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")


def fail(message):
    print(f"reset race: FAIL ({message})")
    sys.exit(1)


def flop_name(cell_name):
    name = cell_name
    if name.startswith("$driver$"):
        name = name[len("$driver$"):]
    match = re.match(r"\$memory\\(.+)\$\d+$", name)
    if match:
        name = match.group(1)
    return name.lstrip("\\")


def bit_label(name, width, index):
    return f"{name}[{index}]" if width > 1 else name


def compress(labels):
    """Join bits of one vector into ranges: a[5:0], b."""
    vectors = defaultdict(list)
    for label in labels:
        match = re.match(r"(.*)\[(\d+)\]$", label)
        if match:
            vectors[match.group(1)].append(int(match.group(2)))
        else:
            vectors[label] = None
    parts = []
    for name in sorted(vectors):
        indices = vectors[name]
        if indices is None:
            parts.append(name)
            continue
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        parts.append(f"{name}[{','.join(reversed(runs))}]")
    return ", ".join(parts)


def main():
    if len(sys.argv) != 3:
        fail("usage: find_races.py netlist.json top")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = sys.argv[2]
    if top not in design.get("modules", {}):
        fail(f"no module {top} in {sys.argv[1]}")
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]

    # drivers and loads of every net bit
    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (name, pin, index)
                else:
                    loads[bit].append(name)

    input_bits = {}
    for port, info in ports.items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                input_bits[bit] = bit_label(port, len(info["bits"]), index)
    if RESET_PORT not in ports:
        fail(f"no port {RESET_PORT}")

    for name, cell in cells.items():
        kind = cell["type"]
        if kind.startswith("$") and kind not in FLOPS and kind not in COMBINATIONAL:
            fail(f"cell {name} has unhandled type {kind}")

    # combinational fan-out of hresetn
    reset_net = set()
    pending = [bit for bit in ports[RESET_PORT]["bits"] if not isinstance(bit, str)]
    while pending:
        bit = pending.pop()
        if bit in reset_net:
            continue
        reset_net.add(bit)
        for name in loads[bit]:
            cell = cells[name]
            if cell["type"] not in COMBINATIONAL:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    pending.extend(b for b in bits if not isinstance(b, str))

    # fabric clock tree from the hclk mux through buffers and clock gates
    if CLOCK_CELL not in cells:
        fail(f"no clock cell {CLOCK_CELL}")
    clock_net = set()
    pending = [b for b in cells[CLOCK_CELL]["connections"][CLOCK_PIN] if not isinstance(b, str)]
    if not pending:
        fail(f"{CLOCK_CELL}.{CLOCK_PIN} is not connected")
    while pending:
        bit = pending.pop()
        if bit in clock_net:
            continue
        clock_net.add(bit)
        for name in loads[bit]:
            cell = cells[name]
            connections = cell["connections"]
            if cell["type"] in ("$buf", "$pos") and connections["A"] == [bit]:
                pending.extend(b for b in connections["Y"] if not isinstance(b, str))
            elif CLOCK_GATE.match(cell["type"]) and connections.get("CLK") == [bit]:
                pending.extend(b for b in connections["GCLK"] if not isinstance(b, str))

    # classify flop bits
    def inactive(bit, polarity):
        return isinstance(bit, str) and bit in "01" and bit == ("0" if polarity else "1")

    cleared = {}
    unreset = []
    flop_count = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in FLOPS:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        width = len(connections["Q"])
        flop_count += width
        controls = []
        for pin in ("ARST", "ALOAD"):
            if pin in connections:
                polarity = int(parameters[f"{pin}_POLARITY"], 2)
                controls.append([(connections[pin][0], polarity)] * width)
        for pin in ("SET", "CLR"):
            if pin in connections:
                polarity = int(parameters[f"{pin}_POLARITY"], 2)
                controls.append([(bit, polarity) for bit in connections[pin]])
        base = flop_name(name)
        for index in range(width):
            label = bit_label(base, width, index)
            active = [bit for control in controls for bit, polarity in [control[index]]
                      if not inactive(bit, polarity)]
            if any(bit in reset_net for bit in active):
                cleared[connections["Q"][index]] = label
            if not active and connections["CLK"][0] in clock_net:
                inputs = [connections["D"][index]]
                for pin in ("EN", "SRST", "CE"):
                    inputs.extend(connections.get(pin, []))
                unreset.append((label, inputs))

    print(f"reset race: {flop_count} flops, {len(cleared)} cleared by {RESET_PORT}, "
          f"{len(unreset)} without reset on the fabric clock")
    if not cleared:
        fail(f"no flop is cleared by {RESET_PORT}, reset tracing is broken")
    if not unreset:
        fail("no unreset flop on the fabric clock, clock tracing is broken")

    # input bits of a combinational cell that one output bit depends on
    def fan_in(name, pin, index):
        cell = cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections[pin])
        if kind in BITWISE and all(len(bits) == width for bits in connections.values()):
            return [bits[index] for bits in connections.values()]
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            return ([connections["A"][index]] + connections["B"][index::width]
                    + connections["S"])
        if kind == "$bmux":
            return connections["A"][index::width] + connections["S"]
        return [bit for other, bits in connections.items()
                if cell["port_directions"][other] == "input" for bit in bits]

    # racing sources in each flop's input cone
    memo = {}

    def sources(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        if bit in input_bits:
            if input_bits[bit].split("[")[0] == RESET_PORT:
                found.add(input_bits[bit] + " (pin)")
        elif bit in driver:
            name, pin, index = driver[bit]
            kind = cells[name]["type"]
            if kind in FLOPS:
                if bit in cleared:
                    found.add(cleared[bit])
            elif kind in COMBINATIONAL:
                for source in fan_in(name, pin, index):
                    found |= sources(source)
        memo[bit] = frozenset(found)
        return memo[bit]

    sys.setrecursionlimit(100000)
    flagged = {}
    for label, inputs in unreset:
        found = set()
        for bit in inputs:
            found |= sources(bit)
        if found:
            flagged[label] = found

    # allowed groups
    rest = dict(flagged)
    for pattern, reason in ALLOWED:
        members = [label for label in rest if re.match(pattern, label)]
        if not members:
            print(f"  allowed {pattern}: matches no flop")
            continue
        racing = set().union(*(rest[label] for label in members))
        print(f"  allowed group, {len(members)} flops: {compress(members)}")
        print(f"    sources: {compress(racing)}")
        print(f"    reason: {reason}")
        for label in members:
            del rest[label]

    # flops joined by a shared racing source
    parent = {label: label for label in rest}

    def root(label):
        while parent[label] != label:
            parent[label] = parent[parent[label]]
            label = parent[label]
        return label

    first_taker = {}
    for label, found in rest.items():
        for source in found:
            if source in first_taker:
                parent[root(label)] = root(first_taker[source])
            else:
                first_taker[source] = label
    groups = defaultdict(list)
    for label in rest:
        groups[root(label)].append(label)

    hazards = []
    for members in sorted(groups.values(), key=lambda m: compress(m)):
        racing = set().union(*(rest[label] for label in members))
        verdict = "single capture flop" if len(members) == 1 else "HAZARD"
        print(f"  group, {len(members)} flops, {verdict}: {compress(members)}")
        print(f"    sources: {compress(racing)}")
        if len(members) > 1:
            hazards.append(compress(members))

    if hazards:
        fail(f"{len(hazards)} group(s) of unreset flops share a signal that "
             f"{RESET_PORT} clears: " + "; ".join(hazards))
    print("reset race: all passed")


if __name__ == "__main__":
    main()
