"""Functional change on the routed release 1.1 top: netlist and placement.

Run with openroad -python. The changed registers are found by proof: both
syntheses are cut at their registers, and ABC's fraig shows which register
inputs, macro inputs and outputs of the patched synthesis differ from release
1.1's. Their fan-in cones are copied from the patched synthesis into the
routed database, the dead gates are swept, and the new cells are placed in
free sites beside the cells they connect to, with every start cell locked.
New flops hang on the nearest leaf of their clock and join the nearest scan
chain of their own clock.
"""

import collections
import glob
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

BASE_SYNTH = os.environ["CHANGE_BASE_SYNTH"]
SYNTH = os.environ["CHANGE_SYNTH"]
START = os.environ["CHANGE_START"]
OUT = Path(os.environ["CHANGE_OUT"])
LIBERTY = glob.glob(os.environ["CHANGE_LIBERTY"])
PREFIX = os.environ.get("CHANGE_PREFIX", "change")

FLOP = re.compile(r"^(SDFH|DFF)")
FILL = re.compile(r"^(FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk", "core_clk"}
SCAN_PINS = {"SE", "SI"}
SIMULATION_BITS = 4096
LOAD_BUFFER_MIN = 4
LOAD_BUFFER = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]

sys.setrecursionlimit(200000)
random.seed(12)
OUT.mkdir(parents=True, exist_ok=True)
log_lines = []


def note(text):
    print(text, flush=True)
    log_lines.append(text)


def register_name(name):
    return re.sub(r"\$.*$", "", name)


def is_flop(inst):
    return bool(FLOP.match(inst.getMaster().getName()))


# Cell functions from Liberty
def read_functions():
    functions = {}
    for path in LIBERTY:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', chunk):
                functions[(cell, pin)] = function
    return functions


FUNCTIONS = read_functions()


def function_pins(function):
    return sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))


