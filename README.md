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

![Top level after routing (run top-14)](runs/aldeburgh_corr_final.png)

## Status

Both levels give `SIGNOFF PASS`. One `make signoff` in a clean checkout of
commit 88dcbc0 (run top-14) built the engine and the top with its ECO to
GDS, signed off both levels and ran the project's own checks, and it gave
every figure below. They were first measured on run top-13's database with
the ECO's last step run by hand (run top-13b), and top-14 reproduced them.
Run top-15, the same `make signoff` of commit 5c9b0f6 on a new machine (2 h
14 min), reproduced them again.
Two requirements are missed and stay open in `signoff/pending`: the clock
insertion across both levels (355.8 ps against 350 ps at SS, with 84.1 ps
of skew against 80 ps) and the placed cell count (73,801 against about
53,000). Every other target is met. The RTL is frozen, and the die outline
is fixed at 244.035 x 196.092 um (47,853 um2).

## Targets and results

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts, which read
sign-off's parasitics of both levels linked flat.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +42.1 ps, top +30.4 ps | engine-10, top-13b |
| Hold at SS, TT and FF, both modes | met | engine +15.9 ps (FF); top +4.5 ps (FF, both modes) | engine-10, top-13b |
| Flat setup and hold, both levels linked (own script) | met | setup +28.4 ps at SS (`incr_axis_tvalid`), hold +5.6 ps at FF in both modes | top-13b |
| Channels per 12,288-cycle block | 66 or more | 66 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 on the RTL and on the routed netlist from four starts ([table](runs/reset-sweep.rst), from top-14) | top-13b, top-14 |
| Coverage, lines and branches | 90% | top 98.8% and 97.7%; engine 100% and 100% | top-13b, engine-10 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 19; engine 30 and 16 | top-13b, engine-10 |
| Insertion delay across both levels (own script) | 350 ps | **missed**: 355.8 ps at SS (the dump queue SRAM), 300.6 ps at TT, 273.6 ps at FF | top-13 |
| Skew across both levels (own script) | 80 ps | **missed**: 84.1 ps at SS, 78.8 ps at TT, 76.7 ps at FF | top-13 |
| Clock slew at TT | 60 ps | engine 29.4 ps, top 39.1 ps | engine-10, top-13b |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 12 buses met at SS and FF, worst skew 23.5 ps, worst delay 145.2 ps (SS) ([table](runs/gray-pointers.rst), from top-14) | top-13, top-14 |
| SLVT share (own script) | 28% | 8.3% over all cells (7,594 of 91,184) | top-13b |
| Static IR drop | 0.5% engine, 1.5% top | engine 0.27% (VDD), 0.35% (VSS); top 1.43% (VDD), 1.37% (VSS) | engine-10, top-13b |
| DRC, LVS | clean | 0 and pass at both levels | engine-10, top-13b |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-13 |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-13 |
| Cells as placed | about 53,000 | **missed**: 73,801 before trees and hold (6 x 7,161 + 30,835) | engine-10, top-13 |
| Die outline | 1.25:1 at 53% | 244.035 x 196.092 um (47,853 um2), 53% starting utilization | top-11 |
| Power at TT, workload | none | 204.2 mW (engines 6 x 5.51 mW), an estimate for the SRAMs' share | top-13b, engine-10 |

The engine's placed count is taken before its clock tree and hold buffers,
as the plan defines the count. Run records are in [runs/](runs/index.rst),
and the run of this table in [runs/release-run.rst](runs/release-run.rst).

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
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl`, then well taps and the clock buffers' threshold voltage), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level, the project's own checks and result tables (`scripts/own_checks.sh`, logs and tables in `build/own/`) and the hand-off views |
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make records RUN=NAME` | the Gray pointer, reset sweep, and timing and IR tables of a finished `make signoff`, written into `runs/` under the run's name (`scripts/result_tables.py`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

A full `make signoff` took 2 h 35 min (run top-14) and 2 h 14 min (run top-15) on 15 cores (engine on
5 threads, top on 8).

## Open items

- The placed cell count is 73,801 against about 53,000, with `ENGINES` at 6,
  the accepted value nearest the size target
  ([runs/cell-count.rst](runs/cell-count.rst)). It stands in
  `signoff/pending` as `placed_cells`.
- DRT-1231 in the ECO. The incremental detailed route of the ECO found no
  access point on a pin that the edits had not touched (runs top-10 and
  top-12). The cause inside the router was not found, so the ECO routes
  every signal net again from its global route (about 23 minutes). Whether
  the one-site pad around new cells alone would prevent it is untested.
- The top's tap step leaves short row segments between macros without
  taps. The ECO adds them (`flow/scripts/well_taps.tcl`), and the
  floorplan stage does not.
- The clock insertion across both levels misses 350 ps at SS by 5.8 ps,
  and the skew misses 80 ps by 4.1 ps, at the dump queue SRAM
  `u_chan_mgr.u_queue_0` ([runs/release-run.rst](runs/release-run.rst)).
  Its clock hangs on a branch buffer that drives eight loads over long wires
  (86 ps), then on its own `BUFx16f`. Run top-12 met 343.7 ps with a
  double-width trunk rule, which left non-rectangular M5 spots and was
  dropped. A stage that chose each memory's feed by its arrival with
  placement parasitics was probed on run top-15's tree and dropped, because
  that estimate ranks the memory clocks unlike sign-off (the dump queue SRAM
  earlier than five bank SRAMs, where sign-off puts it 29 ps after them). A fix needs the SRAM clocks placed or driven differently at the
  tree stage and a new route, which this release does not have.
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

Release 1.0 is tag `v1.0`, commit decef83. Its figures come from run top-14,
one `make signoff` from a clean checkout of commit 88dcbc0 with an empty
build folder, which gave `SIGNOFF PASS` at both levels and reproduced
every figure of the table above, first measured on run top-13b. Commit decef83
differs from 88dcbc0 only in README.md, doc/, runs/ and the run names in
`signoff/pending`, none of which the flow or sign-off reads for its
figures. The open items above are open in the release.
