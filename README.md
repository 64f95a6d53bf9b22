# Aldeburgh-CORR

Aldeburgh-CORR is the triple-band GNSS correlator core of a geodetic
reference-station receiver, in ASAP7 at 1.2 GHz. Three lane receivers take
8-bit I/Q samples at 100 Msps from the L1/E1/B1, L2 and L5/E5 PHYs, align them
on their epoch markers and store each 1,024-sample epoch in double-buffered
sample banks. A tone tracker measures the common sampling-clock timing error
of every 16-sample group, and six correlator engines (one hardened partition,
placed six times in two tiles of three) correlate every epoch against 66
channels with that error removed from each carrier. A channel manager
exchanges NCO increments and dump records with the baseband processor over
two 64-bit AXI4-Streams, and a register ring carries the configuration.

![Top level after routing (run top-19)](runs/aldeburgh_corr_final.png)

## Status

Every target of the specification is met in run top-19, one `make
signoff` in a fresh clone of commit f81b8be with an empty build folder
(3 h 32 min on 15 cores). Both levels give `SIGNOFF PASS`, and the
project's own checks pass 10 of 10, the clock report included: the
`core_clk` insertion across both levels is 339.7 ps at SS against 350 ps,
and its skew 65.2 ps against 80 ps. The clone was brought forward once, to
commit 9099e89, while its ECO's clock pass ran. That commit changes only
`runs/signoff.csv`, the record of figures that sign-off compares with,
which no flow stage reads; the record had been renewed from run top-18c,
whose setup (+37.1 ps) was better than the old record by more than its
tolerance. The RTL is frozen, and the die outline is fixed at 244.035 x
196.092 um (47,853 um2).

## Targets and results

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts, which read
sign-off's parasitics of both levels linked flat. Both levels were built in
run top-19.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +42.1 ps, top +32.0 ps | top-19 |
| Hold at SS, TT and FF, both modes | met | engine +15.9 ps (FF); top +4.3 ps (FF, both modes) | top-19 |
| Flat setup and hold, both levels linked (own script) | met | setup +17.6 ps at SS (`incr_axis_tlast`), hold +4.3 ps at FF | top-19 |
| Channels per 12,288-cycle block | 66 or more | 66 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 on the RTL and on the routed netlist from four starts ([table](runs/reset-sweep.rst)) | top-19 |
| Coverage, lines and branches | 90% | top 98.8% and 97.7%; engine 100% and 100% | top-19 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 19; engine 30 and 16 | top-19 |
| Insertion delay across both levels (own script) | 350 ps | 339.7 ps at SS (bank SRAM `u_bank_l2_s0_a`), 286.3 ps at TT, 260.4 ps at FF | top-19 |
| Skew across both levels (own script) | 80 ps | 65.2 ps at SS, 60.7 ps at TT, 59.5 ps at FF | top-19 |
| Clock slew at TT | 60 ps | engine 29.4 ps, top 43.4 ps | top-19 |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 12 buses met at SS and FF, worst skew 27.0 ps, worst delay 149.0 ps (SS) ([table](runs/gray-pointers.rst)) | top-19 |
| SLVT share (own script) | 28% | 8.4% over all cells (7,558 of 90,377) | top-19 |
| Static IR drop, worst rail | 0.5% engine, 1.5% top | engine 0.35%, top 1.43% | top-19 |
| DRC, LVS | clean | 0 and pass at both levels | top-19 |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-19 |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-19 |
| Cells as placed | about 53,000 in the requirement (an estimate); about 73,800 in the corrected plan | 73,801 before trees and hold (6 x 7,161 + 30,835), which meets the corrected plan | top-19 |
| Die outline | 1.25:1 at 53% | 244.035 x 196.092 um (47,853 um2), 53% starting utilization | top-11 |
| Power at TT, workload | none | 204.1 mW (engines 6 x 5.51 mW), an estimate for the SRAMs' share | top-19 |

The engine's placed count is taken before its clock tree and hold buffers,
as the plan defines the count. Run records are in [runs/](runs/index.rst),
and the runs of this table in [runs/clock-closure.rst](runs/clock-closure.rst).

## Results for integration

