# Aldeburgh-CORR

Aldeburgh-CORR is the triple-band GNSS correlator core of a geodetic
reference-station receiver, in ASAP7 at 1.2 GHz. Three lane receivers take
8-bit I/Q samples at 100 Msps from the L1/E1/B1, L2 and L5/E5 PHYs, align them
on their epoch markers and store each 1,024-sample epoch in double-buffered
sample banks. A tone tracker measures the common sampling-clock timing error
of every 16-sample group, and eight correlator engines (one hardened
partition, placed eight times) correlate every epoch against 88 channels with
that error removed from each carrier. A channel manager exchanges NCO
increments and dump records with the baseband processor over two 64-bit
AXI4-Streams, and a register ring carries the configuration.

![Top level after routing (run top-10)](runs/aldeburgh_corr_final.png)

Both levels give `SIGNOFF PASS`: the engine partition on its routed
database, and the top on its routed database after the scripted ECO (run
top-10 ECO). The design is still not signed off, because two of the
project's own checks miss their limits (clock insertion delay across both
levels, and flat setup on one input port); both stand in `signoff/pending`.
`make signoff` ran both levels from a clean checkout to a verdict (run
top-10); the ECO and the top's final sign-off ran afterwards in that
checkout, and `make signoff` has not yet run in one call with the ECO in it.
The RTL is frozen, and the die outline is fixed at 259.066 x 208.117 um.

## Targets and results

Figures come from sign-off (`signoff run`, extracted parasitics, 5% OCV)
unless the row names one of the project's own scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns | engine +46.3 ps, top +10.8 ps | engine-8, top-10 ECO |
| Hold at SS, TT and FF, both modes | met | engine +17.7 ps (FF); top +1.7 ps (func, FF), +0.7 ps (shift, FF) | engine-8, top-10 ECO |
| Flat setup and hold, both levels linked (own script) | met | hold +1.7 ps worst (FF, both modes); setup -12.4 ps at SS on `dump_axis_tready` | top-10 ECO |
| Channels per 12,288-cycle block | 88 or more | 88 | bench `workload` |
| Correction latency | 90 cycles or less | 75 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs) | all hold | 20 of 20 | bench `reset_sweep` |
| Coverage, lines and branches | 90% | top 98.4% and 97.3%; engine 100% and 100% | top-10, engine-8 |
| Insertion delay across both levels (own script) | 350 ps | 385.7 ps at SS, 293.5 ps at FF | top-10 ECO |
| Skew across both levels (own script) | 80 ps | 66.1 ps at SS, 58.7 ps at FF | top-10 ECO |
| Clock slew at TT | 60 ps | 45.3 ps | top-10 ECO |
| Gray pointer skew and delay (own script) | 200 ps, 700 ps | all 73 items met | top-10 ECO |
| SLVT share (own script) | 28% | 8.7% over all cells (9,363 of 107,824) | top-10 ECO |
| Static IR drop | 0.5% engine, 1.5% top | engine 0.26%, top 1.43% | engine-8, top-10 ECO |
| DRC, LVS | no class beyond a stock block's; clean | 0 and pass at both levels | engine-8, top-10 ECO |
| Scan shift, 17 chains (own script) | every chain shifts | 17 of 17 | top-10 ECO |
| Four-state reset simulation (own script) | no control output unknown | 13 of 13 | top-10 ECO |
| Cells as placed | about 53,000 | 88,139 before trees and hold (8 x 7,161 + 30,851); 107,824 routed | engine-8, top-5, top-10 ECO |
| Die outline | 1.25:1 at 53% | 259.066 x 208.117 um (53,916 um2), 53.6% starting utilization | top-5 |
| Power at TT, workload | none | 216.8 mW (engines 8 x 5.73 mW) | top-10 ECO |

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
| `make route-engine`, `make route-top` | each level to GDS |
| `make eco-top` | the scripted ECO on the routed top (`flow/scripts/eco.tcl`), whose result sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks (`scripts/own_checks.sh`, logs in `build/own/`) |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

## Open items

- Clock insertion delay. Across both levels `core_clk` reaches 385.7 ps at
  the slow corner against 350 ps (run top-10 ECO, own clock report), with
  skew met (66.1 ps). The clock pin sits beside the PLL keep-out in the
  southwest corner, the farthest sinks lie about 330 um away, and the engines
  add 99 to 121 ps of their own. Every tree from top-5 to top-10 has missed
  it, the last four with a trunk of large buffers from the pin. The next
  step would be a routed trunk to an H-tree root at the tile channel.
- Flat setup on one input port. Flat timing reads -12.4 ps at the slow
  corner on `dump_axis_tready` into `u_chan_mgr.u_stream_out.entry[0][59]`
  (run top-10 ECO), where sign-off's top reads +10.8 ps. The port budgets
  come from the mean clock arrival, which flat timing takes over the 8,744
  engine registers as well (about 110 ps after their pins), so every input
  budget starts about 25 ps later. Register-to-register paths across the
  hierarchy meet setup and hold in both modes.
- `make signoff` has not run in one call since the ECO joined it. The
  second `make` call in a checkout restreams each level's GDS (the flow's
  GDS step hangs on a phony target), which changes its hash, so the engine's
  sign-off must run again before the top's `levels` check passes; within
  one `make signoff` the order is right.
- The placed cell count is 88,139 against about 53,000. `ENGINES` stays at 8
  because the specification's throughput goal needs 88 channels
  ([runs/cell-count.rst](runs/cell-count.rst)).
- Mutants that survive and change nothing a legal stimulus can show at the
  ports: engine 93, 94, 102 and 103 (the correction multiply restarting, and
  a wait line's reset), top 1, 8, 26, 29, 92 and 108 (a reset value that the
  next cycle overwrites, history phase bits that no output reads, and a full
  flag that the 10-sample alignment window never lets rise). Both levels
  still pass the mutant bars.

## RTL freeze

The RTL is frozen at the tone tracker's retiming, the last change under
`rtl/`. The die outline is 259.066 x 208.117 um (53,916 um2), with the core
at 254.718 x 203.580 um, 53.6% starting utilization as the plan defines it.
A later RTL change needs a reason from a report, a review or a failing test.
