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

![Top level after routing (run top-12)](runs/aldeburgh_corr_final.png)

Both levels give `SIGNOFF PASS` on their final databases: the engine
partition (run engine-9) and the top after its scripted ECO (run top-12).
The project's own checks all pass on the final top (clock insertion 343.7 ps
at SS against 350 ps, flat timing, Gray pointers, scan shift, four-state
reset, SLVT share). The design is still not fully signed off: the placed
cell count misses the requirement's size (listed in `signoff/pending`), and
`make signoff` has not yet reached that verdict in one call. Run top-12
started from a clean checkout and stopped in the ECO (a detailed-route error,
DRT-1231). The ECO was rewritten and the same checkout carried on, and two
more ECO steps (well taps and one leaf buffer's threshold voltage) were added
after the top's first sign-off and run by hand there; `make eco-top` now runs
them. Figures below come from that checkout at commit 1d73a21. The RTL is
frozen, and the die outline is fixed at 244.035 x 196.092 um (47,853 um2).

## Targets and results

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts. Run top-12 is the
six-engine top built from a clean checkout as described above (see
[runs/six-engine-route.rst](runs/six-engine-route.rst)); engine-9 is the
engine with its SLVT clock tree, built in the same checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +42.1 ps, top +21.4 ps | engine-9, top-12 |
| Hold at SS, TT and FF, both modes | met | engine +15.9 ps (FF); top +3.6 ps (FF, both modes) | engine-9, top-12 |
| Flat setup and hold, both levels linked (own script) | met | setup +4.3 ps at SS (`incr_axis_tlast`), hold +3.6 ps at FF (func), +4.1 ps (shift) | top-12 |
| Channels per 12,288-cycle block | 66 or more | 66 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 | bench `reset_sweep` |
| Coverage, lines and branches | 90% | top 98.8% and 97.7%; engine 100% and 100% | top-12, engine-9 |
| Insertion delay across both levels (own script) | 350 ps | 343.7 ps at SS, 259.4 ps at FF | top-12 |
| Skew across both levels (own script) | 80 ps | 72.1 ps at SS, 62.8 ps at FF | top-12 |
| Clock slew at TT | 60 ps | engine 29.4 ps, top 42.8 ps | engine-9, top-12 |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 73 items met, worst skew 24.9 ps, worst delay 145.0 ps (SS) | top-12 |
| SLVT share (own script) | 28% | 8.3% over all cells (7,526 of 90,814) | top-12 |
| Static IR drop | 0.5% engine, 1.5% top | engine 0.27% (VDD), 0.35% (VSS); top 1.43% (VDD), 1.37% (VSS) | engine-9, top-12 |
| DRC, LVS | clean | 0 and pass at both levels | engine-9, top-12 |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-12 |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-12 |
| Cells as placed | about 53,000 | 73,801 before trees and hold (6 x 7,161 + 30,835) | engine-8, top-12 |
| Die outline | 1.25:1 at 53% | 244.035 x 196.092 um (47,853 um2), 53% starting utilization | top-11 |
| Power at TT, workload | none | 204.2 mW (engines 6 x 5.51 mW) | top-12, engine-9 |

The engine's placed count (7,161) is taken before its clock tree and hold
buffers, as the plan defines the count. Run records are in
[runs/](runs/index.rst).

## What is in the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models for simulation |
| `tb/` | the top-level bench and the engine's own bench |
| `model/` | the Python reference model of the interface specification |
| `tests/` | `gen_cases.py` and the cases it generates; the project's own check benches |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hook scripts for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design files for `signoff` |
| `scripts/` | CI and the project's own measurements |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The machine's
`signoff` command is the project's sign-off; only its `SIGNOFF PASS` counts
as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command CI runs) |
| `make place-engine`, `make place-top` | each level through placement |
| `make route-engine`, `make route-top` | each level to GDS; a GDS is streamed again only when its final DEF is newer |
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl`), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level, the project's own checks and result tables (`scripts/own_checks.sh`, logs and tables in `build/own/`) and the hand-off views |
| `make views` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at each corner, netlist, sign-off's SPEF at each corner and the SDC of each mode (run once on top-12; nothing of it is committed) |
| `make records RUN=NAME` | the Gray pointer, reset sweep, and timing and IR tables of a finished `make signoff`, written into `runs/` under the run's name (`scripts/result_tables.py`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

## Open items

- `make signoff` in one call. Run top-12 needed a second call after the
  ECO's first detailed route stopped with DRT-1231 on an untouched pin, and
  the well-tap and threshold-voltage steps were run by hand after the top's
  first sign-off. The flow now holds all of them, but it has not run from a
  clean checkout in one call since.
- DRT-1231 in the ECO. The incremental detailed route of the ECO found no
  access point on a pin that the edits had not touched, on run top-10 beside
  new cells and on run top-12 with no new cell beside it, even with every
  net within 2 um routed again. The cause inside the router was not found.
  A probe on the engine and a padded try on top-10 (stopped after its first
  pass to leave memory for top-12) did not show it. The ECO now pads new
  cells by a site and routes every signal net again from its global route
  (23 minutes on top-12).
- The placed cell count is 73,801 against about 53,000, with `ENGINES` at 6,
  the accepted value nearest the size target
  ([runs/cell-count.rst](runs/cell-count.rst)). It stands in
  `signoff/pending` as `placed_cells`.
- The top's tap step leaves short row segments between macros without taps
  on this outline. The ECO adds them (`flow/scripts/well_taps.tcl`); the
  floorplan stage itself does not yet.
- Mutants that survive and change nothing a legal stimulus can show at the
  ports: engine 93, 94, 102 and 103 (the correction multiply restarting, and
  a wait line's reset); top 1, 27, 29 and 96 (the reset value of the slot-end
  flag, a history data bit above the 16 that are read, the reset of the
  block-advance flag, and the load-read decode's upper bound, which only
  matters once the window counter has stopped). Both levels pass the mutant
  bars (engine 30 of 30 and 16 of 20, top 27 of 30 and 19 of 20).