def evaluator(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
    return compile(expression, "<liberty>", "eval")


EVALUATORS = {key: evaluator(function) for key, function in FUNCTIONS.items()}


def is_gate_output(iterm):
    """A combinational output whose function reads only the cell's pins."""
    inst = iterm.getInst()
    key = (inst.getMaster().getName(), iterm.getMTerm().getName())
    if is_flop(inst) or key not in FUNCTIONS:
        return False
    return all(inst.findITerm(pin) is not None for pin in function_pins(FUNCTIONS[key]))


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def leaf_key(net):
    """The cut point that a net starts from, or None for a gate's output."""
    source = driver(net)
    if source is None:
        return ("open", net.getName())
    if isinstance(source, odb.dbBTerm):
        return ("port", source.getName())
    if is_gate_output(source):
        return None
    inst = source.getInst()
    if is_flop(inst):
        return ("register", register_name(inst.getName()))
    return ("pin", inst.getName(), source.getMTerm().getName())


def endpoints(block):
    """Register inputs, macro and clock-gate inputs, and output ports."""
    found = {}
    for inst in block.getInsts():
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if outputs and all(is_gate_output(iterm) for iterm in outputs):
            continue
        name = register_name(inst.getName()) if is_flop(inst) else inst.getName()
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal() and iterm.getNet() is not None and pin not in CLOCK_PINS | SCAN_PINS:
                found[(name, pin)] = iterm.getNet()
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
            found[("port", bterm.getName())] = bterm.getNet()
    return found


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Random simulation, used only to pair merged registers
def simulate(block, values, alias):
    mask = (1 << SIMULATION_BITS) - 1
    memo = {}

    def value(net):
        if net.getId() in memo:
            return memo[net.getId()]
        key = leaf_key(net)
        if key is not None:
            if key[0] == "register":
                key = ("register", alias.get(key[1], key[1]))
            if key not in values:
                values[key] = random.getrandbits(SIMULATION_BITS)
            result = values[key]
        else:
            source = driver(net)
            inst = source.getInst()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    pins[iterm.getMTerm().getName()] = value(iterm.getNet()) if iterm.getNet() else 0
            result = eval(EVALUATORS[(inst.getMaster().getName(), source.getMTerm().getName())], {"v": pins}) & mask
        memo[net.getId()] = result
        return result

    return {key: value(net) for key, net in endpoints(block).items()}, memo


# Miter of both syntheses, cut at registers, proved by ABC
def write_cones(block, prefix, alias, stream, leaves, truth_tables):
    def leaf_name(key):
        if key[0] == "register":
            key = ("register", alias.get(key[1], key[1]))
        name = "leaf_" + re.sub(r"[^\w]", "_", "_".join(key)) + "_" + str(abs(hash(key)) % 100000)
        leaves[name] = key
        return name

    def net_name(net):
        key = leaf_key(net)
        return leaf_name(key) if key is not None else f"{prefix}{net.getId()}"

    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None or not is_gate_output(iterm):
                continue
            key = (inst.getMaster().getName(), iterm.getMTerm().getName())
            if key not in truth_tables:
                pins = function_pins(FUNCTIONS[key])
                rows = []
                for bits in itertools.product([0, 1], repeat=len(pins)):
                    if eval(EVALUATORS[key], {"v": {pin: -bit for pin, bit in zip(pins, bits)}}) & 1:
                        rows.append("".join(map(str, bits)))
                truth_tables[key] = (pins, rows)
            pins, rows = truth_tables[key]
            inputs = [net_name(inst.findITerm(pin).getNet()) if inst.findITerm(pin).getNet() else "zero" for pin in pins]
            stream.append(f".names {' '.join(inputs)} {prefix}{iterm.getNet().getId()}\n")
            stream.extend(f"{row} 1\n" for row in rows)
    return {key: net_name(net) for key, net in endpoints(block).items()}, net_name


def prove_unchanged(base, patched, alias, pairs, net_pairs=()):
    """Keys of the pairs whose two functions ABC proves equal."""
    body = []
    leaves = {}
    tables = {}
    base_names, base_net = write_cones(base, "base", {}, body, leaves, tables)
    patched_names, patched_net = write_cones(patched, "patched", alias, body, leaves, tables)
    for base_item, patched_item in net_pairs:
        base_names[("net", base_item.getId())] = base_net(base_item)
        patched_names[("net", patched_item.getId())] = patched_net(patched_item)
    keys = list(pairs) + [(("net", base_item.getId()), ("net", patched_item.getId())) for base_item, patched_item in net_pairs]
    miter = OUT / "miter.blif"
    with miter.open("w") as stream:
        stream.write(".model miter\n")
        stream.write(f".inputs zero {' '.join(sorted(leaves))}\n")
        stream.write(f".outputs {' '.join(f'differs{index}' for index in range(len(keys)))}\n")
        stream.writelines(body)
        for index, (base_key, patched_key) in enumerate(keys):
            stream.write(f".names {base_names[base_key]} {patched_names[patched_key]} differs{index}\n10 1\n01 1\n")
        stream.write(".end\n")
    proved = OUT / "miter_fraig.blif"
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {proved}"],
                            capture_output=True, text=True)
    (OUT / "miter_abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not proved.exists():
        raise SystemExit("ABC did not finish the miter, see miter_abc.log")
    zero = set(re.findall(r"\.names (differs\d+)\n(?![01])", proved.read_text() + "\n"))
    return {keys[index] for index in range(len(keys)) if f"differs{index}" in zero}


# Changed registers
base = read_block(BASE_SYNTH)
patched = read_block(SYNTH)
base_ends = endpoints(base)
patched_ends = endpoints(patched)
base_registers = {register_name(inst.getName()) for inst in base.getInsts() if is_flop(inst)}
patched_registers = {register_name(inst.getName()) for inst in patched.getInsts() if is_flop(inst)}
note(f"base synthesis: {len(base_registers)} registers; patched: {len(patched_registers)}")

# Synthesis merges equal registers and may keep another copy's name. A new
# register whose input equals that of a vanished one is paired with it.
alias = {}
values = {}
for _ in range(4):
    base_values, base_memo = simulate(base, values, {})
    patched_values, patched_memo = simulate(patched, values, alias)
    vanished = collections.defaultdict(list)
    for name in sorted(base_registers - patched_registers):
        vanished[base_values.get((name, "D"))].append(name)
    found = 0
    for name in sorted(patched_registers - base_registers):
        if name not in alias and vanished.get(patched_values.get((name, "D"))):
            alias[name] = vanished[patched_values[(name, "D")]].pop(0)
            found += 1
    if not found:
        break

pairs = {(key, key) for key in patched_ends if key in base_ends}
pairs |= {((alias[name], "D"), (name, "D")) for name in alias}
unchanged = prove_unchanged(base, patched, alias, pairs)
unproved_alias = [name for name in alias if ((alias[name], "D"), (name, "D")) not in unchanged]
for name in unproved_alias:
    del alias[name]
if unproved_alias:
    unchanged = prove_unchanged(base, patched, alias, {pair for pair in pairs if pair[0] == pair[1]})
changed = sorted(patched_key for base_key, patched_key in pairs if base_key == patched_key
                 and (base_key, patched_key) not in unchanged)
new_registers = sorted(name for name in patched_registers - base_registers if name not in alias)

# Nets of the new cones that release 1.1 already has
# A net inside a cone to be copied whose function a net of the base
# synthesis already gives is taken from the routed database, where the base
# synthesis' net names survive on the driver's side.
routed_names = set()
for net in read_block(START).getNets():
    routed_names.add(net.getName())
base_by_value = {}
for net in base.getNets():
    if leaf_key(net) is None and net.getName() in routed_names and net.getId() in base_memo:
        base_by_value.setdefault(base_memo[net.getId()], net)
cone_nets = {}
roots = [patched_ends[key] for key in changed] + \
    [inst.findITerm("D").getNet() for inst in patched.getInsts() if is_flop(inst) and register_name(inst.getName()) in new_registers]
while roots:
    net = roots.pop()
    if net.getId() in cone_nets or leaf_key(net) is not None:
        continue
    cone_nets[net.getId()] = net
    for iterm in driver(net).getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            roots.append(iterm.getNet())
candidates = [(base_by_value[patched_memo[net_id]], net) for net_id, net in cone_nets.items()
              if patched_memo.get(net_id) in base_by_value]
proved = prove_unchanged(base, patched, alias, set(), candidates)
reuse = {}
for base_item, patched_item in candidates:
    if (("net", base_item.getId()), ("net", patched_item.getId())) in proved:
        reuse[patched_item.getId()] = base_item.getName()
note(f"nets of the new cones that release 1.1 has: {len(reuse)} of {len(candidates)} candidates, {len(cone_nets)} in the cones")
note(f"registers paired by proof: {len(alias)}")
for name in sorted(alias):
    note(f"  {name} is {alias[name]}")
note(f"changed endpoints: {len(changed)}")
for key in changed:
    note(f"  {key[0]}/{key[1]}")
note(f"new registers: {len(new_registers)}")
vanished_registers = sorted(base_registers - patched_registers - set(alias.values()))
if vanished_registers:
    note(f"registers of release 1.1 that the patch removes: {vanished_registers}")

# Routed database
tech = Tech()
design = Design(tech)
design.readDb(START)
block = design.getBlock()
database = block.getDataBase()
registers = {register_name(inst.getName()): inst for inst in block.getInsts() if is_flop(inst)}
patched_by_name = {register_name(inst.getName()): inst for inst in patched.getInsts() if is_flop(inst)}
added = []
touched_nets = set()
counter = itertools.count()


def new_net(kind):
    return odb.dbNet_create(block, f"{PREFIX}_{kind}_{next(counter)}")


def new_inst(master_name, name=None):
    master = database.findMaster(master_name)
    if master is None:
        raise SystemExit(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name or f"{PREFIX}_cell_{next(counter)}")
    added.append(inst)
    return inst


def connect(iterm, net):
    iterm.connect(net)
    touched_nets.add(net.getName())


new_flops = {}
for name in new_registers:
    source = patched_by_name[name]
    flop = new_inst(source.getMaster().getName(), source.getName())
    connect(flop.findITerm("QN"), new_net("q"))
    new_flops[name] = flop


def routed_leaf(key):
    kind = key[0]
    if kind == "register":
        name = alias.get(key[1], key[1])
        inst = new_flops.get(name) or registers.get(name)
        if inst is None:
            raise SystemExit(f"register {name} is in neither database")
        return inst.findITerm("QN").getNet()
    if kind == "port":
        net = block.findBTerm(key[1]).getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return loads[0].getInst().findITerm("Y").getNet()
        return net
    if kind == "pin":
        inst = block.findInst(key[1])
        if inst is None:
            raise SystemExit(f"no instance {key[1]} in the routed database")
        return inst.findITerm(key[2]).getNet()
    raise SystemExit(f"cannot copy a cone from {key}")


copied = {}


def copy_net(net):
    """The routed net that carries the patched synthesis' net."""
    if net.getId() in copied:
        return copied[net.getId()]
    key = leaf_key(net)
    if key is not None:
        result = routed_leaf(key)
    elif net.getId() in reuse and block.findNet(reuse[net.getId()]) is not None:
        result = block.findNet(reuse[net.getId()])
    else:
        source = driver(net)
        gate = new_inst(source.getInst().getMaster().getName())
        result = new_net("net")
        connect(gate.findITerm(source.getMTerm().getName()), result)
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                connect(gate.findITerm(iterm.getMTerm().getName()), copy_net(iterm.getNet()))
    copied[net.getId()] = result
    return result


# Cones
released = []
for name, flop in new_flops.items():
    connect(flop.findITerm("D"), copy_net(patched_by_name[name].findITerm("D").getNet()))
for key in changed:
    if key[0] == "port":
        raise SystemExit(f"output port {key[1]} changes: not handled")
    target = registers.get(key[0]) or block.findInst(key[0])
    iterm = target.findITerm(key[1])
    old = iterm.getNet()
    iterm.disconnect()
    released.append(old)
    connect(iterm, copy_net(patched_ends[key]))
note(f"cells copied from the patched synthesis: {len(added)} ({len(new_flops)} flops)")

# Loads on release 1.1 nets
# Where four or more new inputs hang on one existing net, they get a buffer
# of their own, so that the net keeps its load and its timing and the new
# loads get a driver placed among them.
created = {net.getName() for inst in added for net in
           (iterm.getNet() for iterm in inst.getITerms()) if net is not None and net.getName().startswith(PREFIX)}
new_loads = collections.defaultdict(list)
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getName() not in created and \
                iterm.getMTerm().getName() not in CLOCK_PINS | SCAN_PINS:
            new_loads[net.getName()].append(iterm)
buffered = 0
for name, loads in sorted(new_loads.items()):
    if len(loads) < LOAD_BUFFER_MIN:
        continue
    buffer = new_inst(LOAD_BUFFER[1] if len(loads) >= 8 else LOAD_BUFFER[0])
    output = new_net("load")
    connect(buffer.findITerm("A"), block.findNet(name))
    connect(buffer.findITerm("Y"), output)
    for iterm in loads:
        iterm.disconnect()
        connect(iterm, output)
    buffered += 1
note(f"existing nets whose new loads hang behind a buffer: {buffered}")


# Dead gates
def has_load(net):
    return any(iterm.isInputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())


removed = []
pending = list(released)
while pending:
    net = pending.pop()
    if has_load(net):
        touched_nets.add(net.getName())
        continue
    source = driver(net)
    if isinstance(source, odb.dbITerm) and not is_flop(source.getInst()):
        inst = source.getInst()
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if not any(has_load(output) for output in outputs):
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            removed.append((inst.getName(), inst.getMaster().getName()))
            odb.dbInst_destroy(inst)
            for output in outputs:
                if not output.getITerms() and not output.getBTerms():
                    odb.dbNet_destroy(output)
            pending.extend(inputs)
            continue
    touched_nets.add(net.getName())
note(f"dead gates swept: {len(removed)}")
for net in list(block.getNets()):
    if net.getName().startswith(PREFIX) or net.getName() in touched_nets:
        if not net.getITerms() and not net.getBTerms():
            touched_nets.discard(net.getName())
            odb.dbNet_destroy(net)

# Placement
# The new cells start at the centre of the cells they connect to. Fill is
# taken out here, and change_place.tcl legalizes the new cells with every
# other cell locked and puts back the fill that they leave clear.
fill = []
for inst in list(block.getInsts()):
    if FILL.match(inst.getMaster().getName()):
        x, y = inst.getLocation()
        fill.append((inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient()))
        odb.dbInst_destroy(inst)

connected = collections.defaultdict(list)
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst() != inst:
                connected[inst.getName()].append(other.getInst())

placed = {}
for inst in block.getInsts():
    if inst.isPlaced() and inst not in added:
        placed[inst.getName()] = inst.getLocation()
for _ in range(20):
    for inst in added:
        points = [placed[other.getName()] for other in connected[inst.getName()] if other.getName() in placed]
        if points:
            placed[inst.getName()] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
for inst in added:
    x, y = placed.get(inst.getName(), (0, 0))
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Clock leaves
def clock_source(net, memo={}):
    """The port or clock gate at the root of a clock net."""
    if net.getId() in memo:
        return memo[net.getId()]
    source = driver(net)
    if source is None:
        result = None
    elif isinstance(source, odb.dbBTerm):
        result = source.getName()
    else:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            result = register_name(inst.getName())
        else:
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            result = clock_source(inputs[0]) if len(inputs) == 1 else None
    memo[net.getId()] = result
    return result


def patched_clock(name):
    net = patched_by_name[name].findITerm("CLK").getNet()
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    return register_name(source.getInst().getName())


leaves = collections.defaultdict(dict)
for name, inst in registers.items():
    net = inst.findITerm("CLK").getNet()
    root = clock_source(net)
    if root is not None and net.getId() not in leaves[root]:
        source = driver(net)
        leaves[root][net.getId()] = (net, source.getInst().getLocation() if isinstance(source, odb.dbITerm) else None)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


for name, flop in new_flops.items():
    root = patched_clock(name)
    candidates = [(net, point) for net, point in leaves[root].values() if point is not None]
    if not candidates:
        raise SystemExit(f"no clock leaf of {root} for {name}")
    net, _ = min(candidates, key=lambda item: distance(item[1], flop.getLocation()))
    connect(flop.findITerm("CLK"), net)
    note(f"  {name}: clock {root}, leaf {net.getName()}")


# Scan chains
# A new flop goes in ahead of the nearest chained flop of its own clock
# domain, taking over that flop's scan input.
gates = {register_name(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")}


def flop_domain(inst):
    root = clock_source(inst.findITerm("CLK").getNet())
    if root in gates:
        root = clock_source(gates[root].findITerm("CLK").getNet())
    return root


chained = collections.defaultdict(list)
for name, inst in registers.items():
    scan_input = inst.findITerm("SI").getNet()
    if scan_input is not None and not scan_input.getName().startswith(PREFIX):
        chained[flop_domain(inst)].append(inst)

groups = collections.defaultdict(list)
for name, flop in new_flops.items():
    home = flop_domain(flop)
    target = min(chained[home], key=lambda inst: distance(inst.getLocation(), flop.getLocation()))
    groups[target.getName()].append(flop)
for target_name, flops in groups.items():
    target = block.findInst(target_name)
    flops.sort(key=lambda flop: -distance(flop.getLocation(), target.getLocation()))
    link = target.findITerm("SI").getNet()
    target.findITerm("SI").disconnect()
    touched_nets.add(link.getName())
    for flop in flops:
        connect(flop.findITerm("SI"), link)
        connect(flop.findITerm("SE"), target.findITerm("SE").getNet())
        link = flop.findITerm("QN").getNet()
    connect(target.findITerm("SI"), link)
    note(f"  chain of {flop_domain(target)}: {len(flops)} flops ahead of {target_name}")

# Results
live = {net.getName() for net in block.getNets()}
touched = sorted(name for name in touched_nets if name in live)
(OUT / "8_1_netlist.nets").write_text("\n".join(touched) + "\n")
(OUT / "8_1_netlist.json").write_text(json.dumps({
    "changed_endpoints": [list(key) for key in changed],
    "paired_registers": alias,
    "new_registers": new_registers,
    "added": sorted(inst.getName() for inst in added),
    "removed": removed,
    "nets": touched,
}, indent=1))
(OUT / "8_1_netlist.log").write_text("\n".join(log_lines) + "\n")


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


with (OUT / "8_1_netlist.tcl").open("w") as stream:
    stream.write(f"set change_added {tcl_list(sorted(inst.getName() for inst in added))}\n")
    stream.write(f"set change_nets {tcl_list(touched)}\n")
    stream.write("set change_fill {\n")
    for name, master_name, x, y, orient in fill:
        stream.write(f"  {{{{{name}}} {master_name} {x} {y} {orient}}}\n")
    stream.write("}\n")
odb.write_db(database, str(OUT / "8_1_netlist.odb"))
note(f"nets to route: {len(touched)}")
