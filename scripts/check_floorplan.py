#!/usr/bin/env python3
"""Floorplan and scan targets of one level, held against its flow settings and placed database."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets
# Utilization is the starting value. A placed database can exceed it by the
# scan flops, timing repair and tap cells, but must not fall below it. The
# engine aspect ratio follows the top floorplan and is checked against the
# engine config instead.
LEVELS = {
    "corr_engine": {
        "utilization": 70,
        "aspect": None,
        "max_layer": "M5",
        "chains": {"scan_in": "core_clk"},
        "sides": {
            "west": ["ld_*", "xfer_*", "dump_due"],
            "east": ["samp_*", "slot_*", "group_start", "blank", "corr_*",
                     "core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
        },
    },
    "aldeburgh_corr": {
        "utilization": 53,
        "aspect": 1.25,
        "max_layer": "M7",
        "keepout_um": 20,
        "engines": 6,
        "die_um": (244.035, 196.092),
        "free_chains": ["core_clk"] * 6 + ["lane0_rclk", "lane1_rclk", "lane2_rclk", "ring_clk"],
        "sides": {
            "south": ["core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
            "west": ["lane*"],
            "east": ["incr_axis_*", "dump_axis_*"],
            "north": ["ring_*"],
        },
    },
}
UTILIZATION_GROWTH = 20
ASPECT_TOLERANCE = 0.02
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BANK_GAP_UM = (3.0, 12.0)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Flow settings
def settings(config, names):
    """The values that make gives these variables after reading the level's config.mk."""
    text = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as stream:
        stream.write(text)
    try:
        output = subprocess.run(["make", "--no-print-directory", "-s", "-f", stream.name], cwd=ROOT,
                                capture_output=True, text=True, check=True).stdout
    finally:
        os.unlink(stream.name)
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


def check_settings(results, level, config):
    """Check the flow settings and return the values for the database checks."""
    target = LEVELS[level]
    names = ["CORE_UTILIZATION", "CORE_ASPECT_RATIO", "DIE_AREA", "MAX_ROUTING_LAYER", "KEEPOUT_SIZE", "SCAN_CHAINS"]
    try:
        values = settings(config, names)
    except (subprocess.CalledProcessError, OSError) as error:
        results.item("settings", False, f"make could not read {config}: {error}")
        return {}

    def number(name):
        try:
            return float(values.get(name, "").strip())
        except ValueError:
            return None

    if target.get("die_um"):
        die = values.get("DIE_AREA", "").split()
        wanted = [0.0, 0.0, *target["die_um"]]
        try:
            frozen = len(die) == 4 and all(abs(float(a) - b) < 0.001 for a, b in zip(die, wanted))
        except ValueError:
            frozen = False
        results.item("settings/die_area", frozen,
                     f"DIE_AREA is {' '.join(die) or 'unset'}, frozen at {' '.join(f'{v:g}' for v in wanted)}")
    else:
        utilization = number("CORE_UTILIZATION")
        results.item("settings/utilization", utilization == target["utilization"],
                     f"CORE_UTILIZATION is {values.get('CORE_UTILIZATION', '').strip() or 'unset'}, "
                     f"target {target['utilization']}%")

        ratio = number("CORE_ASPECT_RATIO")
        if target["aspect"]:
            wanted = 1 / target["aspect"]
            results.item("settings/aspect", ratio is not None and abs(ratio - wanted) <= ASPECT_TOLERANCE * wanted,
                         f"CORE_ASPECT_RATIO (height over width) is {ratio}, target {wanted:.3g}")
        else:
            results.item("settings/aspect", ratio is not None and ratio > 0,
                         f"CORE_ASPECT_RATIO (height over width) is {ratio}")

    layer = values.get("MAX_ROUTING_LAYER", "").strip()
    results.item("settings/routing_layer", layer == target["max_layer"],
                 f"MAX_ROUTING_LAYER is {layer or 'unset'}, target {target['max_layer']}")

    if "keepout_um" in target:
        size = number("KEEPOUT_SIZE")
        results.item("settings/keepout", size == target["keepout_um"],
                     f"KEEPOUT_SIZE is {size}, target {target['keepout_um']} um")

    if "free_chains" in target:
        chains = values.get("SCAN_CHAINS", "").split()
        results.item("settings/chains", chains == target["free_chains"],
                     f"SCAN_CHAINS is {' '.join(chains) or 'unset'}, target {' '.join(target['free_chains'])}")

    return values


