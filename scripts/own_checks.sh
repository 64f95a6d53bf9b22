#!/usr/bin/env bash
# The project's own checks on the routed levels, run by 'make signoff' once
# both sign-off runs are done. Parasitics are sign-off's own extraction.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own
engine_results=build/corr_engine/results/asap7/corr_engine/base
top_results=${TOP_RESULTS:-build/aldeburgh_corr/results/asap7/aldeburgh_corr/eco}
engine_rc=build/signoff/corr_engine/parasitics
top_rc=build/signoff/aldeburgh_corr/parasitics

rm -rf "$out"
mkdir -p "$out"
source scripts/checks.sh

levels=(--engine-netlist "$engine_results/6_final.v" --top-netlist "$top_results/6_final.v"
        --engine-spef "slow=$engine_rc/SS.spef" --engine-spef "fast=$engine_rc/FF.spef"
        --top-spef "slow=$top_rc/SS.spef" --top-spef "fast=$top_rc/FF.spef")

check fourstate python3 scripts/fourstate_sim.py --build "$out/fourstate"
check scan_shift python3 scripts/scan_shift_sim.py --engine "$engine_results/6_final.odb" \
  --top "$top_results/6_final.odb" --build "$out/scan"
check clock_tree tclsh scripts/clock_report.tcl "${levels[@]}" --out "$out/clock"
check flat_timing tclsh scripts/flat_timing.tcl "${levels[@]}" --out "$out/flat"
check gray_pointers tclsh scripts/gray_report.tcl --odb "$top_results/6_final.odb" \
  --spef "slow=$top_rc/SS.spef" --spef "fast=$top_rc/FF.spef"
check slvt_share openroad -no_splash -python scripts/slvt_share.py \
  --engine "$engine_results/6_final.odb" --top "$top_results/6_final.odb"

# Every item line of every check, for the run records
grep -h -E "^(PASS|FAIL) " "$out"/*.log >"$out/items.txt"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
