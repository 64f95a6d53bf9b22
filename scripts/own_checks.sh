#!/usr/bin/env bash
# Project checks on the routed levels, run by 'make signoff'
# They must run after both sign-off runs, because the parasitics are taken
# from the sign-off extraction.

set -uo pipefail
cd "$(dirname "$0")/.."

# TOP_LEVEL (the sign-off run), TOP_RESULTS and DESIGN let them run on
# another top, such as a change's.
top_level=${TOP_LEVEL:-aldeburgh_corr}
out=${OWN_OUT:-build/own}
engine_results=build/corr_engine/results/asap7/corr_engine/base
top_results=${TOP_RESULTS:-build/aldeburgh_corr/results/asap7/aldeburgh_corr/eco}
design=${DESIGN:-designs/aldeburgh_corr.json}
engine_rc=build/signoff/corr_engine/parasitics
top_rc=build/signoff/$top_level/parasitics

rm -rf "$out"
mkdir -p "$out"
source scripts/checks.sh

levels=(--engine-netlist "$engine_results/6_final.v" --top-netlist "$top_results/6_final.v"
        --engine-spef "slow=$engine_rc/SS.spef" --engine-spef "fast=$engine_rc/FF.spef"
        --top-spef "slow=$top_rc/SS.spef" --top-spef "fast=$top_rc/FF.spef")

check fourstate python3 scripts/fourstate_sim.py --build "$out/fourstate" --design "$design"
check scan_shift python3 scripts/scan_shift_sim.py --engine "$engine_results/6_final.odb" \
  --top "$top_results/6_final.odb" --build "$out/scan"
check clock_tree tclsh scripts/clock_report.tcl "${levels[@]}" --corners "slow typical fast" \
  --engine-spef "typical=$engine_rc/TT.spef" --top-spef "typical=$top_rc/TT.spef" --out "$out/clock"
check flat_timing tclsh scripts/flat_timing.tcl "${levels[@]}" --out "$out/flat"
check gray_pointers tclsh scripts/gray_report.tcl --odb "$top_results/6_final.odb" \
  --spef "slow=$top_rc/SS.spef" --spef "fast=$top_rc/FF.spef"

# Gray report on missing pointers
gray_missing() {
  local report=$out/gray_missing.txt
  ! tclsh scripts/gray_report.tcl --odb "$top_results/6_final.odb" --lanes 4 --bits 6 \
    --corners slow --spef "slow=$top_rc/SS.spef" >"$report" 2>&1 || { echo "passed with a lane and a bit too many"; return 1; }
  grep -q "^FAIL gray/lanes 3 lanes with pointers, expected 4" "$report" || { echo "no lane miss in $report"; return 1; }
  grep -q "^FAIL gray/lane0/write/slow bits" "$report" || { echo "no bit miss in $report"; return 1; }
  echo "fails as it should, see $report"
}

check gray_bad_input gray_missing
check slvt_share openroad -no_splash -python scripts/slvt_share.py \
  --engine "$engine_results/6_final.odb" --top "$top_results/6_final.odb"

# Result tables for runs/
check gray_table python3 scripts/result_tables.py gray --log "$out/gray_pointers.log" --out "$out/tables"
check reset_sweep_table python3 scripts/result_tables.py sweep --level "$top_level" --out "$out/tables"
check excerpts python3 scripts/result_tables.py excerpts --level "$top_level" --out "$out/tables"

# Item lines for the run records
grep -h -E "^(PASS|FAIL) " "$out"/*.log >"$out/items.txt"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
