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

![Top level after routing (run top-18b)](runs/aldeburgh_corr_final.png)

## Status

Both levels give `SIGNOFF PASS` in run top-18b. Run top-18 was one `make
signoff` from a clean clone of commit 66fbf4b with an empty build folder,
brought forward to commit 744fcea before its ECO started (that commit
changes only the ECO's scripts, which no earlier step reads). The engine
signed off, and the top failed only its tap rules, because the ECO's
legalization had moved taps. Run top-18b is the same database with the
ECO's tap pass restored (commit 1b18af8), the top's sign-off, the
project's own checks and the hand-off views run again. No single
`make signoff` of 1b18af8 has been run.

One target is missed and stays open in `signoff/pending`: the `core_clk`
insertion across both levels, 370.4 ps at SS against 350 ps, with 92.3 ps
of skew at SS and 82.1 ps at TT against 80 ps. This is worse than release
1.0 (355.8 ps), and the cause is given under Open items. Every other target
is met. The RTL is frozen, and the die outline is fixed at 244.035 x
196.092 um (47,853 um2).

## Targets and results

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts, which read
sign-off's parasitics of both levels linked flat. Engine figures are from
the engine built in run top-18 (engine-12), top figures from run top-18b.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +42.1 ps, top +29.4 ps | engine-12, top-18b |
| Hold at SS, TT and FF, both modes | met | engine +15.9 ps (FF); top +0.7 ps (FF, both modes) | engine-12, top-18b |
| Flat setup and hold, both levels linked (own script) | met | setup +16.5 ps at SS (`scan_in[2]`), hold +0.6 ps at FF | top-18b |
| Channels per 12,288-cycle block | 66 or more | 66 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 on the RTL and on the routed netlist from four starts ([table](runs/reset-sweep.rst)) | top-18b |
| Coverage, lines and branches | 90% | top 98.8% and 97.7%; engine 100% and 100% | top-18b, engine-12 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 19; engine 30 and 16 | top-18b, engine-12 |
| Insertion delay across both levels (own script) | 350 ps | **missed**: 370.4 ps at SS (bank SRAM `u_bank_l2_s0_a`), 315.8 ps at TT, 289.2 ps at FF | top-18b |
| Skew across both levels (own script) | 80 ps | **missed**: 92.3 ps at SS, 82.1 ps at TT; 77.6 ps at FF | top-18b |
| Clock slew at TT | 60 ps | engine 29.4 ps, top 42.3 ps | engine-12, top-18b |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 12 buses met at SS and FF, worst skew 26.3 ps, worst delay 149.2 ps (SS) ([table](runs/gray-pointers.rst)) | top-18b |
| SLVT share (own script) | 28% | 8.4% over all cells (7,581 of 90,655) | top-18b |
| Static IR drop, worst rail | 0.5% engine, 1.5% top | engine 0.35%, top 1.43% | engine-12, top-18b |
| DRC, LVS | clean | 0 and pass at both levels | engine-12, top-18b |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-18b |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-18b |
| Cells as placed | about 53,000 in the requirement (an estimate); about 73,800 in the corrected plan | 73,801 before trees and hold (6 x 7,161 + 30,835), which meets the corrected plan | engine-12, top-18 |
| Die outline | 1.25:1 at 53% | 244.035 x 196.092 um (47,853 um2), 53% starting utilization | top-11 |
| Power at TT, workload | none | 204.3 mW (engines 6 x 5.51 mW), an estimate for the SRAMs' share | top-18b, engine-12 |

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
| `make ci` | the landing checks (the test command CI runs) |
| `make place-engine`, `make place-top` | each level through placement |
| `make route-engine`, `make route-top` | each level to GDS; a GDS is streamed again only when its final DEF is newer |
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl` in three passes: clock sinks on the routed extraction, functional repair, scan-shift repair and route; then the threshold-voltage step), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level, the project's own checks and result tables (`scripts/own_checks.sh`, logs and tables in `build/own/`) and the hand-off views |
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make records RUN=NAME` | the Gray pointer, reset sweep, and timing and IR tables of a finished `make signoff`, written into `runs/` under the run's name (`scripts/result_tables.py`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

A full `make signoff` took 2 h 35 min (run top-14) and 2 h 14 min (run
top-15) on 15 cores (engine on 5 threads, top on 8). Run top-18, with the
ECO's clock pass and its extra route, took 2 h 57 min up to the end of the
top's sign-off.

## Open items

- DRT-1231 in the ECO. The incremental detailed route of the ECO found no
  access point on a pin that the edits had not touched (runs top-10 and
  top-12). The cause inside the router was not found, so the ECO routes
  every signal net again from its global route, once in the clock pass and
  once in the shift pass (about 20 minutes each). Whether the one-site pad
  around new cells alone would prevent it is untested.
- The clock insertion across both levels is 370.4 ps at SS against 350 ps,
  and the skew 92.3 ps at SS and 82.1 ps at TT against 80 ps (run top-18b,
  [runs/clock-closure.rst](runs/clock-closure.rst)). The best figure measured
  is still release 1.0's 355.8 ps. Of the three changes tried, the dump
  queues' own branch (A) works: they arrive at 291.9 ps, in the middle of
  the sinks. The trunk of twice the width (B) is off the kit's width table on
  every routing layer, and was not run. The ECO's clock pass (C) took the
  late registers behind `clkbuf_4_9_0` from 363.8 ps to 280.9 ps, but its
  copies of that branch buffer load the level-2 net above it, and the bank
  SRAMs `u_bank_l2_s0_a` and `_b` and the bank writer's registers, which
  hang below the same net, became the latest sinks (370.4 ps, up from
  339.2 ps). C judges a split only on the sinks that it moves, so it did not
  see this. The next step is to judge each split on every sink of the clock
  and to prefer the branch buffer's own input net.
- The ECO's legalization sets every instance that is not on its list of
  unchanged cells to `PLACED`, the floorplan's taps and endcaps included,
  so detailed placement moves some of them off their rows (211 cells on
  three n-wells without a tap in run top-18). The floorplan stage now checks
  that every row segment is tapped (it adds none on this outline), and the
  ECO's tap pass stays, after the threshold-voltage step, to replace what
  the legalization moved. Keeping the taps `LOCKED` in the ECO is the fix,
  and it has not been run.
- Hold at FF is +0.7 ps at sign-off and +0.6 ps flat, which leaves no margin
  (run top-18b). Release 1.0 had +4.5 ps.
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

Release 1.1 is commit a5a4b02. It differs from commit 1b18af8, the flow of
run top-18b, only in README.md, doc/, runs/ and `signoff/pending`, none of
which the flow or sign-off reads for its figures. Its figures are those of the table above,
from runs top-18 and top-18b. Both levels give `SIGNOFF PASS`, and the
project's own checks pass except the clock report, which fails the
`core_clk` insertion and skew (see Open items). The release moves the
planned size to about 73,800 placed cells, checks the taps at the
floorplan, gives the dump queues a clock branch of their own, adds the
ECO's clock pass, and finishes the style pass over rtl/ and tb/. The open
items above are open in the release.

