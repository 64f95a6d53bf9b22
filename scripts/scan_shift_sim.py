#!/usr/bin/env python3
"""Scan shift simulation of the placed or routed netlists of both levels."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

ENGINE_DB = ROOT / "build/corr_engine/results/asap7/corr_engine/base/3_place.odb"
TOP_DB = ROOT / "build/aldeburgh_corr/results/asap7/aldeburgh_corr/base/3_place.odb"

ENGINE = "corr_engine"
TOP = "aldeburgh_corr"

# The platform has Verilog models for RVT cells only. The LVT and SLVT
# models are made from them by renaming.
VARIANTS = ["L", "SL"]

# Flop outputs get a 10 ps delay in the build copy, because in a zero-delay
# run a flop feeding a flop behind a clock gate can race the gated edge.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")


class Failure(Exception):
    pass


def run_logged(command, log, timeout=None):
    with log.open("w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False
    return done.returncode == 0


# Netlist
def netlist_for(level, source, build):
    """Copy the level's database or netlist into the build folder and return a Verilog netlist."""
    source = Path(source)
    if not source.is_file():
        raise Failure(f"{source} is missing")
    folder = build / level
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    if source.resolve() != copy.resolve():
        shutil.copy2(source, copy)
    if copy.suffix == ".v":
        return copy
    if shutil.which("openroad") is None:
        raise Failure("openroad not found")
    netlist = copy.with_suffix(".v")
    script = folder / "write_verilog.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    log = folder / "write_verilog.log"
    if not run_logged(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)], log, 600) \
            or not netlist.is_file():
        raise Failure(f"write_verilog from {copy} failed, see {log}")
    return netlist