# Database
def to_um(value, block):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return master.getType() != "CORE" or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName())


def check_outline(results, level, block, values):
    target = LEVELS[level]
    wanted = target["aspect"]
    if not wanted:
        try:
            wanted = 1 / float(values.get("CORE_ASPECT_RATIO", ""))
        except (ValueError, ZeroDivisionError):
            wanted = None
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    results.item("outline/aspect", wanted is not None and abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                 f"die {to_um(die.dx(), block):.2f} x {to_um(die.dy(), block):.2f} um, "
                 f"width over height {aspect:.3f}, target {wanted:.3g}" if wanted else "no aspect ratio to compare with")

    if target.get("die_um"):
        width, height = (to_um(die.dx(), block), to_um(die.dy(), block))
        frozen_width, frozen_height = target["die_um"]
        results.item("outline/die_area", abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
                     f"die {width:.3f} x {height:.3f} um ({width * height:,.0f} um2), "
                     f"frozen at {frozen_width:.3f} x {frozen_height:.3f} um ({frozen_width * frozen_height:,.0f} um2)")

    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not is_physical(master):
            used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / (core.dx() * core.dy())
    low, high = target["utilization"], target["utilization"] + UTILIZATION_GROWTH
    results.item("outline/utilization", low - 1 <= percent <= high,
                 f"{percent:.1f}% of the core in cells and macros, from a start of {low}% (at most {high}%)")


def check_keepout(results, level, block):
    size_um = LEVELS[level].get("keepout_um")
    if not size_um:
        return
    die = block.getDieArea()
    size = round(size_um * block.getDbUnitsPerMicron())
    corner = (die.xMin(), die.yMin(), die.xMin() + size, die.yMin() + size)

    def covers(box):
        return box.xMin() <= corner[0] and box.yMin() <= corner[1] and box.xMax() >= corner[2] and box.yMax() >= corner[3]

    placement = any(covers(blockage.getBBox()) for blockage in block.getBlockages())
    results.item("keepout/placement", placement, f"a placement blockage covers the southwest {size_um} x {size_um} um")

    tech = block.getDataBase().getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    blocked = {box.getTechLayer().getName() for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if box.getTechLayer() is not None and covers(box)}
    missing = [name for name in routing if name not in blocked]
    results.item("keepout/routing", not missing,
                 "every routing layer is blocked there" if not missing else f"no obstruction on {' '.join(missing)}")

    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and inst.getBBox().xMin() < corner[2] and inst.getBBox().yMin() < corner[3]]
    results.item("keepout/cells", not inside,
                 "no instance overlaps it" if not inside else f"{len(inside)} instances overlap it, first {inside[0]}")


def pin_edge(bterm, block):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, []
    box = boxes[0]
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    return min(distances, key=distances.get), (x, y), layers


