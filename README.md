# Otago-L1C: L1 data cache of a GPU compute unit

`l1d` is the write-through L1 data cache controller of one GPU compute unit. It holds 32 KB in
256 lines of 128 B, 4-way set associative over 64 sets, with four 32 B sectors a line and 40-bit
physical addresses. A load hit returns a whole line to the vector register file every cycle.
Stores write through to the L2 over a credit-based link and update the cache only where they
hit. Acquire and release operations at agent and system scope order the cache against the rest
of the GPU. The block is built on ASAP7 with the routing stack cut to M1 to M7, at 850 MHz, as a
4:1 strip of 385.776 by 96.390 um between the load-store unit (south) and the vector register
file (north), with 8 data and 2 tag SRAM macros, placed flat.

![Overview of trial eco-trial, the best database since release 1.0: macros in green, standard cells in grey, clock tree in red; the east end (right) is nearly empty](runs/eco_trial_small.png)

The block is **not signed off**. Release 1.0 is commit 8bedce8, built and judged by run
release-1, one `make signoff` and `make views` in a clean clone: SIGNOFF FAIL, with 24 checks
passed and four open (slack, electrical, clocks and ir), and the `record` check failed on the
stale `runs/signoff.csv`, which that run then rewrote. The release carries the views of that
routed database. The section *Release 1.0* below gives its figures.

Since the release the power grid runs two M6 pairs along each feed row (commit 1d339c4), and the
routed ECO stage works in rounds on the extraction of the last route. The best database since is
that of trial eco-trial ([third closure pass](runs/closure_3.rst)). Its second sign-off, with
`--record`, ended **SIGNOFF OPEN**: 27 checks passed, and only slack is open, at -61.3 ps of
setup at SS on the L2 link's fill inputs and -62.7 ps on one `l2_req_data` output; electrical,
clocks and ir now pass. `signoff/pending` lists only slack, and `runs/signoff.csv` holds that
run's figures. Eco-trial is not a clean build: it continued grid-full's folder after detailed
routing with later ECO code, as its record says.

RTL freeze is declared at commit 9a7f6ad: the RTL, the testbench and the outline derived from
them (`doc/specification.rst`, Outline and utilization) are frozen from there. A later change to
`rtl/` needs a reason from a report, a review row or a failing test, and is made in `rtl/`
directly, with the bench, coverage and mutants passing again. Such changes so far:

| Commit | Change | Reason | Bench, coverage, mutants after it |
|---|---|---|---|
| 9234553 | The fill FIFO entry at the write pointer is clocked from registers whenever the FIFO has room | Run rtl-freeze: setup -64.4 ps at the fill FIFO clock-gate enables, which came from `l2_fill_valid`; review row R38 | 11 of 11 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 mutants |

The block is placed flat as one level, so there is no hierarchy to time flat.

## Targets and results

