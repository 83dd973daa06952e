# Functional patch of release 1.1's routed top: which registers the patched
# RTL changes, their fan-in cones taken from the patched synthesis, and the
# edits that put those cones into the routed database. Run with
# openroad -python; writes the edits as odb commands (EDITS) for the ECO's
# routing session, and the figures and names for the run record (RECORD).
import hashlib
import json
import os
import re
import sys

import odb

sys.setrecursionlimit(100000)

released_synth = os.environ["RELEASED_SYNTH"]
patched_synth = os.environ["PATCHED_SYNTH"]
routed = os.environ["ROUTED"]
liberty = os.environ["LIBERTY"]
edits_path = os.environ["EDITS"]
record_path = os.environ["RECORD"]

BITS = 256
MASK = (1 << BITS) - 1


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Cell functions from the kit's Liberty
def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def parse(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            if peek() in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], pins) & MASK
    left = evaluate(tree[1], pins)
    right = evaluate(tree[2], pins)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


functions = {}
for cell, pins in read_functions(liberty).items():
    for pin, text in pins.items():
        if text in ("IQ", "IQ_N"):
            continue
        functions.setdefault(cell, {})[pin] = parse(text)


def base_name(inst):
    return re.sub(r"\$_.*$", "", inst.getName())


def is_supply(iterm):
    return iterm.getMTerm().getSigType() in ("POWER", "GROUND")