def read_module(path, name):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not found:
        raise Failure(f"module {name} not in {path}")
    ports = {}
    instances = {}
    loads = {}
    for statement in found.group(2).split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(?:input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                ports[width.group(3)] = (words[0], int(width.group(1)) + 1)
            else:
                ports[words[1].strip()] = (words[0], 1)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            target, value = [side.strip() for side in words[1].split("=", 1)]
            loads.setdefault(value, []).append(("assign", target))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise Failure(f"{path}: cannot read '{statement[:80]}'")
        master, instance_name, body = instance.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression and not expression.startswith("{"):
                pins[pin] = expression
                loads.setdefault(expression, []).append((instance_name, pin))
        instances[instance_name] = (master, pins)
    return {"ports": ports, "instances": instances, "loads": loads}


# Chains
def scan_sinks(netlist, net, inverted, scan_out, depth=0):
    """Scan inputs and the output port reached from a net through buffers and inverters."""
    sinks = []
    if net == scan_out:
        sinks.append(("port", net, inverted))
    if depth > 64:
        return sinks
    for name, pin in netlist["loads"].get(net, []):
        if name == "assign":
            sinks += scan_sinks(netlist, pin, inverted, scan_out, depth + 1)
            continue
        master, pins = netlist["instances"][name]
        if master.startswith("SDFH") and pin == "SI":
            sinks.append(("flop", name, inverted))
        elif master == ENGINE and pin == "scan_in":
            sinks.append(("engine", name, inverted))
        elif pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
            sinks += scan_sinks(netlist, pins["Y"], inverted, scan_out, depth + 1)
        elif pin == "A" and master.startswith("INV") and "Y" in pins:
            sinks += scan_sinks(netlist, pins["Y"], not inverted, scan_out, depth + 1)
    return sinks


def trace_chain(netlist, scan_in, scan_out, engine_chain=None):
    """Follow one chain from its input port and return (flops, inverted)."""
    flops = 0
    inverted = False
    net = scan_in
    last = scan_in
    seen = set()
    while True:
        sinks = scan_sinks(netlist, net, inverted, scan_out)
        ends = [sink for sink in sinks if sink[0] == "port"]
        others = [sink for sink in sinks if sink[0] != "port"]
        if len(ends) == 1 and not others:
            return flops, ends[0][2]
        if len(others) != 1 or ends:
            raise Failure(f"chain forks or breaks after {flops} flops at {last} ({len(others)} scan loads)")
        kind, name, inverted = others[0]
        if name in seen:
            raise Failure(f"chain loops at {name}")
        seen.add(name)
        master, pins = netlist["instances"][name]
        if kind == "flop":
            flops += 1
            inverted = not inverted
            net = pins.get("QN")
        else:
            if engine_chain is None:
                raise Failure(f"chain enters {name} but the engine chain is unknown")
            flops += engine_chain[0]
            inverted = inverted != engine_chain[1]
            net = pins.get("scan_out")
        last = name
        if net is None:
            raise Failure(f"chain ends at {name}, whose output is open")


def chain_ports(netlist):
    ports = netlist["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure("no scan_in or scan_out port")
    width = ports["scan_in"][1]
    if width == 1 and ports["scan_out"][1] == 1:
        return [("scan_in", "scan_out")]
    return [(f"scan_in[{bit}]", f"scan_out[{bit}]") for bit in range(width)]


# Cells
def prepare_cells(folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for source in sorted(STDCELL.glob("asap7sc7p5t_*.v")) + [STDCELL / "empty.v"]:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)
        copy = folder / source.name
        copy.write_text(text)
        files.append(copy)
        modules = re.findall(r"\bmodule\s+\w+_ASAP7_75t_R\b.*?\bendmodule", text, re.S)
        for variant in VARIANTS:
            renamed = [re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{variant}", module) for module in modules]
            variant_copy = folder / f"{source.stem}_{variant}.v"
            variant_copy.write_text("`timescale 1ns/10ps\n" + "\n\n".join(renamed) + "\n")
            files.append(variant_copy)
    return files


# Patterns
def prbs(length, seed):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(length):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def simulate(level, netlists, chains, build, window, timeout):
    """Shift a sequence through each chain and return scan_out per chain and cycle."""
    folder = build / level
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + window
    streams = [prbs(cycles + 1, 0x1234 + 977 * chain) for chain in range(count)]
    patterns = folder / "patterns.txt"
    patterns.write_text("".join("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n"
                                for cycle in range(cycles + 1)))
    outputs = folder / "scan_out.txt"
    if outputs.exists():
        outputs.unlink()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    image = folder / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"]
    if level == TOP:
        command.append("-DSCAN_TOP")
    command += [str(BENCH)] + [str(path) for path in netlists]
    command += [str(path) for path in sorted((ROOT / "rtl" / "models").glob("*.sv"))]
    command += [str(path) for path in prepare_cells(build / "cells")]
    if not run_logged(command, folder / "compile.log"):
        raise Failure(f"compile failed, see {folder / 'compile.log'}")
    run = ["vvp", "-n", str(image), f"+patterns={patterns}", f"+outputs={outputs}", f"+cycles={cycles}"]
    if not run_logged(run, folder / "sim.log", timeout) or not outputs.is_file():
        raise Failure(f"simulation failed, see {folder / 'sim.log'}")

    lines = outputs.read_text().split()
    if len(lines) != cycles:
        raise Failure(f"simulation stopped after {len(lines)} of {cycles} cycles")
    results = [[line[count - 1 - chain] for line in lines] for chain in range(count)]
    return streams, results


def compare(stream, observed, length, inverted):
    """Compare scan_out with scan_in delayed by the chain length.

    Returns the number of bits compared and the cycle of the first mismatch.
    """
    compared = 0
    for cycle in range(length - 1, len(observed)):
        expected = str(stream[cycle - length + 1] ^ int(inverted))
        compared += 1
        if observed[cycle] != expected:
            return compared, cycle
    return compared, None


def observed_length(stream, observed):
    """Shortest delay at which scan_out follows scan_in over the last half of the run, if any."""
    half = len(observed) // 2
    for length in range(1, half):
        for inverted in (False, True):
            if all(observed[cycle] == str(stream[cycle - length + 1] ^ int(inverted))
                   for cycle in range(half, len(observed))):
                return length, inverted
    return None


def check_level(level, netlists, engine_chain, build, window, timeout, report):
    netlist = read_module(netlists[0], level)
    ports = chain_ports(netlist)
    scan_flops = sum(1 for master, _ in netlist["instances"].values() if master.startswith("SDFH"))

    traced = []
    for scan_in, scan_out in ports:
        try:
            traced.append(trace_chain(netlist, scan_in, scan_out, engine_chain))
        except Failure as failure:
            traced.append(None)
            report(False, f"{level} {scan_in} -> {scan_out}: {failure}")
    chains = [chain for chain in traced if chain is not None]
    if not chains:
        return None
    own = sum(length for length, _ in chains)
    if engine_chain is not None:
        own -= engine_chain[0] * sum(1 for master, _ in netlist["instances"].values() if master == ENGINE)
    print(f"INFO {level}: {len(ports)} chains, {own} of {scan_flops} own scan flops on them")

    streams, results = simulate(level, netlists, [chain or (1, False) for chain in traced], build, window, timeout)
    for index, (scan_in, scan_out) in enumerate(ports):
        if traced[index] is None:
            continue
        length, inverted = traced[index]
        compared, mismatch = compare(streams[index], results[index], length, inverted)
        polarity = "inverted" if inverted else "true"
        if mismatch is None:
            report(True, f"{level} {scan_in} -> {scan_out}: {length} flops, {polarity}, {compared} bits match")
        else:
            seen = observed_length(streams[index], results[index])
            found = f"scan_out follows after {seen[0]} cycles" if seen else "scan_out follows no delay"
            report(False, f"{level} {scan_in} -> {scan_out}: {length} flops, {polarity}, "
                          f"mismatch at cycle {mismatch} ({found})")
    return traced[0] if level == ENGINE else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", default=str(ENGINE_DB), help="engine .odb or .v")
    parser.add_argument("--top", default=str(TOP_DB), help="top .odb or .v")
    parser.add_argument("--levels", default=f"{ENGINE},{TOP}")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan_sim"))
    parser.add_argument("--window", type=int, default=256,
                        help="bits compared on the longest chain once it is full")
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    counts = {True: 0, False: 0}

    def report(passed, text):
        counts[passed] += 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    levels = args.levels.split(",")
    engine_netlist = None
    engine_chain = None
    try:
        engine_netlist = netlist_for(ENGINE, args.engine, build)
    except Failure as failure:
        report(False, f"{ENGINE} netlist: {failure}")

    if ENGINE in levels and engine_netlist:
        try:
            engine_chain = check_level(ENGINE, [engine_netlist], None, build, args.window, args.timeout, report)
        except Failure as failure:
            report(False, f"{ENGINE}: {failure}")
    elif engine_netlist:
        try:
            engine_chain = trace_chain(read_module(engine_netlist, ENGINE), "scan_in", "scan_out")
        except Failure as failure:
            report(False, f"{ENGINE} chain: {failure}")

    if TOP in levels:
        try:
            top_netlist = netlist_for(TOP, args.top, build)
            if engine_netlist is None:
                raise Failure("the engine netlist is needed for the top")
            check_level(TOP, [top_netlist, engine_netlist], engine_chain, build, args.window, args.timeout, report)
        except Failure as failure:
            report(False, f"{TOP}: {failure}")

    print(f"{counts[True]} passed, {counts[False]} failed")
    return 1 if counts[False] or not counts[True] else 0


if __name__ == "__main__":
    sys.exit(main())
