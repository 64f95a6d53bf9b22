#!/usr/bin/env bash
# Held-net route of the change, in rounds
#
# The detailed router does not apply the corner-spacing rule against held
# special wiring, so each round is followed by the router's own rule check
# with every net as ordinary wiring. Every net of a marker that touches a
# routed net is routed again in the next round, with all other nets held,
# its own wiring from earlier rounds included.

set -euo pipefail
results=$1
rounds=${ROUNDS:-6}
scripts=$(cd "$(dirname "$0")" && pwd)

cp "$results/8_3_place.nets" "$results/8_4_route.nets"
def=$results/8_3_place.def
odb=$results/8_3_place.odb
nets=$results/8_3_place.nets
previous=
for round in $(seq 1 "$rounds"); do
  stem=$results/8_4_round$round
  PATCHED_DEF=$def CHANGED_NETS=$nets ROUTED_DEF=${stem}_routed.def \
    openroad -no_init -no_splash -exit "$scripts/route_change.tcl" >"${stem}_route.log" 2>&1
  grep -E "FLW-099[3-9]|DRT-0199" "${stem}_route.log"
  python3 "$scripts/splice_routes.py" --patched "$def" --routed "${stem}_routed.def" --nets "$nets" \
    --output "${stem}_spliced.def"
  PATCHED_ODB=$odb SPLICED_DEF=${stem}_spliced.def CHANGED_NETS=$nets OUTPUT_ODB=$stem.odb \
    openroad -no_init -no_splash -python -exit "$scripts/finish_odb.py" >"${stem}_finish.log" 2>&1
  grep FLW "${stem}_finish.log"
  CHECK_DEF=$stem.def CHANGED_NETS=$results/8_4_route.nets CHECK_REPORT=${stem}_check.rpt \
    openroad -no_init -no_splash -exit "$scripts/check_change.tcl" >"${stem}_check.log" 2>&1

  # Nets of the markers that touch a routed net
  # A clock net of release 1.1 stays held, and only its partner is routed
  # again, unless the same pair was a marker in the round before.
  python3 - "$results/8_4_route.nets" "${stem}_check.rpt" "${stem}.nets" "$stem.def" "$previous" <<'PYTHON'
import re
import sys

routed = set(open(sys.argv[1]).read().split())
before = open(sys.argv[5]).read() if sys.argv[5] else ""
repeated = set()
for sources in re.findall(r"srcs: (.*)\n", before):
    repeated.add(frozenset(source[4:] for source in sources.split() if source.startswith("net:")))
nets = open(sys.argv[4]).read().split("\nNETS ")[1]
clocks = {entry.split()[0] for entry in re.split(r"\n\s*- ", nets) if "+ USE CLOCK" in entry}
again = set()
markers = 0
for kind, sources in re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n", open(sys.argv[2]).read()):
    names = {source[4:] for source in sources.split() if source.startswith("net:")}
    if names & routed and len(names) > 1:
        markers += 1
        if frozenset(names) in repeated:
            again |= names
        else:
            again |= {name for name in names if name in routed or name not in clocks}
print(f"round markers between a routed net and another: {markers}, nets to route again: {len(again)}")
open(sys.argv[3], "w").write("".join(f"{name}\n" for name in sorted(again)))
PYTHON
  if [[ ! -s ${stem}.nets ]]; then
    cp "$stem.odb" "$results/6_1_fill.odb"
    echo "route clean after $round rounds, $(wc -l <"$results/8_4_route.nets") nets routed"
    exit 0
  fi
  sort -u "$results/8_4_route.nets" "${stem}.nets" -o "$results/8_4_route.nets"
  previous=${stem}_check.rpt

  # Next round: the marker nets lose their wiring
  ODB=$stem.odb NETS=${stem}.nets OUT=${stem}_next openroad -no_init -no_splash -exit "$scripts/strip_nets.tcl" \
    >"${stem}_next.log" 2>&1
  def=${stem}_next.def
  odb=${stem}_next.odb
  nets=${stem}.nets
done
cp "$stem.odb" "$results/6_1_fill.odb"
echo "route not clean after $rounds rounds, see ${stem}_check.rpt"
exit 1