def is_leaf(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getType() == "BLOCK" or master.getName() not in functions


def is_register(inst):
    return inst.getMaster().isSequential() and inst.getMaster().getType() != "BLOCK"


# Registers that synthesis merged under another name in one netlist share
# their random values (aliases, found below).
aliases = {}


def leaf_value(name):
    name = aliases.get(name, name)
    digest = hashlib.sha256(name.encode()).digest()
    return int.from_bytes(digest, "little") & MASK


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Netlist:
    """Random simulation of a synthesized netlist from its register outputs,
    macro outputs and ports, which are named alike in both netlists."""

    def __init__(self, block):
        self.block = block
        self.values = {}

    def leaf(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "P:" + bterm.getName()
        driver = net_driver(net)
        if driver is None:
            return "open"
        if is_leaf(driver.getInst()):
            return "Q:%s:%s" % (base_name(driver.getInst()), driver.getMTerm().getName())
        return None

    def value(self, net):
        if net is None:
            return 0
        key = net.getName()
        if key in self.values:
            return self.values[key]
        leaf = self.leaf(net)
        if leaf == "open":
            result = 0
        elif leaf is not None:
            result = leaf_value(leaf)
        else:
            driver = net_driver(net)
            inst = driver.getInst()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and not is_supply(iterm):
                    pins[iterm.getMTerm().getName()] = self.value(iterm.getNet())
            tree = functions[inst.getMaster().getName()][driver.getMTerm().getName()]
            result = evaluate(tree, pins)
        self.values[key] = result
        return result

    def registers(self):
        result = {}
        for inst in self.block.getInsts():
            if not is_register(inst):
                continue
            pins = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and not is_supply(iterm):
                    pins[iterm.getMTerm().getName()] = self.value(iterm.getNet())
            result[base_name(inst)] = (inst, pins)
        return result


# Registers of the read path, whose next state the patch changes only for
# an access to 0x0014 and in the ID constant. A random simulation reaches
# such a decode too rarely to tell, so they are named here, and the others
# are compared by simulation. Sign-off's equivalence check then proves the
# patched netlist against the patched RTL.
READ_PATH = [r"u_ahb_slave/ahb_hrdata\\\[\d+\\\]", r"u_ahb_slave/ahb_hreadyout", r"u_ahb_slave/ahb_hresp",
             r"u_ahb_slave/state(\\\[\d+\\\])?"]

released_db, released_block = load(released_synth)
patched_db, patched_block = load(patched_synth)
released = Netlist(released_block).registers()
patched = Netlist(patched_block).registers()

# A register that is new by name but has the next state of one that is gone
# by name is the same register, merged under the other name: synthesis keeps
# register_index[1:0] of the released slave as command_index[1:0] in the
# patched one. Both names then share their random values.
added = sorted(name for name in patched if name not in released)
dropped = sorted(name for name in released if name not in patched)
candidates = [(new_name, old_name) for new_name in added for old_name in dropped
              if patched[new_name][0].getMaster().getName() == released[old_name][0].getMaster().getName()]
for new_name, old_name in candidates:
    if "Q:%s:Q" % new_name in aliases or "Q:%s:Q" % old_name in aliases.values():
        continue
    trial = dict(aliases)
    trial["Q:%s:Q" % new_name] = "Q:%s:Q" % old_name
    aliases.clear()
    aliases.update(trial)
    new_pins = Netlist(patched_block).registers()[new_name][1]
    old_pins = Netlist(released_block).registers()[old_name][1]
    if new_pins == old_pins:
        print("patch: %s is the released %s" % (new_name, old_name))
    else:
        del aliases["Q:%s:Q" % new_name]
renamed = {new.split(":")[1]: old.split(":")[1] for new, old in aliases.items()}
released = Netlist(released_block).registers()
patched_netlist = Netlist(patched_block)
patched = patched_netlist.registers()
added = sorted(name for name in patched if name not in released and name not in renamed)
dropped = sorted(name for name in released if name not in patched and name not in renamed.values())
changed = []
for name in sorted(patched):
    if name in renamed:
        continue
    if any(re.fullmatch(pattern, name) for pattern in READ_PATH):
        changed.append(name)
        continue
    if name in released:
        old_inst, old_pins = released[name]
        new_inst, new_pins = patched[name]
        if old_inst.getMaster().getName() != new_inst.getMaster().getName():
            raise SystemExit("patch: %s changes from %s to %s" % (
                name, old_inst.getMaster().getName(), new_inst.getMaster().getName()))
        if old_pins != new_pins:
            changed.append(name)
print("patch: %d registers changed, %d added, %d dropped" % (len(changed), len(added), len(dropped)))
for name in changed:
    differing = [pin for pin in patched[name][1] if patched[name][1][pin] != released[name][1][pin]]
    print("patch: changed %s (%s)" % (name, " ".join(differing)))
for name in added:
    print("patch: added %s" % name)
for name in dropped:
    print("patch: dropped %s" % name)
if dropped:
    raise SystemExit("patch: registers of the released netlist are gone from the patched one")

# Routed database: registers and leaves by name
routed_db, routed_block = load(routed)
routed_registers = {}
for inst in routed_block.getInsts():
    if is_register(inst):
        routed_registers[base_name(inst)] = inst

# A new register in the routed database is the scan twin of its synthesized cell.
SCAN_MASTERS = {
    "sky130_fd_sc_hd__dfrtp_1": "sky130_fd_sc_hd__sdfrtp_1",
    "sky130_fd_sc_hd__dfxtp_1": "sky130_fd_sc_hd__sdfxtp_1",
    "sky130_fd_sc_hd__dfstp_1": "sky130_fd_sc_hd__sdfstp_1",
}

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")


def follow_buffers(net):
    """The net behind a chain of single-load buffers (input, repair and hold
    buffers), which carries the same value nearer its loads."""
    start = net
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_supply(iterm)
                 and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if len(loads) != 1 or (net.getName() != start.getName() and net.getBTerms()):
            return net
        inst = loads[0].getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return net
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1 or outputs[0].getNet() is None:
            return net
        net = outputs[0].getNet()


def routed_leaf_net(leaf):
    kind, _, rest = leaf.partition(":")
    if kind == "P":
        bterm = routed_block.findBTerm(rest)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit("patch: no port %s in the routed top" % rest)
        return follow_buffers(bterm.getNet())
    name, _, pin = rest.rpartition(":")
    name = renamed.get(name, name)
    inst = routed_registers.get(name) or routed_block.findInst(name)
    if inst is None:
        raise SystemExit("patch: no %s in the routed top for %s" % (name, leaf))
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise SystemExit("patch: %s has no net on %s" % (name, pin))
    return iterm.getNet()


# Edits, applied here to the routed database to find what then drives nothing,
# and written as odb commands for the routing session
edits = []
record = {"changed": changed, "added": added, "dropped": dropped, "renamed": renamed}


def quoted(name):
    return "{%s}" % name


net_count = 0
cell_count = 0
new_nets = {}
new_cells = []
new_registers = []


def new_net(prefix="eco1_net"):
    global net_count
    net_count += 1
    name = "%s_%d" % (prefix, net_count)
    net = odb.dbNet.create(routed_block, name)
    edits.append("odb::dbNet_create $block %s" % name)
    return net


# nets that lost a load, where the sweep below starts
bared = []


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        bared.append(iterm.getNet().getName())
        iterm.disconnect()
        edits.append("[[$block findInst %s] findITerm %s] disconnect" % (quoted(inst.getName()), pin))
    iterm.connect(net)
    edits.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]" % (
        quoted(inst.getName()), pin, quoted(net.getName())))