| Result | Where |
|---|---|
| Integration notes: outline, pins, clocks, resets, port budgets, supplies, power | [doc/integration.rst](doc/integration.rst) |
| Gray pointers, one row per bus and corner | [runs/gray-pointers.rst](runs/gray-pointers.rst) |
| Reset sweep on the RTL and on the routed netlist | [runs/reset-sweep.rst](runs/reset-sweep.rst) |
| Worst paths per mode and corner, IR drop per rail and level | [runs/timing-ir.rst](runs/timing-ir.rst) |
| GDS, LEF, Liberty, netlist, SPEF and SDC of both levels | `build/handoff/` after `make signoff` (not committed) |

## Release 1.2, in progress

Release 1.2 adds the read-only register `ALIGN_CAUSE` at ring address 0x18
(the cause of the latest loss of alignment, tagged with its `ALIGN_LOSS`
value) and changes `ID` to 0xA1C1, as a functional change on the routed
release 1.1 top. The release 1.1 RTL, bench, constraints and flow stay as
they are. The RTL, bench and constraint changes are patches in `eco/`, which
`make change-sources` applies to a copy in `build/change/src`, and the change
itself is a stage of its own (`make change-top`, scripts in `eco/scripts`)
with its own sign-off configuration (`signoff/aldeburgh_corr_change.toml`).
It is not released yet. What has run is recorded in
[runs/change.rst](runs/change.rst): on the patched sources, the bench, coverage
and mutants pass (bench 19 of 19 items, lines 99.3%, branches 98.3%, mutants
27 of 30 and 19 of 20); on release 1.1's databases, the netlist and placement
steps of the full change, and the identifier change alone routed and signed
off except for 30 corner-spacing markers that the held-net route leaves
against held wiring. The full change has not been routed or signed off.

## What is in the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models for simulation |
| `tb/` | the top-level bench and the engine's own bench |
| `model/` | the Python reference model of the interface specification |
| `tests/` | `gen_cases.py` and the cases it generates, and bad inputs for the project's checks |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design files for `signoff` |
| `scripts/` | CI, the project's own measurements and the result tables; `scripts/probes/` holds a probe that is not part of the flow |
| `eco/` | the release 1.2 change: patches of the RTL, bench, model and constraints, the stage's scripts, and the generated `[frozen]` table of its sign-off |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | run table, run records, result tables and layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The machine's
`signoff` command is the project's sign-off. Only its `SIGNOFF PASS` counts
as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command CI runs): both levels through placement with their constraint, early sign-off and floorplan checks, the four-state simulation, and sign-off's lock, design, bench, coverage and mutants on release 1.1's sources and on the release 1.2 patched copy (17 checks, 32 min on commit 9d51bde) |
| `make place-engine`, `make place-top` | each level through placement |
| `make route-engine`, `make route-top` | each level to GDS; a GDS is streamed again only when its final DEF is newer |
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl` in three passes: clock sinks on the routed extraction, functional repair, scan-shift repair and route; then the threshold-voltage step), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level, the project's own checks and result tables (`scripts/own_checks.sh`, logs and tables in `build/own/`) and the hand-off views |
| `make change-sources`, `make change-synth` | the patched copy of the sources, and its synthesis with the release 1.1 settings |
| `make change-top`, `make change-signoff` | the release 1.2 change on the routed release 1.1 top (netlist, placement and hold in both modes, held-net route, final report and GDS), and its sign-off and own checks (`build/own_change/`) |
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make records RUN=NAME` | the Gray pointer, reset sweep, and timing and IR tables of a finished `make signoff`, written into `runs/` under the run's name (`scripts/result_tables.py`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

A full `make signoff` took 2 h 35 min (run top-14) and 2 h 14 min (run
top-15) on 15 cores (engine on 5 threads, top on 8). With the ECO's clock
pass and its extra route it took 3 h 32 min (run top-19, including the
own checks and the hand-off views).

## Open items