def check_pins(results, level, block):
    target = LEVELS[level]
    die = block.getDieArea()
    wrong, loose, high, outside = [], [], [], []
    places = {}
    top = LAYERS.index(target["max_layer"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, place, layers = pin_edge(bterm, block)
        if edge is None:
            loose.append(name)
            continue
        places[name] = place
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if any(box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax()
               for box in boxes):
            outside.append(name)
        wanted = next((side for side, patterns in target["sides"].items() if matches(name, patterns)), None)
        if wanted and edge != wanted:
            wrong.append(f"{name} ({edge}, not {wanted})")
        high += [f"{name} ({layer})" for layer in layers if layer in LAYERS and LAYERS.index(layer) > top]
    results.item("pins/placed", not loose, "every signal port has a pin" if not loose else f"no pin: {' '.join(loose[:8])}")
    results.item("pins/inside", not outside, "every pin lies within the die" if not outside else f"beyond the die: {' '.join(outside[:8])}")
    results.item("pins/sides", not wrong, "every port on its edge" if not wrong else f"{len(wrong)} off their edge: {' '.join(wrong[:8])}")
    results.item("pins/layers", not high, f"all pins on {target['max_layer']} or below" if not high else f"above it: {' '.join(high[:8])}")

    if level != "aldeburgh_corr":
        return
    dbu = block.getDbUnitsPerMicron()

    # Lane 0 northmost, each recovered clock among its data
    order, apart = [], []
    for lane in range(3):
        data = [place[1] for name, place in places.items() if name.startswith(f"lane{lane}_data")]
        clock = places.get(f"lane{lane}_rclk")
        if not data or clock is None:
            apart.append(f"lane{lane}")
            continue
        order.append(sum(data) / len(data))
        if not min(data) - 5 * dbu <= clock[1] <= max(data) + 5 * dbu:
            apart.append(f"lane{lane}_rclk")
    results.item("pins/lane_order", len(order) == 3 and order[0] > order[1] > order[2],
                 "lanes 0, 1 and 2 from north to south")
    results.item("pins/lane_clocks", not apart, "each recovered clock sits among its data" if not apart else f"apart: {' '.join(apart)}")

    # Core clock and reset just east of the keep-out
    east_of = [name for name in ("core_clk", "core_rst_n") if name in places
               and target["keepout_um"] * dbu <= places[name][0] - die.xMin() <= (target["keepout_um"] + 20) * dbu]
    results.item("pins/core_clock", len(east_of) == 2, "core_clk and core_rst_n within 20 um east of the keep-out")


def check_macros(results, level, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if level == "corr_engine":
        results.item("macros/none", not macros, "the engine holds no macro" if not macros else f"{len(macros)} macros")
        return

    wrong, outside = [], []
    for inst in macros:
        box = inst.getBBox()
        allowed = ("R0", "MX", "MY", "R180") if inst.getMaster().getName() == "corr_engine" else ("R0", "MY")
        if inst.getOrient() not in allowed:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
        if not inst.isPlaced() or box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
    results.item("macros/orientation", not wrong, f"{len(macros)} macros, none turned" if not wrong else f"turned: {' '.join(wrong[:8])}")
    results.item("macros/placed", not outside, "all placed inside the core" if not outside else f"outside: {' '.join(outside[:8])}")

    # Sample banks in facing pairs, L1, L2 and L5 from west to east
    banks = []
    for inst in macros:
        found = re.search(r"u_bank_(l1|l2|l5)_s\d_[ab]", inst.getName())
        if found:
            banks.append((inst.getBBox().xMin(), found[1], inst))
    banks.sort(key=lambda entry: entry[0])
    results.item("macros/bank_count", len(banks) == 12, f"{len(banks)} sample banks")
    bands = [band for _, band, _ in banks]
    results.item("macros/bank_order", bands == sorted(bands, key=["l1", "l2", "l5"].index), "bands L1, L2, L5 from west to east")
    unpaired = []
    for left, right in zip(banks[0::2], banks[1::2]):
        gap = (right[2].getBBox().xMin() - left[2].getBBox().xMax()) / dbu
        if left[2].getOrient() != "MY" or right[2].getOrient() != "R0" or not BANK_GAP_UM[0] <= gap <= BANK_GAP_UM[1]:
            unpaired.append(f"{left[2].getName()}/{right[2].getName()} {gap:.1f} um")
    results.item("macros/bank_pairs", not unpaired and len(banks) == 12,
                 "each pair faces across its channel (MY then R0)" if not unpaired else f"not facing: {' '.join(unpaired[:4])}")


# Scan chains
def driver(net):
    """The instance pin or port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if not hasattr(source, "getInst"):
            return source.getName()
        gate = source.getInst()
        pins = inputs(gate)
        clock = next((iterm for iterm in pins if iterm.getMTerm().getName() == "CLK"), None)
        if clock is None and len(pins) == 1:
            clock = pins[0]
        if clock is None:
            return None
        net = clock.getNet()
    return None


def trace_chain(block, scan_out):
    """The scan flops from scan_out back to its scan input, or the reason the chain is broken."""
    flops, seen = [], set()
    net = scan_out.getNet()
    while True:
        if net is None:
            return flops, None, "an open net"
        source = driver(net)
        if source is None:
            return flops, None, f"no driver on {net.getName()}"
        if not hasattr(source, "getInst"):
            return flops, source.getName(), None
        inst = source.getInst()
        if inst.getName() in seen:
            return flops, None, f"a loop at {inst.getName()}"
        seen.add(inst.getName())
        master = inst.getMaster()
        if master.isBlock():
            step = inst.findITerm("scan_in")
        elif inst.findITerm("SI") is not None:
            flops.append(inst)
            step = inst.findITerm("SI")
        elif len(inputs(inst)) == 1:
            step = inputs(inst)[0]
        else:
            return flops, None, f"{master.getName()} {inst.getName()} in the path"
        if step is None:
            return flops, None, f"no scan input on {inst.getName()}"
        net = step.getNet()


def check_chains(results, level, block):
    target = LEVELS[level]
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SI") is not None and not inst.getMaster().isBlock()}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DHL|DLL", inst.getMaster().getName()) and inst.getName() not in scan_flops]
    results.item("chains/scan_flops", scan_flops and not plain,
                 f"{len(scan_flops)} scan flops" + (f", {len(plain)} plain flops left, first {plain[0]}" if plain else ""))

    outputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out(\[\d+\])?", bterm.getName())),
                     key=lambda bterm: int(re.sub(r"\D", "", bterm.getName()) or 0))
    wanted = target.get("chains") or {}
    if "free_chains" in target:
        engines = target["engines"]
        wanted = {f"scan_in[{bit}]": "core_clk" for bit in range(engines)}
        wanted.update({f"scan_in[{engines + index}]": domain for index, domain in enumerate(target["free_chains"])})

    on_chain, broken, mixed, ends, lengths = {}, [], [], [], []
    for scan_out in outputs:
        flops, head, trouble = trace_chain(block, scan_out)
        expected = scan_out.getName().replace("scan_out", "scan_in")
        if trouble or head != expected:
            broken.append(f"{scan_out.getName()} ({trouble or f'starts at {head}'})")
            continue
        for flop in flops:
            on_chain[flop.getName()] = on_chain.get(flop.getName(), 0) + 1
        domains = {clock_domain(flop) for flop in flops}
        if flops and domains != {wanted.get(expected)}:
            mixed.append(f"{scan_out.getName()} ({' '.join(sorted(str(domain) for domain in domains))})")
        if flops and re.search(r"\.stage1\b", flops[0].getName()):
            ends.append(f"{scan_out.getName()} ({flops[0].getName()})")
        lengths.append((len(flops), scan_out.getName()))

    results.item("chains/count", len(outputs) == len(wanted) and not broken,
                 f"{len(outputs) - len(broken)} of {len(wanted)} chains traced" + (f", broken: {' '.join(broken[:4])}" if broken else ""))
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    results.item("chains/coverage", not missing and not twice,
                 "every scan flop is on exactly one chain" if not missing and not twice
                 else f"{len(missing)} on none, {len(twice)} on several, first {(missing + twice)[0]}")
    results.item("chains/domains", not mixed, "each chain holds one clock domain, as assigned" if not mixed else f"mixed: {' '.join(mixed[:4])}")
    results.item("chains/ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else f"ends: {' '.join(ends[:4])}")
    if lengths:
        longest = max(lengths)
        print(f"note: the longest chain is {longest[1]} with {longest[0]} flops")


def check_database(results, level, path, values):
    try:
        import odb
    except ImportError:
        results.item("database", False, "the odb module is missing (run under openroad -python)")
        return
    if not Path(path).is_file():
        results.item("database", False, f"{path} does not exist")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    results.item("database", block.getName() == level, f"{path} holds {block.getName()}")
    check_outline(results, level, block, values)
    check_keepout(results, level, block)
    check_pins(results, level, block)
    check_macros(results, level, block)
    check_chains(results, level, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--config", help="flow settings to read (default flow/LEVEL/config.mk)")
    parser.add_argument("--odb", help="placed database to read")
    arguments = parser.parse_args()

    # Re-run under OpenROAD's Python for odb
    if arguments.odb:
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-python", "-no_splash", "-no_init", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]]
            os.execvp(command[0], command)

    results = Results()
    config = Path(arguments.config or ROOT / "flow" / arguments.level / "config.mk").resolve()
    values = check_settings(results, arguments.level, config)
    if arguments.odb:
        check_database(results, arguments.level, Path(arguments.odb).resolve(), values)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