def create_inst(master_name, name):
    master = routed_db.findMaster(master_name)
    if master is None:
        raise SystemExit("patch: no master %s" % master_name)
    inst = odb.dbInst.create(routed_block, master, name)
    edits.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master_name, quoted(name)))
    return inst


# Copy the cone behind each net of the patched netlist that a changed or new
# register reads, down to leaves, which map to the routed database by name.
def routed_net_for(net):
    key = net.getName()
    if key in new_nets:
        return new_nets[key]
    leaf = patched_netlist.leaf(net)
    if leaf == "open":
        raise SystemExit("patch: open net %s in a copied cone" % key)
    if leaf is not None:
        result = routed_leaf_net(leaf)
        new_nets[key] = result
        return result
    global cell_count
    driver = net_driver(net)
    inst = driver.getInst()
    result = new_net()
    new_nets[key] = result
    cell_count += 1
    copy = create_inst(inst.getMaster().getName(), "eco1_cell_%d" % cell_count)
    new_cells.append(copy)
    connect(copy, driver.getMTerm().getName(), result)
    for iterm in inst.getITerms():
        if is_supply(iterm) or iterm is driver or iterm.getNet() is None:
            continue
        if iterm.isInputSignal():
            connect(copy, iterm.getMTerm().getName(), routed_net_for(iterm.getNet()))
        elif iterm.isOutputSignal():
            other = iterm.getNet()
            if other.getName() not in new_nets:
                routed_other = new_net()
                new_nets[other.getName()] = routed_other
                connect(copy, iterm.getMTerm().getName(), routed_other)
    return result


# New registers first, with their outputs, so that cones reading them find
# them by name
released_by_pin = {}
for name, (inst, pins) in released.items():
    if name in routed_registers:
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin in pins:
                released_by_pin.setdefault((pin, pins[pin]), []).append(name)

for name in added:
    new_inst, new_pins = patched[name]
    master = new_inst.getMaster().getName()
    if master not in SCAN_MASTERS:
        raise SystemExit("patch: no scan twin for %s (%s)" % (name, master))
    inst = create_inst(SCAN_MASTERS[master], new_inst.getName())
    new_registers.append(inst)
    routed_registers[name] = inst
    for iterm in new_inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and not is_supply(iterm):
            net = new_net()
            new_nets[iterm.getNet().getName()] = net
            connect(inst, iterm.getMTerm().getName(), net)

# A pin of a released register keeps its net where its function is unchanged.
reconnected = []
for name in changed:
    new_inst, new_pins = patched[name]
    old_pins = released[name][1]
    target = routed_registers.get(name)
    if target is None:
        raise SystemExit("patch: changed register %s is not in the routed top" % name)
    for iterm in new_inst.getITerms():
        pin = iterm.getMTerm().getName()
        if not iterm.isInputSignal() or is_supply(iterm):
            continue
        named = any(re.fullmatch(pattern, name) for pattern in READ_PATH) and pin not in ("CLK", "RESET_B", "SET_B")
        if new_pins[pin] == old_pins[pin] and not named:
            continue
        connect(target, pin, routed_net_for(iterm.getNet()))
        reconnected.append("%s/%s" % (target.getName(), pin))
record["reconnected_pins"] = reconnected

candidates = {}

