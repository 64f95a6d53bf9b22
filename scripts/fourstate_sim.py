#!/usr/bin/env python3
"""Four-state reset simulation of aldeburgh_corr in Icarus Verilog."""

import argparse
import glob
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate"

CHECKS = [
    "power_up.incr_axis_tready",
    "power_up.dump_axis_tvalid",
    "power_up.dump_axis_tlast",
    "power_up.ring_out_valid",
    "power_up.scan_out",
    "power_up.state_memories_cleared",
    "power_up.incr_ready",
    "traffic.controls_known",
    "lane0_reset.controls_known",
    "lane1_reset.controls_known",
    "lane2_reset.controls_known",
    "ring_reset.controls_known",
    "core_reset.controls_known",
]


def design_sources(design_file):
    design = json.loads(Path(design_file).read_text())
    sources = []
    for pattern in design["files"]:
        sources += sorted(Path(name) for name in glob.glob(str(ROOT / pattern)))
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "fourstate"))
    parser.add_argument("--skip-core-reset", action="store_true",
                        help="hold core_rst_n high from the start (a bad run, to see the checks fail)")
    parser.add_argument("--skip-traffic", action="store_true",
                        help="leave every input idle after the power-up reset")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--design", default=str(ROOT / "designs" / "aldeburgh_corr.json"),
                        help="design file that names the RTL, such as a patched copy's")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    results = {}

    # Sources
    rtl = design_sources(args.design)
    models = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    bench = [BENCH / "ICGx1_ASAP7_75t_R.v", BENCH / "fourstate_tb.sv"]

    # Compile and run
    image = build / "fourstate.vvp"
    output = ""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        print("ERROR iverilog or vvp not found")
    else:
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb"]
        command += [str(path) for path in rtl + models + bench]
        compiled = subprocess.run(command, capture_output=True, text=True)
        (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            print(f"ERROR compile failed, see {build / 'compile.log'}")
        else:
            plusargs = []
            if args.skip_core_reset:
                plusargs.append("+skip_core_reset")
            if args.skip_traffic:
                plusargs.append("+skip_traffic")
            log = build / "sim.log"
            with log.open("w") as stream:
                try:
                    subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=stream,
                                   stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    print(f"ERROR simulation passed its {args.timeout} s limit")
            output = log.read_text()

    # Results
    for line in output.splitlines():
        fields = line.split(maxsplit=3)
        if len(fields) >= 3 and fields[0] == "CHECK":
            results[fields[1]] = (fields[2] == "PASS", fields[3] if len(fields) > 3 else "")
        elif line.startswith("INFO"):
            print(line)

    passed = 0
    failed = 0
    for name in CHECKS + sorted(set(results) - set(CHECKS)):
        ok, detail = results.get(name, (False, "did not run"))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
