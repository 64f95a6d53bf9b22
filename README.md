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

![Top level after routing (run top-24)](runs/aldeburgh_corr_top24.png)

## Status

The released design is release 1.1.1 (commit e462b15, run top-24): both
levels give `SIGNOFF PASS` and every own check passes, with the figures in
the table below. It mends three faults of release 1.1's RTL: a `TONE_INCR_0`
copy taken at a commit was applied from sample 1, a core reset could reload
the status holding register while the ring side captured it, and a commit
126 or 127 cycles after a block's due time lost its epoch to a blank block.
Release 1.1 (commit 18f0e0d, run top-19) is superseded. Release 1.2 is
deferred.

## Targets and results (release 1.1.1)

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts, which read
sign-off's parasitics of both levels linked flat. Both levels were built in
run top-24, one `make signoff` from an empty build folder.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +42.1 ps, top +34.4 ps | top-24 |
| Hold at SS, TT and FF, both modes | met | engine +15.9 ps (FF); top +3.7 ps (FF, both modes) | top-24 |
| Flat setup and hold, both levels linked (own script) | met | setup +15.0 ps at SS (`dump_axis_tready`), hold +3.6 ps at FF | top-24 |
| Channels per 12,288-cycle block | 66 or more | 66 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 on the RTL and on the routed netlist from four starts ([table](runs/reset-sweep.rst)) | top-24 |
| Coverage, lines and branches | 90% | top 98.8% and 97.8%; engine 100% and 100% | top-24 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 19; engine 30 and 16 | top-24 |
| Insertion delay across both levels (own script) | 350 ps | 348.3 ps at SS (an engine register behind `g_engine[4]`), 295.3 ps at TT, 269.5 ps at FF | top-24 |
| Skew across both levels (own script) | 80 ps | 73.7 ps at SS, 72.6 ps at TT, 73.5 ps at FF | top-24 |
| Port skew of `core_clk` (registers on port paths about the mean arrival) | 41.65 ps | 26.1 ps at SS, 20.2 ps at TT, 19.4 ps at FF | top-24 |
| Clock slew at TT | 60 ps | engine 29.4 ps, top 40.2 ps | top-24 |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 12 buses met at SS and FF, worst skew 51.4 ps, worst delay 160.1 ps (SS) ([table](runs/gray-pointers.rst)) | top-24 |
| SLVT share (own script) | 28% | 8.2% over all cells (7,556 of 91,661) | top-24 |
| Static IR drop, worst rail | 0.5% engine, 1.5% top | engine 0.35%, top 1.43% | top-24 |
| DRC, LVS | clean | 0 and pass at both levels | top-24 |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-24 |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-24 |
| Cells as placed | about 53,000 in the requirement (an estimate); about 73,800 in the corrected plan | 73,801 before trees and hold (6 x 7,161 + 30,835), which meets the corrected plan | engine-8 to engine-10, top-12 and top-13 (not counted again since) |
| Die outline | 1.25:1 at 53% | 244.035 x 196.092 um (47,853 um2), 53% starting utilization | top-11 |
| Power at TT, workload | none | 204.3 mW (engines 6 x 5.51 mW), an estimate for the SRAMs' share | top-24 |

The engine's placed count is taken before its clock tree and hold buffers,
as the plan defines the count. Run records are in [runs/](runs/index.rst),
and the runs of this table in [runs/mend-run.rst](runs/mend-run.rst).

## Results for integration

| Result | Where |
|---|---|
| Integration notes: outline, pins, clocks, resets, port budgets, supplies, power | [doc/integration.rst](doc/integration.rst) |
| Gray pointers, one row per bus and corner | [runs/gray-pointers.rst](runs/gray-pointers.rst) |
| Reset sweep on the RTL and on the routed netlist | [runs/reset-sweep.rst](runs/reset-sweep.rst) |
| Worst paths per mode and corner, IR drop per rail and level | [runs/timing-ir.rst](runs/timing-ir.rst) |
| GDS, LEF, Liberty, netlist, SPEF and SDC of both levels | `build/handoff/` after `make signoff` (not committed) |

## Release 1.1.1

Release 1.1.1 mends three faults of release 1.1 in the RTL and changes
nothing else (`ID` still reads 0xA1C0):

- The tone tracker's band 0 reads its increment from the configuration copy
  in its own cycle, so a `TONE_INCR_0` copy taken at a commit applies from
  the advance after sample 0, as the specification's Tone tracker section
  requires. The bench's `defer` run writes each band's increment while
  aligned and checks the next epoch's records against the model. It fails
  on the release 1.1 tone tracker (66 records of each band 0 epoch wrong).
- The status crossing keeps its holding register still for 127 core cycles
  after a core reset, longer than the ring side's synchronizer and capture
  take at 50 MHz, so every copy the ring side captures is whole. An
  assertion in the RTL fails if the holding register loads while the ring
  side can capture it. It fails in the bench's `reset_sweep` and
  `core_reset` runs on the release 1.1 RTL.