# New registers' inputs: the clock and reset of a released register with the
# same function, and the data pin from the copied cone
for name, inst in zip(added, new_registers):
    new_inst, new_pins = patched[name]
    prefix = name.split("/")[0]
    for iterm in new_inst.getITerms():
        pin = iterm.getMTerm().getName()
        if is_supply(iterm) or iterm.getNet() is None or not iterm.isInputSignal():
            continue
        if pin in ("CLK", "RESET_B", "SET_B"):
            twins = released_by_pin.get((pin, new_pins[pin]))
            if not twins:
                raise SystemExit("patch: no released register with the %s of %s" % (pin, name))
            twins = sorted(twins, key=lambda twin: (not twin.startswith(prefix), twin))
            record.setdefault("twins", {})[name + "/" + pin] = twins[0]
            connect(inst, pin, routed_registers[twins[0]].findITerm(pin).getNet())
            # the routing session moves the pin to the nearest such register's net
            candidates[(inst.getName(), pin)] = [routed_registers[twin].getName() for twin in twins]
        else:
            connect(inst, pin, routed_net_for(iterm.getNet()))

# Released cells that drive nothing now, swept back to the registers
removed = []
removed_nets = []


def real_loads(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_supply(iterm)
             and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
    return loads + list(net.getBTerms())


def sweep():
    """Remove the released cells that drive nothing once the patched
    registers read the new cones, from the nets that lost a load back
    towards the registers. Cells that drove nothing before (the tree's
    dummy loads) are not touched."""
    work = list(bared)
    while work:
        net = routed_block.findNet(work.pop())
        if net is None:
            continue
        if net.getSigType() in ("POWER", "GROUND") or real_loads(net):
            continue
        driver = net_driver(net)
        if driver is None:
            continue
        inst = driver.getInst()
        if inst.getMaster().getType() != "CORE" or is_register(inst) or inst.getName().startswith("eco1_"):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(real_loads(other) for other in outputs):
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and not is_supply(iterm) and iterm.getNet() is not None]
        removed.append(inst.getName())
        edits.append("odb::dbInst_destroy [$block findInst %s]" % quoted(inst.getName()))
        odb.dbInst.destroy(inst)
        for other in outputs:
            if not other.getBTerms():
                for iterm in list(other.getITerms()):
                    diode = iterm.getInst()
                    removed.append(diode.getName())
                    edits.append("odb::dbInst_destroy [$block findInst %s]" % quoted(diode.getName()))
                    odb.dbInst.destroy(diode)
                removed_nets.append(other.getName())
                edits.append("odb::dbNet_destroy [$block findNet %s]" % quoted(other.getName()))
                odb.dbNet.destroy(other)
        work.extend(inputs)


sweep()
record["removed_cells"] = removed
record["removed_nets"] = removed_nets
record["new_cells"] = [inst.getName() for inst in new_cells]
record["new_registers"] = [inst.getName() for inst in new_registers]
record["new_nets"] = sorted({net.getName() for net in new_nets.values() if net.getName().startswith("eco1_net")})

# Cells by kind
kinds = {}
for inst in new_cells:
    kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
record["new_cell_masters"] = kinds

print("patch: %d cells copied, %d registers added, %d released cells removed, %d nets new, %d pins reconnected" % (
    len(new_cells), len(new_registers), len(removed), len(record["new_nets"]), len(reconnected)))

touched = set(bared)
for inst in new_cells + new_registers:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not is_supply(iterm):
            touched.add(iterm.getNet().getName())
for name in reconnected:
    inst_name, _, pin = name.rpartition("/")
    net = routed_block.findInst(inst_name).findITerm(pin).getNet()
    touched.add(net.getName())
record["touched_nets"] = sorted(name for name in touched if routed_block.findNet(name) is not None)

with open(edits_path, "w") as file:
    file.write("# generated by eco/patch.py from %s, %s and %s\n" % (released_synth, patched_synth, routed))
    file.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    for line in edits:
        file.write(line + "\n")
    file.write("set eco_touched_nets {%s}\n" % " ".join(quoted(name) for name in record["touched_nets"]))
    file.write("set eco_new_cells {%s}\n" % " ".join(quoted(inst.getName()) for inst in new_cells + new_registers))
    file.write("set eco_new_registers {%s}\n" % " ".join(quoted(inst.getName()) for inst in new_registers))
    for (inst_name, pin), names in sorted(candidates.items()):
        file.write("set {eco_twins(%s,%s)} {%s}\n" % (inst_name, pin, " ".join(quoted(name) for name in names)))
with open(record_path, "w") as file:
    json.dump(record, file, indent=1)
