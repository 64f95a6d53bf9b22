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

![Top level after placement (run top-3)](runs/aldeburgh_corr_place.png)

The design is not signed off. Both levels are placed at 0.833 ns; clock
trees, routing, GDS and the full `signoff` runs are the next work.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 0.833 ns | engine +82.6 ps, top -3.6 ps WNS after placement (slow corner, ideal clocks) | engine-3, top-3 |
| Hold, fast corner | met | not run | |
| Channels per 12,288-cycle block | 88 or more | 88 | bench `workload` |
| Correction latency | 90 cycles or less | 74 | bench `workload` |
| Epoch exit spread across lanes | 0 cycles | 0 | bench `workload` |
| Reset sweep (20 runs, random lane phases and skews up to 8 samples) | all hold | 20 of 20 | bench `reset_sweep` |
| Cells as placed | about 53,000 | 86,183 (8 x 6,978 + 30,359) | engine-3, top-3 |
| Starting utilization | 53%, 1.25:1 | 53.4%, 253.37 x 202.50 um | top-3 |
| PLL keep-out | 20 x 20 um, all layers | empty of cells, pins and supply | top-3 |
| SLVT share | 28% or less | engine 15.4%, top 2.5% | engine-3, top-3 |
| Insertion delay, skew | 350 ps, 80 ps | not run (no clock tree yet) | |
| Gray pointer skew, delay | 200 ps, 700 ps | not run (needs routing) | |
| Static IR drop | 0.5% engine, 1.5% top | not run | |

Run records are in [runs/](runs/index.rst).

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `python3 tests/gen_cases.py` | regenerates the cases under `tests/cases/` |

## Open items

- Clock trees, routing, GDS and the full sign-off runs of both levels.
- The cell count is 86,183 against about 53,000. `ENGINES` stays at 8
  because the throughput goal needs 88 channels (see
  [runs/cell-count.rst](runs/cell-count.rst)).
- The top misses setup by 3.6 ps after placement in the tone tracker's
  CORDIC step.
