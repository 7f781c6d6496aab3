# Otago-L1C: L1 data cache of a GPU compute unit

`l1d` is the write-through L1 data cache controller of one GPU compute unit. It holds 32 KB in
256 lines of 128 B, 4-way set associative over 64 sets, with four 32 B sectors a line and 40-bit
physical addresses. A load hit returns a whole line to the vector register file every cycle.
Stores write through to the L2 over a credit-based link and update the cache only where they
hit. Acquire and release operations at agent and system scope order the cache against the rest
of the GPU. The block is built on ASAP7 with the routing stack cut to M1 to M7, at 850 MHz, as a
4:1 strip of 385.776 by 96.390 um between the load-store unit (south) and the vector register
file (north), with 8 data and 2 tag SRAM macros, placed flat.

Release 1.2 is the signed-off block and the hand-off: release 1.1 with ECO 1, which lets
software clear the load counters (`COMMAND` bit 2, `CLEAR_COUNTERS`). The ECO was made on release
1.1's routed database without moving, removing or resizing any of its cells. Run release-1.2,
one `make signoff` in a clean clone of commit 3267247 with the sign-off command under
`--release`, rebuilt release 1.1, made the ECO, and ended SIGNOFF PASS for both, in both modes
at every corner, with every own check passed on both layouts; release 1.2's hand-off views passed
their own check. The [closure history](runs/closure_history.rst) tells how the closure passes got
to release 1.1.

![Release 1.2's layout (run release-1.2's final database): the 289 cells that ECO 1 added in red, macros in green, release 1.1's cells in grey](runs/release_1_2_small.png)

## Targets and results

Figures are from run release-1.2 at commit 3267247 ([record of release 1.2](runs/release_1_2.rst)), on the ECO's layout and its patched RTL (`signoff/l1d_eco1.toml`), except for the CI row. The same run signed off release 1.1 (`signoff/l1d.toml`) with the figures of [release 1.1's record](runs/release_1_1.rst).

