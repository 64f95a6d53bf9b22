#!/usr/bin/env bash
# Landing checks, run by 'make ci'

set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/ci
engine_results=build/corr_engine/results/asap7/corr_engine/base
top_results=build/aldeburgh_corr/results/asap7/aldeburgh_corr/base

rm -rf "$out"
mkdir -p "$out"
source scripts/checks.sh

# Sign-off on the sources
signoff_checks=lock,design,bench,coverage,mutants

signoff run signoff/corr_engine.toml --only "$signoff_checks" >"$out/sources_corr_engine.run" 2>&1 &
engine_sources=$!
signoff run signoff/aldeburgh_corr.toml --only "$signoff_checks" >"$out/sources_aldeburgh_corr.run" 2>&1 &
top_sources=$!

sources() {
  wait "$1"
  local status=$?
  cat "$out/sources_$2.run"
  return $status
}

# Engine through placement
check engine_place make place-engine FLOW_HOME="$FLOW_HOME"

# Constraints and legality of the placed engine
cat >"$out/placed.tcl" <<'EOF'
read_db $::env(ODB)
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_sdc $::env(SDC)
check_setup -verbose
if {[catch {check_placement -verbose} message]} {
  puts "illegal placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "unconnected supply $net: $message"
  }
}
EOF

placed_checks() {
  local mode=$1
  local log=$out/placed_$mode.txt
  ODB=$engine_results/3_place.odb SDC=constraints/corr_engine_$mode.sdc FLOW_HOME=$FLOW_HOME \
    openroad -no_init -no_splash -threads 2 -exit "$out/placed.tcl" >"$log" 2>&1 || { echo "openroad stopped"; return 1; }
  clean_log "$log" "' not found|no valid objects|unconstrained endpoints|missing set_(input|output)_delay|no clock|illegal placement|unconnected supply|\\[ERROR"
}

check engine_constraints_func placed_checks func
check engine_constraints_shift placed_checks shift

# Logs of the stages that read the SDC
flow_logs() {
  local logs=(build/corr_engine/logs/asap7/corr_engine/base/[23]_*.log)
  [[ -s ${logs[0]} ]] || { echo "no floorplan or placement logs"; return 1; }
  ! grep -E "' not found|no valid objects" "${logs[@]}"
}

check engine_flow_logs flow_logs

# Top through placement, which needs the engine's abstract
check top_place make place-top FLOW_HOME="$FLOW_HOME"

# The top's SDC, read once on the synthesized netlist
top_sdc() {
  local log=build/aldeburgh_corr/logs/asap7/aldeburgh_corr/base/1_synth.log
  grep -q "read_sdc" "$log" || { echo "$log shows no read_sdc"; return 1; }
  ! grep -E "' not found|no valid objects" "$log"
}

check top_constraints top_sdc

# Early sign-off of constraints and taps on both placed levels
check engine_early signoff run signoff/corr_engine.toml --early "$engine_results/3_place.odb"
check top_early signoff run signoff/aldeburgh_corr.toml --early "$top_results/3_place.odb"

# Floorplan and scan targets
check engine_floorplan python3 scripts/check_floorplan.py corr_engine --odb "$engine_results/3_place.odb"
check top_floorplan python3 scripts/check_floorplan.py aldeburgh_corr --odb "$top_results/3_place.odb"

# Floorplan check on bad settings
bad_input() {
  ! python3 scripts/check_floorplan.py aldeburgh_corr --config tests/cases/floorplan_bad.mk >"$out/floorplan_bad.txt" || return 1
  cat "$out/floorplan_bad.txt"
  grep -q "FAIL settings/die_area" "$out/floorplan_bad.txt" && grep -q "FAIL settings/routing_layer" "$out/floorplan_bad.txt"
}

check floorplan_bad_input bad_input

# Result tables on bad input
tables_bad_input() {
  local log=$out/tables_bad.txt
  ! python3 scripts/result_tables.py gray --log tests/cases/gray_bad.log --out "$out/tables_bad" >"$log" || return 1
  ! python3 scripts/result_tables.py sweep --signoff tests/cases/sweep_bad --out "$out/tables_bad" >>"$log" || return 1
  cat "$log"
  grep -q "FAIL gray: lane 0 write pointer at slow has bits \[0, 1, 2, 3\]" "$log" &&
    grep -q "FAIL sweep: .*did not end with BENCH PASS" "$log"
}

check tables_bad_input tables_bad_input

# Four-state reset simulation of the RTL
check fourstate python3 scripts/fourstate_sim.py --build "$out/fourstate"

# Sign-off on the sources, started at the top
check sources_corr_engine sources "$engine_sources" corr_engine
check sources_aldeburgh_corr sources "$top_sources" aldeburgh_corr

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
