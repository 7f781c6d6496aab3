# Otago-L1C: L1 data cache of a GPU compute unit

`l1d` is the write-through L1 data cache controller of one GPU compute unit. It holds 32 KB in
256 lines of 128 B, 4-way set associative over 64 sets, with four 32 B sectors a line and 40-bit
physical addresses. A load hit returns a whole line to the vector register file every cycle.
Stores write through to the L2 over a credit-based link and update the cache only where they
hit. Acquire and release operations at agent and system scope order the cache against the rest
of the GPU. The block is built on ASAP7 with the routing stack cut to M1 to M7, at 850 MHz, as a
4:1 strip between the load-store unit (south) and the vector register file (north), with 8 data
and 2 tag SRAM macros, placed flat.

![Placed block, run ci-place-2](runs/placed_small.png)

The block is **not signed off**. It has been taken through placement and global route; clock
trees, detailed routing, GDS and a whole sign-off run are still to come.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | bench `test=workload` | 809d1bb |
| Load-hit latency | at most 5 cycles | 4 cycles | bench `test=workload` | 809d1bb |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | bench `test=workload` | 809d1bb |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; coverage passes; 30 of 30 and 19 of 20 | `signoff --only lock,design,bench,mutants,coverage` | 809d1bb |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 43,852 at the first synthesis, depth 1 | synth-d1 ([record](runs/sizing.rst)) | a9e3d95 |
| SLVT share | at most 28% of cells | 10.9% (synthesis) | synth-d1 | a9e3d95 |
| Setup at SS with OCV | 0 at sign-off; placed within 5% of the period (-59 ps) | +35.6 ps, TNS 0 with timing-driven placement; -73.8 ps without it (CI) | fix-3, ci-809d1bb ([record](runs/placement_timing.rst)) | 809d1bb |
| Global-route overflow | 0 | 0 | ci-place-2 | 3a89af6 |
| Utilization | 52% at RTL freeze | 52.4% (placed, trial outline) | ci-place-2 | 3a89af6 |
| Constraints, exceptions, taps | `signoff --early` passes | passes (PARTIAL by design) | early on ci-place-2 | 3a89af6 |
| Hold (FF), port skew, slew | per the locked limits | not measured | none | |
| Static IR drop | at most 3% per rail (estimate) | not measured | none | |
| No shape on M8, M9, V7, V8 | none | no guide, pin or supply shape above M7 (placed, global route) | check-floorplan | 3a89af6 |
| DRC, LVS, antennas | clean | not run | none | |

Figures from the bench rest on the project's own models of the SRAM macros. Every later figure
on timing and power rests on abstract macros with a typical-only view and is an estimate.

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R37), the two Murphi models,
the reference model, the RTL of every unit at full size, the self-checking bench with its
throughput and latency figures, the sizing of `STORE_BUFFER_DEPTH`, the seven-layer kit set-up,
constraints for both modes, and the flow through placement and global route with its floorplan
check.

Open: clock trees, detailed routing, GDS, the hand-off
views, the scan shift simulation, IR, DRC and LVS, and a whole sign-off run. RTL freeze has not
been declared. `signoff/pending` lists the checks that fail today, each with its figure.

## Using the repository

You need these tools on the path: `signoff` (the machine's sign-off command, which judges every
check; the project writes no copy or wrapper of it), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, `xvfb-run` for the layout pictures, and `rumur` for the protocol models. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: kit, `signoff run signoff/l1d.toml --only lock,design,bench,mutants`, the four-state simulation, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make model` | Both Murphi models and their rule variants (about 12 minutes, outside CI) |
| `make synth [STORE_BUFFER_DEPTH=N]` | Flat synthesis at the slow corner into `build/synth/` |
| `make place`, `make groute` | Floorplan, grid, scan swap, placement and global route into `build/back/` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

`build/` holds every result and is never committed. Documents are in `doc/`: the specification,
the interface, the review table and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.