Figures are from run release-1 at commit 8bedce8, or from trial eco-trial where the row says so (its
layout flow is that of commit 19516fe; see the [third closure pass](runs/closure_3.rst)).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | release-1, sign-off bench | 8bedce8 |
| Load-hit latency | at most 5 cycles | 4 cycles | release-1, sign-off bench | 8bedce8 |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | release-1, sign-off bench | 8bedce8 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | every run; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 | release-1, sign-off | 8bedce8 |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 44,962 at synthesis, depth 1; 71,397 placed after layout | release-1, sign-off size | 8bedce8 |
| Die area (locked goal) | 37,180 to 37,190 um2 | 37,185 um2 | release-1, sign-off goals | 8bedce8 |
| Register names to the final netlist | the rtl check passes | pass | release-1, sign-off | 8bedce8 |
| Clock insertion at SS, all sinks | aim about 300 ps | 447 to 574 ps, mean 529 ps (routed) | eco-trial, `scripts/clock_report.tcl` on its views' parasitics | 19516fe |
| Port-register skew | within 58.8 ps of the mean, every corner | 48.7 ps at SS, 38.7 at TT, 33.5 at FF (0 of 5,058 over) | eco-trial, sign-off clocks | 19516fe |
| Clock-pin slew at TT | at most 60 ps | 36.1 ps | eco-trial, sign-off clocks | 19516fe |
| Hold delay cells | review row R28: 5,000 to 6,500 | 10,399 delay cells and 5,083 hold buffers | eco-trial, final netlist | 19516fe |
| Global-route overflow | 0 | 0 | grid-full | 15c4f1b |
| Setup at SS with OCV, routed | 0 | -61.3 ps (48 `l2_fill_data` endpoints), output -62.7 ps (`l2_req_data[173]`); met at TT and FF | eco-trial, sign-off slack | 19516fe |
| Hold at SS, TT and FF, routed | 0 | met: +21.8, +7.4 and +1.4 ps | eco-trial, sign-off slack | 19516fe |
| Slew, capacitance, fanout | Liberty and SDC limits; a buffer at every port | 0 pins over at every corner in both modes; every port buffered | eco-trial, sign-off electrical | 19516fe |
| Static IR drop | at most 3% per rail (estimate) | 2.12% on VDD, 2.76% on VSS at 47.4 mW | eco-trial, sign-off ir | 19516fe |
| Gate-level bench, equivalence, crossings | pass | pass, from random starts on the synthesized and the routed netlist | eco-trial, sign-off | 19516fe |
| Routing, DRC, LVS | clean | no router marker; pass | eco-trial, sign-off | 19516fe |
| SLVT share | at most 28% of cells | passes (`make slvt-share`) | eco-trial, own checks | 19516fe |
| No shape on M8, M9, V7, V8 | none | none in GDS or DEF | eco-trial, `make check-layers` | 19516fe |
| Scan shift through every chain | no wrong bit | 16 chains, 10,940 flops, `scan_out` gated and buffered | eco-trial, `make scan-shift` | 19516fe |
| Floorplan and chains | pass | pass | eco-trial, `make check-floorplan` | 19516fe |
| Views against the layout | LEF equals DEF; Liberty within the derived tolerance | pass on release-1's released views, and on eco-trial's unreleased ones | release-1 and eco-trial, `make check-views` | 8bedce8, 19516fe |
| CI (clean clone, empty HOME) | passes | 7 of 7 steps in 7 minutes | ci-171b20b | 171b20b |

Figures from the bench rest on the project's own models of the SRAM macros. Every figure on
timing and power rests on abstract macros with a typical-only view and is an estimate.

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R53, with the review of the
clock trees as R39 to R46, that of the power grid's feed-row bundles as R47 to R52 and that of
the port-register clock delay as R53), the two
Murphi models, the reference model, the RTL of every unit at full size, the self-checking bench
with its throughput and latency figures and the directed cases of R10, R23, R37 and R38, the
sizing of `STORE_BUFFER_DEPTH`, the seven-layer kit set-up, constraints for both modes with
`scan_en` timed in shift, the crossing list, the flow from synthesis to GDS with the scripted
clock tree and the routed ECO stage, the hand-off views with their own check, the integration
notes, and the project's own checks (scan shift simulation, four-state simulation, SLVT share,
floorplan, layer and view checks), each seen to fail on a bad input.

Closed in the third closure pass, on eco-trial's database: slew and capacitance at every corner
(the ECO stage's later rounds and slew buffers halfway to far loads), port-register skew (the
later rounds delay the clock of early port registers; specification, Clock trees; review row
R53) and static IR drop (the feed-row bundles of the grid).

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- Setup at SS: -61.3 ps on `l2_fill_data` into fill FIFO entries and -62.7 ps on the output
  `l2_req_data[173]`. The placer spread the L2 link's 3,435 registers over the strip (x from 60
  to 382 um, median 247 um; 234 in the east end), up to 325 um from their east-edge ports, so these paths carry 300 to 500 ps of wire inside the port budget, and
  each new route of the ECO stage moves them by tens of picoseconds. A fence of those registers
  at the east end stopped global placement (GPL-0305); placing them at the east edge is next
  ([third closure pass](runs/closure_3.rst), [ECO record](runs/eco.rst)).
- The ECO stage's later rounds: a third round stopped on DRT-1231 at an unchanged flop's
  scan-enable pin, for a cause not yet found, and is dropped when that happens.
