# Database from the spliced DEF, with connectivity and antenna checks of the changed nets

import os
import re
import sys

import odb
import utl
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402

# Database
# With PATCHED_ODB, the changed nets' wiring from the spliced DEF is encoded
# into the change's own database, which keeps what a DEF leaves out (routing
# obstructions such as the PLL keep-out, global connection rules, the routing
# layer range, LOCKED taps). Without it, the database is read from the LEFs
# and the spliced DEF.
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
tech = Tech()
design = Design(tech)
if "PATCHED_ODB" in os.environ:
    design.readDb(os.environ["PATCHED_ODB"])
else:
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for memory in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"):
        tech.readLef(f"{platform}/lef/{memory}.lef")
    tech.readLef(os.environ["ENGINE_LEF"])
    design.readDef(os.environ["SPLICED_DEF"])
block = design.getBlock()
design.evalTclString(f"set_thread_count {os.environ.get('ROUTE_THREADS', '8')}")

with open(os.environ["CHANGED_NETS"]) as names:
    changed = names.read().split()


def encode_wiring(net, wiring):
    """Build a net's dbWire from its DEF wiring (ROUTED/NEW paths, points, vias, RECT patches)."""
    db_tech = block.getDb().getTech()
    rule = net.getNonDefaultRule()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    words = wiring.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    x = y = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            wire_type = word if word != "NEW" else wire_type
            layer = db_tech.findLayer(words[position + 1])
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            position += 2
            # TAPER takes the path back to the default rule
            if position < len(words) and words[position] == "TAPER":
                layer_rule = None
                position += 1
            if layer_rule is not None:
                encoder.newPath(layer, wire_type, layer_rule)
            else:
                encoder.newPath(layer, wire_type)
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]), 0)
            else:
                encoder.addPoint(x, y)
            position = end + 1
        elif word == "RECT":
            encoder.addRect(*(int(value) for value in words[position + 2:position + 6]))
            position += 7
        elif word in ("+", ";"):
            position += 1
        else:
            block_via = block.findVia(word)
            if block_via is not None:
                encoder.addVia(block_via)
            else:
                tech_via = db_tech.findVia(word)
                if tech_via is None:
                    utl.error(utl.FLW, 965, f"{net.getName()}: unknown word {word} in the wiring")
                encoder.addTechVia(tech_via)
            position += 1
    encoder.end()


if "PATCHED_ODB" in os.environ:
    from splice_routes import entries, sections, split_net  # noqa: E402

    with open(os.environ["SPLICED_DEF"]) as spliced_file:
        spliced = spliced_file.readlines()
    spliced_sections = sections(spliced)
    spliced_nets = entries(spliced, *spliced_sections["NETS"])
    if "VIAS" in spliced_sections:
        for text in entries(spliced, *spliced_sections["VIAS"]).values():
            if block.findVia(text.split()[1]) is None:
                utl.error(utl.FLW, 966, f"via {text.split()[1]} is not in the patched database")
    for name in changed:
        net = block.findNet(name)
        if net is None:
            utl.error(utl.FLW, 967, f"changed net {name} is not in the patched database")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wiring = split_net(spliced_nets[name])[1]
        if wiring:
            encode_wiring(net, wiring)
    utl.info(utl.FLW, 968, f"wiring of {len(changed)} changed nets encoded into {os.environ['PATCHED_ODB']}")


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and
            first[1] <= second[3] and second[1] <= first[3])


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


# Connectivity
# Every terminal and every wire or via shape is a node, and nodes whose
# shapes touch on one layer are joined. A net is open when its terminals do
# not all end up in one group.
def unconnected_terminals(net):
    nodes = []
    terminals = []
    for iterm in net.getITerms():
        terminals.append((len(nodes), f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        nodes.append([(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                      for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        terminals.append((len(nodes), bterm.getName()))
        nodes.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for pin in bterm.getBPins() for box in pin.getBoxes()])
    if net.getWire() is not None:
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "rect":
                nodes.append([(shape[1].getName(), shape[2])])
            else:
                via, x, y = shape[1:]
                nodes.append([(box.getTechLayer().getName(),
                               (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                              for box in via.getBoxes()])
    parent = list(range(len(nodes)))
    by_layer = {}
    for index, boxes in enumerate(nodes):
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append((box, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (box, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > box[2]:
                    break
                if touches(box, other):
                    parent[find(parent, index)] = find(parent, other_index)
    if not terminals:
        return []
    root = find(parent, terminals[0][0])
    return [name for index, name in terminals if find(parent, index) != root]


opens = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        utl.error(utl.FLW, 960, f"changed net {name} is not in the DEF")
    if net.getWire() is None:
        utl.warn(utl.FLW, 961, f"{name} has no wiring")
        opens += 1
        continue
    loose = unconnected_terminals(net)
    if loose:
        utl.warn(utl.FLW, 962, f"{name} is open at {' '.join(loose[:8])}")
        opens += 1
utl.info(utl.FLW, 963, f"{len(changed)} changed nets checked, {opens} unrouted or open")

# Antennas
# check_antennas reports the whole block, so the changed nets are picked
# out of its report.
antenna_report = os.environ.get("ANTENNA_REPORT", os.path.splitext(os.environ["OUTPUT_ODB"])[0] + "_antenna.rpt")
design.evalTclString(f"check_antennas -report_file {antenna_report}")
with open(antenna_report) as report:
    text = report.read()
plain = {name.replace("\\", "") for name in changed}
flagged = sorted({net for net in re.findall(r"^Net: (\S+)", text, re.MULTILINE)
                  if net.replace("\\", "") in plain})
utl.info(utl.FLW, 964, f"changed nets with antenna violations: {len(flagged)} {' '.join(flagged[:10])}")

design.writeDb(os.environ["OUTPUT_ODB"])

# Round trip
# The database is written back as DEF, and its NETS section must equal the
# spliced DEF's.
if "PATCHED_ODB" in os.environ:
    final_def = os.path.splitext(os.environ["OUTPUT_ODB"])[0] + ".def"
    design.writeDef(final_def)
    with open(final_def) as final_file:
        final = final_file.readlines()
    final_nets = entries(final, *sections(final)["NETS"])
    differing = [name for name in spliced_nets if final_nets.get(name, "").split() != spliced_nets[name].split()]
    utl.info(utl.FLW, 969, f"{final_def}: {len(differing)} nets differ from the spliced DEF {' '.join(differing[:10])}")
    opens += len(differing)
if opens:
    sys.exit(1)