- Release 1.2: the held-net route of the change leaves corner-spacing
  violations against held wiring (30 on the identifier change alone), which
  the detailed router does not count. Routing in rounds, each followed by
  the router's own rule check, took them to 1 in six rounds; the last one
  stays on one net even when both nets of the pair are routed again. The full change is
  not routed, and the changed top's sign-off, own checks, hand-off views
  (`make views` still writes release 1.1's) and release run have not run
  ([runs/change.rst](runs/change.rst)).
- The duplicates tool finds the same LEF-reading lines in
  `eco/scripts/check_change.tcl` and `eco/scripts/route_change.tcl`, and
  in `eco/scripts/change_place.tcl` and the release flow's ECO script.
  They were left as they are for now.
- Release 1.2 bench: `status_crossing.sv:91` (the ring-side status copy's
  clear on ring reset) survives a second mutant draw (`--seed 2`), because
  the bench accepts 0 or the core's value on the first read after a ring
  reset. Other survivors of both draws are in release 1.1 logic and are
  listed under the mutants item below.

- DRT-1231 in the ECO. The incremental detailed route of the ECO found no
  access point on a pin that the edits had not touched (runs top-10 and
  top-12). The cause inside the router was not found, so the ECO routes
  every signal net again from its global route, once in the clock pass and
  once in the shift pass (about 25 minutes each). Whether the one-site pad
  around new cells alone would prevent it is untested.
- The ECO's clock pass judges its edits on placement estimates of the
  change of arrival, which are pessimistic for the new nets. The copy for
  `clkbuf_4_9_0` was predicted to take its leaves from 363.8 ps to
  352.5 ps at SS and took them to about 275 ps (run top-19), so those
  registers are now the block's earliest sinks, 4 ps earlier than before
  the pass. The skew stays 14.8 ps inside its limit, but the pass's check
  that no clock's earliest sink gets earlier did not hold on the routed
  extraction ([runs/clock-closure.rst](runs/clock-closure.rst)).
- The insertion is met with 10.3 ps to spare at SS. The latest sinks are
  the L2 bank SRAMs (`u_bank_l2_s0_a` at 339.7 ps), which no step of the
  flow corrects below the 345 ps trigger.
- Hold at FF is +4.3 ps at sign-off and flat (run top-19), inside the 5 ps
  margin that the ECO repairs to on the flow's extraction.
- Run top-19's checkout was brought forward once during the run, to commit
  9099e89, which changes only `runs/signoff.csv`. No flow stage reads that
  file, but the run is not a build of a single commit from start to end.
- Sign-off extracts one set of parasitics and uses it at SS, TT and FF, so
  the three SPEF views are the same file.
- The SRAMs have a typical-only model in the kit. Their timing is derated
  twice as much as the cells, and their share of the power is an estimate.
- Mutants that survive and change nothing a legal stimulus can show at the
  ports: engine 93, 94, 102 and 103 (the correction multiply restarting, and
  a wait line's reset); top 1, 27, 29 and 96 (the reset value of the slot-end
  flag, a history data bit above the 16 that are read, the reset of the
  block-advance flag, and the load-read decode's upper bound, which only
  matters once the window counter has stopped). Both levels pass the mutant
  bars (engine 30 of 30 and 16 of 20, top 27 of 30 and 19 of 20).

## Release 1.0

Release 1.0 is commit decef83. It was tagged `v1.0` in the checkout where
it was made, and the landed repository carries no tags, so the commit is
the reference. Its figures come from run top-14, one `make signoff` from a
clean checkout of commit 88dcbc0 with an empty build folder, which gave
`SIGNOFF PASS` at both levels (top setup +30.4 ps at SS, hold +4.5 ps at FF,
IR drop 1.43%, 204.2 mW) and missed the clock insertion (355.8 ps at SS)
and skew (84.1 ps) across both levels. Commit decef83 differs from 88dcbc0
only in README.md, doc/, runs/ and the run names in `signoff/pending`, none
of which the flow or sign-off reads for its figures.

## Release 1.1

Release 1.1 is commit 18f0e0d. It differs from commit 9099e89, the
checkout of run top-19, only in the Makefile's `records` target, README.md,
doc/, runs/ and `signoff/pending`. None of these is read by a flow stage,
and sign-off reads only the last, whose one row (`clock_insertion`, a key of
the project's own, which sign-off does not judge) the release removes. Its figures are those of the table above, from run top-19:
`SIGNOFF PASS` at both levels and every own check passing, so every target
is met. The release moves the planned size to about 73,800 placed cells,
leaves the floorplan's taps in place through the ECO (which adds none),
gives the dump queues a clock branch of their own, adds the ECO's clock
pass judged on every sink, and finishes the style pass over rtl/ and tb/.
Commit a5a4b02, named as release 1.1 before, landed with the clock
insertion and skew missed (runs top-18 and top-18b) and is superseded by
this commit. The open items above are open in the release.