| Target | Limit | Measured | From |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release` for both configurations: ECO 1's with 30 passed, `lock`, `frozen`, `goals` and `record` among them (not applicable: antenna, rebuilt, levels, faults); release 1.1's with 29 passed | sign-off verdict under `--release` |
| ECO 1 kept release 1.1 | no released cell moved, removed or resized; ports, pins, outline, placement and clock tree frozen | 0 moved, 0 removed, 0 resized; the frozen items unchanged but the three new flops | sign-off frozen and goals |
| ECO 1 size | at most 420 cells added and 840 nets rerouted (bounds from the patch's 280 cells) | 289 cells added, 529 nets rerouted | sign-off goals |
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | sign-off bench |
| Load-hit latency | at most 5 cycles | 4 cycles | sign-off bench |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | sign-off bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the patched copy; 100% lines, 98.8% branches; 30 of 30 and 20 of 20 | sign-off |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 44,962 at synthesis of release 1.1, depth 1; the patched RTL synthesizes to 42,159, of which 36,868 logic cells by sign-off's count (buffers and ties aside); 56,658 placed in release 1.2 | sign-off size and placement |
| Die area (locked goal) | 37,180 to 37,190 um2 | 37,185 um2 | sign-off goals |
| Register names to the final netlist | the rtl check passes | pass | sign-off |
| Clock insertion at SS, all sinks | aim about 300 ps | 345.9 to 440.7 ps, mean 403.6 ps (routed) | `make eco1-clock-report` on the views' parasitics |
| Port-register skew | within 58.8 ps of the mean, every corner | 39.2 ps at SS, 28.4 at TT, 22.8 at FF (0 of 5,058 over) | sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 37.9 ps | sign-off clocks |
| Hold delay cells | review row R28: 5,000 to 6,500 | 5,042 delay cells and 127 hold buffers in release 1.1, 5,169 in all; the ECO added none | release 1.1's final database (probe count) |
| Global-route overflow | 0 | 0 | release 1.1's global-route stage |
| Setup at SS with OCV, routed | 0 | met: +25.2 ps (output setup +25.4 ps, `l2_req_data[173]`); +116.0 ps at TT, +155.9 ps at FF | sign-off slack |
| Hold at SS, TT and FF, routed | 0 | met: +12.6, +13.3 and +8.7 ps | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits; a buffer at every port | met at every corner in both modes (worst slew 287.4 ps against 320 ps); every port buffered | sign-off electrical |
| Static IR drop | at most 3% per rail (estimate) | 1.96% on VDD, 2.75% on VSS at 46.6 mW | sign-off ir |
| Gate-level bench, equivalence, crossings | pass | pass | sign-off |
| Routing, DRC, LVS | clean | pass | sign-off |
| SLVT share | at most 28% of cells | 5.4% SLVT (3,040 of 56,658 cells) | `make eco1-slvt-share` |
| No shape on M8, M9, V7, V8 | none | none in GDS or DEF | `make eco1-check-layers` |
| Scan shift through every chain | no wrong bit | 16 chains, 10,943 flops, 0 wrong bits; `scan_out` gated low with `scan_en` low | `make eco1-scan-shift` |
| Floorplan and chains | pass | pass | `make eco1-check-floorplan` |
| Views against the layout | LEF equals DEF; Liberty within the derived tolerance | pass on release 1.2's views | `make eco1-check-views` |
| CI (clean clone, empty HOME) | passes | 9 of 9 steps in 9 minutes | run ci-1d16c4b (commit 1d16c4b, which differs from the latest only in this row), `bash .ci/run` |

The clock figures at TT and FF from `make eco1-clock-report` are in the
[record of release 1.2](runs/release_1_2.rst).

Figures from the bench rest on the project's own models of the SRAM macros. Every figure on
timing and power rests on abstract macros with a typical-only view and is an estimate.

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R55, with the review of the
clock trees as R39 to R46, that of the power grid's feed-row bundles as R47 to R52, that of
the port-register clock delay as R53 and that of ECO 1 as R54), the two Murphi models, the reference model, the RTL of
every unit at full size, the self-checking bench with its throughput and latency figures and
the directed cases of R10, R23, R37 and R38, the sizing of `STORE_BUFFER_DEPTH`, the seven-layer
kit set-up, constraints for both modes with `scan_en` timed in shift, the crossing list, the flow
from synthesis to GDS with the scripted clock tree and the routed ECO stage, the hand-off views
with their own check, the integration notes, and the project's own checks (scan shift
simulation, four-state simulation, SLVT share, floorplan, layer and view checks), each seen to
fail on a bad input. Every sign-off check is closed in run closure-14, run closure-15 repeated
its figures from an untouched clean clone, and run release-1.1 built release 1.1 with them. ECO 1
(the patches in `eco/`, `flow/eco_patch.py`, `flow/eco1.tcl` and its sign-off configuration
`signoff/l1d_eco1.toml`) passed sign-off and every own check first on a trial
([ECO 1 trial](runs/eco1_trial.rst)) and then in run release-1.2, which built release 1.2 from a
clean clone. The RTL of release 1.1 is frozen at commit 9a7f6ad, with one change since, which the
[closure history](runs/closure_history.rst) lists with its reason; ECO 1's RTL change is the patch
`eco/clear_counters_rtl.patch`, applied at build time.
The block is placed flat as one level, so there is no hierarchy to time flat.

Open:

- The mean clock insertion at SS over all sinks is 403.6 ps in release 1.2 (`make
  eco1-clock-report`; 403.5 ps in release 1.1), against the aim of about 300 ps (closure-10 had
  479.7 ps). The tree itself is
  unchanged since the fourth closure pass. Trials of legal tree nodes and of tap
  balancing are recorded in [clock tree after global routing](runs/clock_tree_routing.rst), and
  neither is in the flow.
- The routed ECO stage works around OpenROAD faults rather than removing them. `repair_timing`
  stops with a segmentation fault in `grt::GRouteDbCbk::instItermsDirty` when a session's first
  change is a master swap, so each round starts the global router's incremental mode first
  (commit 9e676f5). An incremental route that stops on DRT-1231 is attempted up to twice more,
  and the first round routes every signal net from its guide. A later round that still fails is dropped,
  and the last database stands.
- One control mutant survives in the mutants check: `u_tag_pipe.load_hits[31]` stuck at 0 in
  the load-hit counter's increment (`rtl/l1d_tag_pipe.sv`). That bit rises only after 2^31 load
  hits, which no bench run reaches, and the bench may not reach into the design to load the
  counter (review row R55). The bar of 14 of 20 is met with 19 in release 1.1's configuration.
  The mutants drawn on ECO 1's patched copy do not include it (20 of 20 caught there), but the
  same reasoning holds for release 1.2.

## Using the repository

You need these tools on the path: `signoff` (the machine's sign-off command, which judges every
check and of which the project writes no copy or wrapper), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the GDS, `xvfb-run` and
ImageMagick (`magick`) for the layout pictures, and `rumur` for the protocol models. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: kit, `signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the spares check on the placed database, each check with its bad twin |
| `make signoff [SIGNOFF_FLAGS=--release]` | Rebuilds the block from a clean checkout to GDS, then runs `signoff run` on `signoff/l1d.toml` (every check, both modes, all corners) and every own check side by side, and fails if any failed (about two and a half hours) |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make model` | Both Murphi models and their rule variants (about 12 minutes, outside CI) |
| `make synth [STORE_BUFFER_DEPTH=N]` | Flat synthesis at the slow corner into `build/synth/` |
| `make place`, `make cts`, `make timing`, `make shift-hold`, `make groute`, `make route`, `make final`, `make gds` | Layout stages into `build/back/` and `build/final/`, each from the saved database of the one before |
| `make eco` | The routed ECO stage: repair of slew, setup and hold on extracted parasitics and a new detailed route of every net but the clock nets, then two more rounds of repair on the last extraction that route only the nets they change (a threshold-voltage swap keeps its wires), each taken again up to twice when the router stops on DRT-1231, and dropped if its session fails |
| `make views [RUN=name]` | Hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists for timing and simulation, constraints of both modes) into `build/views/`, each headed with its commit and run |
| `make check-views`, `make check-views-bad` | The own check of the views against the layout and the block's own timing, and its bad-input twin |
| `make clock-report` | Clock insertion and skew over all sinks and over the port registers, at each corner, on the views' parasitics |
| `make overview-picture` | The overview picture of macros, cells and clock tree (ImageMagick's `magick` makes the small copy) |
| `make scan-shift`, `make slvt-share`, `make check-layers`, `make check-floorplan`, `make check-spares` | The own checks on the final layout; each has a `-bad` twin that must fail |
| `make pins-def PINS_FROM_DB=... RUN=...` | Writes `signoff/release_1_2_pins.def`, the pins, outline and macros of release 1.2 that the sign-off's `[frozen]` table compares against, from release 1.2's final database |

`build/` holds every result and is never committed. Documents are in `doc/`: the
[specification](doc/specification.rst), the [interface](doc/interface.rst), the
[review table](doc/design_review.rst) and the [integration notes](doc/integration.rst). `runs/`
keeps the [table of runs](runs/runs.rst) and a record of each run that decided something, and
the [closure history](runs/closure_history.rst) ties those records together.

## Releases

- Release 1.0 is commit 8bedce8. Its run release-1 ended SIGNOFF FAIL, and the release carries
  the views of that run ([record of release 1.0](runs/release_1.rst)).
- Release 1.1 is commit 7831e09. Its run release-1.1 ended SIGNOFF PASS under `--release` with
  every own check passed, and the release carries the views of that run, headed `commit 7831e09,
  run release-1.1` ([record of release 1.1](runs/release_1_1.rst)).
- Release 1.2 is commit 3267247: release 1.1 with ECO 1 (`COMMAND` bit 2, `CLEAR_COUNTERS`).
  Its run release-1.2 ended SIGNOFF PASS under `--release` for release 1.1 and for the ECO, with
  every own check passed on both layouts, and the release carries the ECO's views of that run
  (`make eco1-views`), headed `commit 3267247, run release-1.2`
  ([record of release 1.2](runs/release_1_2.rst)). It is the hand-off.

Release 1.2 stays buildable from its own commit: `git checkout 3267247` in a clean clone, then
`make signoff` rebuilds release 1.1 and ECO 1 to GDS and signs both off (`make eco1-views` then
writes release 1.2's views into `build/eco1/views/`). Main no longer holds ECO 1's patches, flow
or configuration, since its RTL carries the change.