- Hold cells: 15,482 against R28's 5,000 to 6,500.
- Clock insertion: the east half of the H-tree arrives 50 to 100 ps after the west on routed
  wires ([release record](runs/release_1.rst)); trials of legal tree nodes and of tap balancing
  are recorded in [clock tree after global routing](runs/clock_tree_routing.rst), and neither is
  in the flow.
- Run closure-3, the first `make signoff` from a clean clone that ran in one invocation, took
  later ECO rounds with a fault (they routed leaf clock nets again beside each change): SIGNOFF
  OPEN with slack (hold -45.3 ps at FF), electrical and clocks open. The fault is out of the flow
  (commit 78ca2d8), and the flow at HEAD has not yet run from a clean clone.

## Using the repository

You need these tools on the path: `signoff` (the machine's sign-off command, which judges every
check; the project writes no copy or wrapper of it), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the GDS, `xvfb-run` and ImageMagick
(`magick`) for the layout pictures, and `rumur` for the protocol models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: kit, `signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | Rebuilds the block from a clean checkout to GDS, runs `signoff run signoff/l1d.toml` (every check, both modes, all corners) and then every own check, and fails if any failed (several hours) |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make model` | Both Murphi models and their rule variants (about 12 minutes, outside CI) |
| `make synth [STORE_BUFFER_DEPTH=N]` | Flat synthesis at the slow corner into `build/synth/` |
| `make place`, `make cts`, `make timing`, `make shift-hold`, `make groute`, `make route`, `make final`, `make gds` | Layout stages into `build/back/` and `build/final/`, each from the saved database of the one before |
| `make eco` | The routed ECO stage: repair of slew, setup and hold on extracted parasitics and a new detailed route of every net but the clock nets, then two more rounds of repair on the last extraction that route only the nets they change |
| `make views [RUN=name]` | Hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists for timing and simulation, constraints of both modes) into `build/views/`, each headed with its commit and run |
| `make check-views`, `make check-views-bad` | The own check of the views against the layout and the block's own timing, and its bad-input twin |
| `make clock-report` | Clock insertion and skew over all sinks and over the port registers, at each corner, on the views' parasitics |
| `make overview-picture` | The overview picture of macros, cells and clock tree (ImageMagick's `magick` makes the small copy) |
| `make scan-shift`, `make slvt-share`, `make check-layers`, `make check-floorplan` | The own checks on the final layout; each has a `-bad` twin that must fail |

`build/` holds every result and is never committed. Documents are in `doc/`: the specification,
the interface, the review table and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.

## Release 1.0

Release 1.0 is commit 8bedce8. Run release-1 built it with `make signoff` and
`make views RUN=release-1` in a clean clone on this machine (3 h 36 min, `THREADS=4`,
`ROUTE_THREADS=8`, `SIGNOFF_JOBS=8`). Make stopped twice, on a parasitics error in the clock-tree
stage that commit 8bedce8 fixes and on a missing `xvfb-run`, and each time went on in the same
folder, where make kept the finished stages by their inputs' content. The
[release record](runs/release_1.rst) gives every figure.

The verdict is **SIGNOFF FAIL** (not signed off): 24 checks passed; open are slack, electrical,
clocks and ir, each on the pending list with its figure; `record` failed because
`runs/signoff.csv` held the figures of run rtl-freeze. A second sign-off of the same database
with `--record` rewrote that file and ended SIGNOFF OPEN, with the same 24 checks passed and the
same four open. The own checks passed except the floorplan check, whose new
`scan_out` test could never pass (fixed in commit a22bebd, which passes on the release's placed
database). The views (GDS, LEF, Liberty and SPEF at SS, TT and FF, both netlists, both modes'
constraints) carry the header `commit 8bedce8, run release-1`.

![Overview of release 1.0 (run release-1)](runs/overview_small.png)

Work after the release: the power grid's feed-row bundles (commit 1d339c4), the fixed floorplan
check (a22bebd), the ECO stage in rounds with the port-register clock delay (347100f to 78ca2d8),
and the records and documents. The [third closure pass](runs/closure_3.rst) took them through
global and detailed routing, the ECO stage and sign-off.