- The block sequencer starts no blank block while a commit is on its way,
  so a commit 126 or 127 cycles after a due time starts its own block and
  the cadence follows it, as the specification's Blocks section requires.
  The bench's `defer` run ends by resetting all three lanes and bringing
  their clocks back late, so that the first commit after realignment comes
  127, then 126 cycles after a due time, and checks the blocks that follow
  against the model. It fails on the release 1.1 sequencer (the commit's
  block runs blank, and at 126 every later block too).

The bench passes 19 of 19 items on the mended RTL, with coverage of 98.8%
of lines and 97.8% of branches and mutants caught 27 of 30 and 19 of 20.

The mended RTL was laid out by new runs, not by a change on release 1.1's
layout (runs top-20 to top-24, [runs/mend-run.rst](runs/mend-run.rst)).
Four flow changes came with it, each in the stage named:

- Clock buffers are kept within 1 um of their rails' last via stack
  (`flow/scripts/supply_feeds.tcl`).
- The clock window step (`flow/scripts/clock_window.tcl`) swaps the
  threshold voltage of early and late leaf buffers to narrow the spread.
- The tree step (`flow/scripts/post_cts.tcl`) moves the tree builder's
  repair buffers to the middle of their leaves and takes its delay buffers
  off the engine and clock gate branches.
- The ECO's clock pass (`flow/scripts/eco_clock.tcl`) moves a sink buffer
  that is still late onto an earlier branch net, and moves the sink buffers
  of port registers later than the clock's mean arrival plus 34 ps, so that
  sign-off's port skew (5% of the period about the mean) holds; each move is
  judged on every sink.

Release 1.1.1 is commit e462b15. Its figures come from run top-24: one `make
signoff` in a fresh clone of commit 2626d61 with an empty build folder (6 h
17 min), which gave `SIGNOFF PASS` at both levels and passed every own
check. The release commit differs from 2626d61 only in README.md, doc/ and
runs/ (its result tables and pictures, not `runs/signoff.csv`), none of
which a flow stage or sign-off reads for its figures.

## Release 1.2, deferred

