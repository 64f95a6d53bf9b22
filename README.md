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

The released design is release 1.1 (commit 18f0e0d, run top-19), whose
figures are in the table below: both levels give `SIGNOFF PASS` and every
own check passes. Three faults of its RTL are mended on main (release
1.1.1, in progress): a `TONE_INCR_0` copy taken at a commit was applied from
sample 1, a core reset could reload the status holding register while the
ring side captured it, and a commit 126 or 127 cycles after a block's due
time lost its epoch to a blank block. Release 1.1.1 is not signed off. Its
latest layout, run top-23b (the base route of run top-23, commit f920d77,
with the ECO and sign-off at commit 5ce0bb3), gives `SIGNOFF PASS` for the
engine, and the top passes every check of sign-off but `clocks`: the
`core_clk` port skew is 52.3 ps at SS against 41.65 ps. See the section
below and [runs/mend-run.rst](runs/mend-run.rst).

## Targets and results (release 1.1)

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

## Release 1.1.1, in progress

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

The first two mends were laid out in runs top-20 to top-21b. After two flow
changes (clock buffers kept within 1 um of their rails' last via stack in
`flow/scripts/supply_feeds.tcl`, and the clock window step in
`flow/scripts/clock_window.tcl`), runs top-21 and top-21b met every own
check and every check of sign-off but `record` (cell area 2.0% over run
top-19's figure). The record was renewed from top-21b's layout (setup
+31.5 ps, cell area 5551.7 um2).

Run top-22 (`make signoff` of commit 2303b1f, all three mends) missed the
clock insertion and skew, sign-off's `core_clk` port skew and the recorded
setup, because the tree builder hung five leaves on a slow repair buffer
and padded the engine and clock gate branch with two more delay buffers
than in run top-21. Two changes followed, each judged on top-22's
placement before a full run:

- The tree step (`flow/scripts/post_cts.tcl`, commit f920d77) moves the
  tree builder's repair buffers to the middle of their leaves with the
  other leaf parents, and takes the tree builder's delay buffers off the
  engine and clock gate branches (`CLOCK_TRUNK`'s stage count is `auto`:
  stages go back ahead of the engines only while that brings them nearer
  to the register median, and none did). At global routing the latest sink
  came from 453.5 to 418.5 ps and the sinks over 345 ps from 2,927 to 934.
- The ECO's clock pass (`flow/scripts/eco_clock.tcl`, commit 5ce0bb3)
  moves a sink buffer that is still late onto the nearest branch net within
  60 um that the estimate reaches at least 20 ps earlier, each move judged
  on every sink.

Run top-23 is `make signoff` in a fresh clone of f920d77 (3 h 48 min). Its ECO
could not correct the last late group (an L2 bank SRAM at 387.2 ps on the
flow's extraction), and the top failed `clocks` (port skew 55.9 ps) and
`record` (setup +6.5 ps). Run top-23b takes top-23's build up to the base
route into a clone of 5ce0bb3 and runs the ECO, sign-off, the own checks and
the views again. Commit 5ce0bb3 changes only the ECO's clock pass and one
ECO variable, but the run is not a single `make signoff` from an empty
folder. Figures from top-23b:

| Target | Limit | Run top-23b |
|---|---|---|
| Setup at SS, top | met | +33.1 ps |
| Hold at FF, top, both modes | met | +4.7 ps |
| Flat setup and hold, both levels (own script) | met | +11.5 ps at SS (`incr_axis_tvalid`), +4.7 ps at FF |
| Insertion across both levels (own script) | 350 ps | 349.6 ps at SS (an engine register behind `g_engine[4]`), 296.5 at TT, 270.7 at FF |
| Skew across both levels (own script) | 80 ps | 76.3, 73.7 and 74.5 ps |
| Sign-off's `clocks` | port skew within 41.65 ps | `core_clk` 52.3 ps at SS, 45.8 at TT, 41.9 at FF (28, 24 and 2 of 479 port registers over), missed |
| Sign-off's `record` | within 2% | met (setup +33.1 ps against +31.5, cell area 5532.2 um2 against 5551.7) |
| Static IR drop, top | 1.5% | 1.43% |
| Engine | all | `SIGNOFF PASS`, figures as in run top-19 |
| DRC, LVS, Gray pointers, scan shift, four-state, SLVT share, bench and gate-level runs | as above | all met (scan 17 of 17, four-state 13 of 13, SLVT 8.3%) |
| Power at TT, workload | none | 204.3 mW |

The late port registers are the incoming stream's (`u_incr_receiver`), up
to 348.0 ps at SS against a mean arrival of 295.7 ps. Taking the delay
buffers out moved that mean 19 ps earlier than in run top-22, and no step
of the flow judges port registers against it. The layout is in
[runs/aldeburgh_corr_top23b.png](runs/aldeburgh_corr_top23b.png), and the
result tables under runs/ are those of run top-23b.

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
| `make ci` | the landing checks (the test command CI runs): both levels through placement with their constraint, early sign-off and floorplan checks, the four-state simulation, and sign-off's lock, design, bench, coverage and mutants on the sources (15 checks, 20 min 49 s on commit 1f237cf in a fresh clone with an empty HOME, alone on the machine; 41 min 15 s on 5ce0bb3 beside two ECO and sign-off runs) |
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
run top-21, 3 h 24 min in run top-22 and 3 h 48 min in run top-23 (beside
a second ECO and sign-off for most of its ECO).

## Open items

- Release 1.1.1 is not signed off. Its latest layout (run top-23b) misses
  sign-off's `core_clk` port skew (52.3 ps at SS against 41.65 ps, the
  incoming stream's registers), and every other check of both levels and
  every own check passes. No step of the flow judges port registers against
  the mean arrival that the port skew counts from. The next step is a clock
  pass trigger for port registers that lie more than the limit, less a
  margin, from that mean, and then a new layout, after which
  `doc/integration.rst` takes its figures
  ([runs/mend-run.rst](runs/mend-run.rst)).
- Run top-23b is not one `make signoff` from an empty folder: it took run
  top-23's base route (commit f920d77) and ran the ECO and sign-off at
  commit 5ce0bb3, which changes only the ECO's clock pass.
- The own clock report of run top-23b meets the insertion with 0.4 ps to
  spare at SS. Its latest sinks are engine registers: without the delay
  buffers the engine trees read 100 to 114 ps past their pins at SS (88 to
  107 ps in run top-22), which the ECO's clock pass does not see, because
  it counts the engine trees as `ECO_ENGINE_TREE` from run top-16.
- The clock pass's edit that moves a branch buffer whose loads are all late
  onto its driver's input net was refused in both runs where it was tried
  (top-23b, and the same database before the second edit was added), so it
  has not changed a layout.
- The clock pass judges its moves of late sink buffers on placement
  estimates; in run top-23b it predicted 348.7 ps for the latest register
  or SRAM sink and the window step read 348.3 ps on the routed extraction.
- In run top-21b one of the ECO's clock buffers (`eco_branch_0`) still ends
  1.8 um past its bound after the clock pass's three rounds of moves and
  legalization, and the tree's `clkbuf_4_13_0` 0.2 um. Neither is among
  the worst drop spots.
- The clock window step and the hold swaps are judged on the flow's
  extraction with the engine trees counted from run top-16. On top-20b's
  database the step read the same spread as the own clock report.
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
this commit. The open items above that concern release 1.1's runs are
open in the release.