Release 1.2 adds the read-only register `ALIGN_CAUSE` at ring address 0x18
(the cause of the latest loss of alignment, tagged with its `ALIGN_LOSS`
value) and changes `ID` to 0xA1C1, as a functional change on the routed
release 1.1 top. It is deferred behind the mends of release 1.1.1 and not
released. Its patches (RTL, bench and model, constraints) and the change
stage's scripts stay in `eco/`, with its sign-off configuration
`signoff/aldeburgh_corr_change.toml`, outside `make signoff` and CI. They
ran at commit 7cd4f5e, where `make change-sources`, `make change-synth`,
`make change-top` and `make change-signoff` call them on release 1.1's
databases. All three patches apply to the current sources (`git apply
--check`; the bench and model patch is brought up to the bench's current
test list), but the stage has not been run on release 1.1.1's layout. What ran is recorded in
[runs/change.rst](runs/change.rst): the bench, coverage and mutants on the
patched sources, and the identifier change alone routed and signed off
except for corner-spacing markers that the held-net route leaves against
held wiring (30, and 1 after six rounds of the router's own rule check).
The full change has not been routed or signed off. Its other open points:

- The duplicates tool finds the same LEF-reading lines in
  `eco/scripts/check_change.tcl` and `eco/scripts/route_change.tcl`, and
  in `eco/scripts/change_place.tcl` and the release flow's ECO script.
- On the patched sources, `status_crossing.sv:91` (the ring-side status
  copy's clear on ring reset) survives a second mutant draw (`--seed 2`),
  because the bench accepts 0 or the core's value on the first read after a
  ring reset.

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
| `scripts/` | CI, the project's own measurements and the result tables; `scripts/probes/` holds probes that are not part of the flow |
| `eco/` | the deferred release 1.2 change: patches of the RTL, bench, model and constraints, the stage's scripts, and the generated `[frozen]` table of its sign-off (run at commit 7cd4f5e, not by `make signoff` or CI) |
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
| `make ci` | the landing checks (the test command CI runs): both levels through placement with their constraint, early sign-off and floorplan checks, the four-state simulation, and sign-off's lock, design, bench, coverage and mutants on the sources (15 checks; 20 min 49 s on commit 1f237cf in a fresh clone with an empty HOME, alone on the machine; on commit 2626d61, 15 of 15 in 38 min 6 s in a fresh clone with an empty HOME, beside the release run top-24) |
| `make place-engine`, `make place-top` | each level through placement |
| `make route-engine`, `make route-top` | each level to GDS; a GDS is streamed again only when its final DEF is newer |
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl` in three passes: clock sinks on the routed extraction, functional repair, scan-shift repair and route; then the threshold-voltage step, the clock window step and the hold swaps), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level, the project's own checks and result tables (`scripts/own_checks.sh`, logs and tables in `build/own/`) and the hand-off views |
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make records RUN=NAME` | the Gray pointer, reset sweep, and timing and IR tables of a finished `make signoff`, written into `runs/` under the run's name (`scripts/result_tables.py`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

A full `make signoff` took 2 h 35 min (run top-14) and 2 h 14 min (run
top-15) on 15 cores (engine on 5 threads, top on 8). With the ECO's clock
pass and its extra route it took 3 h 32 min (run top-19, including the
own checks and the hand-off views), 3 h 10 min in run top-20, 3 h 5 min in
run top-21, 3 h 24 min in run top-22, 3 h 48 min in run top-23 (beside
a second ECO and sign-off for most of its ECO) and 6 h 17 min in run
top-24 (beside a CI run for its first 38 minutes; the ECO took about 2 h 25 min
and the own checks 28 min).

## Open items

- The own clock report of run top-24 meets the insertion with 1.7 ps
  to spare at SS (348.3 ps, an engine register behind `g_engine[4]`). The engine trees read 100 to 114 ps past their
  pins at SS (run top-23b's own clock report), and the ECO's clock pass
  counts them so (`ECO_ENGINE_TREE`).
- The engine clock pins' input slew is 122 to 181 ps at SS (read by a probe
  on run top-23b's final database; the trunk and the engine branch are the
  same in run top-24). Sign-off's clock slew check (60 ps at TT) reads the
  top's own 6,811 register clock pins, not the engines' clock pins, and no
  own check reads them either.
- The clock pass's edit that moves a branch buffer whose loads are all late
  onto its driver's input net was refused in every run where it was tried
  (top-23b, top-24, and top-23b's database before the second edit was
  added). In run top-24 the port pass made the same kind of move for one
  sink buffer (`clkbuf_leaf_56`, onto the input net of the repair buffer's
  driver).
- The clock pass judges its moves on placement estimates. In run top-24 the
  port pass predicted the port registers from -22.7 to +35.2 ps about the
  mean at SS, 1.2 ps past its own 34 ps window, and the window step read
  -21.3 to +26.6 ps on the routed extraction. The pass holds the mean at the
  value read before its edits, edits only port registers later than the
  mean, and the earliest ones (-19.7 ps after the window step) are not
  edited.
- In run top-21b one of the ECO's clock buffers (`eco_branch_0`) still ends
  1.8 um past its bound after the clock pass's three rounds of moves and
  legalization, and the tree's `clkbuf_4_13_0` 0.2 um. Neither is among
  the worst drop spots.
- The clock window step and the hold swaps are judged on the flow's
  extraction with the engine trees counted from run top-23b's own clock
  report. On top-20b's database the step read the same spread as the own
  clock report.
- The status crossing's wait after a core reset (127 core cycles, 106 ns)
  covers the ring side's synchronizer and capture only for a ring clock
  above about 28 MHz. The specification's 50 MHz is met, and no slower ring
  clock is checked.
- The status crossing's assertion watches the ring side's synchronized
  request in zero-delay RTL simulation. The gate-level runs do not carry it,
  and no formal proof was made.
- The bench's scoreboard accepts a run of blank blocks while `STATUS`
  shows the lanes aligned. Only the runs that bound the number of blank
  blocks from above (`gaps` and `defer`) would see such a fault. The sequencer's swap-margin
  assertion is skipped after a blank block, so it is blind to it too.
- The late-commit part of `defer` keeps the lanes' bring-up skew (up to
  eight samples), not the zero skew of the issue's case, and its 126 case
  shows the commit's landing at the ports only once the sequencer is
  mended (before, the blank block has the same cycle 0). The `defer` run
  now takes 287 us of its 400 us watchdog.
- The tone increment test checks the history only through the dumps (group
  63's correction in each record's corrected phase, the others through the
  sums), changes only the high halves by 0xA595, and does not cover a copy
  taken at the first pop after realignment or two bands in one copy. No run
  of the bench saturates the timing error (`tone_tracker.sv:573`).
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
- Hold at FF is +3.7 ps at sign-off and +3.6 ps flat (run top-24), inside
  the 5 ps margin that the ECO repairs to on the flow's extraction.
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
the project's own, which sign-off does not judge) the release removes. Its figures come from run top-19 ([runs/clock-closure.rst](runs/clock-closure.rst),
layout picture [runs/aldeburgh_corr_final.png](runs/aldeburgh_corr_final.png)):
`SIGNOFF PASS` at both levels and every own check passing, so every target
is met. The release moves the planned size to about 73,800 placed cells,
leaves the floorplan's taps in place through the ECO (which adds none),
gives the dump queues a clock branch of their own, adds the ECO's clock
pass judged on every sink, and finishes the style pass over rtl/ and tb/.
Commit a5a4b02, named as release 1.1 before, landed with the clock
insertion and skew missed (runs top-18 and top-18b) and is superseded by
this commit. Run top-19's checkout was brought forward once during the
run, to commit 9099e89, which changes only `runs/signoff.csv`; no flow
stage reads that file, but the run is not a build of a single commit from
start to end. The open items above that concern release 1.1's runs are
open in the release.
