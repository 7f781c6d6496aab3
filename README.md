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

Since the release the power grid runs two M6 pairs along each feed row (commit 1d339c4), the
routed ECO stage works in rounds on the extraction of the last route, and the hold repair sizes
each delay cell to its endpoint and shares one among close loads (commit eb2ecd7). The closing
run of the [fourth closure pass](runs/closure_4.rst), closure-9, is one `make signoff` in a clean
clone of eb2ecd7. It ended **SIGNOFF FAIL**: 25 checks passed, slack is open (setup -58.7 ps at
SS, output setup -35.6 ps) and electrical failed (44 pins over the slew limit at SS), which the
pending list of eb2ecd7 did not name. Both come from the ECO stage ending on its first round:
its two later rounds stopped on the router's DRT-1231 and were dropped. `signoff/pending` now
lists slack and electrical with closure-9's figures, and `runs/signoff.csv` holds that run's
figures. The best database remains that of trial eco-trial ([third closure
pass](runs/closure_3.rst)), whose sign-off ended SIGNOFF OPEN with only slack open (-61.3 ps);
eco-trial is not a clean build.

Commit ffe332b, after closure-9, takes such a round again with the stopping flop's nets
unrouted; trial drt-trial routed clean that way ([ECO record](runs/eco.rst)). No whole run has
used it yet: run closure-10, `make signoff` continued in a copy of closure-9's folder at
ffe332b, where make kept every stage before the ECO stage by its inputs, was in its ECO stage when
this was written.

RTL freeze is declared at commit 9a7f6ad: the RTL, the testbench and the outline derived from
them (`doc/specification.rst`, Outline and utilization) are frozen from there. A later change to
`rtl/` needs a reason from a report, a review row or a failing test, and is made in `rtl/`
directly, with the bench, coverage and mutants passing again. Such changes so far:

| Commit | Change | Reason | Bench, coverage, mutants after it |
|---|---|---|---|
| 9234553 | The fill FIFO entry at the write pointer is clocked from registers whenever the FIFO has room | Run rtl-freeze: setup -64.4 ps at the fill FIFO clock-gate enables, which came from `l2_fill_valid`; review row R38 | 11 of 11 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 mutants |

The block is placed flat as one level, so there is no hierarchy to time flat.

## Targets and results

Figures are from run closure-9 at commit eb2ecd7, the closing run of the fourth closure pass,
unless the row names another run. Eco-trial's figures, from the flow of commit 19516fe, are in
the [third closure pass](runs/closure_3.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | closure-9, sign-off bench | eb2ecd7 |
| Load-hit latency | at most 5 cycles | 4 cycles | closure-9, sign-off bench | eb2ecd7 |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | closure-9, sign-off bench | eb2ecd7 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 | closure-9, sign-off | eb2ecd7 |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 44,962 at synthesis, depth 1; 39,056 logic cells in the final netlist by sign-off's count (buffers and ties aside) | closure-9, sign-off size | eb2ecd7 |
| Die area (locked goal) | 37,180 to 37,190 um2 | 37,185 um2 | closure-9, sign-off goals | eb2ecd7 |
| Register names to the final netlist | the rtl check passes | pass | closure-9, sign-off | eb2ecd7 |
| Clock insertion at SS, all sinks | aim about 300 ps | 416.3 to 558.8 ps, mean 478.3 ps (routed) | closure-9, `make clock-report` on its views' parasitics | eb2ecd7 |
| Port-register skew | within 58.8 ps of the mean, every corner | 52.9 ps at SS, 48.2 at TT, 45.0 at FF (0 of 5,058 over) | closure-9, sign-off clocks | eb2ecd7 |
| Clock-pin slew at TT | at most 60 ps | 35.2 ps | closure-9, sign-off clocks | eb2ecd7 |
| Hold delay cells | review row R28: 5,000 to 6,500 | 4,822 delay cells and 4,313 hold buffers, 9,135 in all (eco-trial: 15,482) | closure-9, final database | eb2ecd7 |
| Global-route overflow | 0 | 0 | closure-9 | eb2ecd7 |
| Setup at SS with OCV, routed | 0 | -58.7 ps (56 endpoints, tag pipe), output -35.6 ps (`l2_req_data[231]`); met at TT (+58.6 ps) and FF (+109.2 ps) | closure-9, sign-off slack | eb2ecd7 |
| Hold at SS, TT and FF, routed | 0 | met: +26.2, +17.4 and +7.0 ps | closure-9, sign-off slack | eb2ecd7 |
| Slew, capacitance, fanout | Liberty and SDC limits; a buffer at every port | slew: 44 pins over at SS, 24 at TT and FF, both modes; capacitance met; every port buffered | closure-9, sign-off electrical | eb2ecd7 |
| Static IR drop | at most 3% per rail (estimate) | 1.98% on VDD, 2.76% on VSS at 46.9 mW | closure-9, sign-off ir | eb2ecd7 |
| Gate-level bench, equivalence, crossings | pass | pass | closure-9, sign-off | eb2ecd7 |
| Routing, DRC, LVS | clean | pass | closure-9, sign-off | eb2ecd7 |
| SLVT share | at most 28% of cells | 4.9% SLVT (2,981 of 60,432 cells) | closure-9, own checks | eb2ecd7 |
| No shape on M8, M9, V7, V8 | none | none in GDS or DEF | closure-9, `make check-layers` | eb2ecd7 |
| Scan shift through every chain | no wrong bit | 16 chains, 10,940 flops, 0 wrong bits; `scan_out` gated low with `scan_en` low | closure-9, `make scan-shift` | eb2ecd7 |
| Floorplan and chains | pass | pass | closure-9, `make check-floorplan` | eb2ecd7 |
| Views against the layout | LEF equals DEF; Liberty within the derived tolerance | pass on closure-9's unreleased views | closure-9, `make check-views` | eb2ecd7 |
| CI (clean clone, empty HOME) | passes | 7 of 7 steps in 11 minutes, beside run closure-10 | ci-642ac15 | 642ac15 |

`make clock-report` ran in closure-9's folder after the run ended; its figures at TT and FF are
in the [fourth closure pass](runs/closure_4.rst).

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

Closed in the fourth closure pass, in run closure-9: clocks (port-register skew and clock-pin
slew, now in a clean run) and hold at every corner; the hold repair's delay cells fell from
15,482 in eco-trial to 9,135.

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- Setup at SS: -58.7 ps on 56 endpoints (worst through the tag pipe and a first-round ECO slew
  buffer, captured on the east half of the H-tree 61 ps before its launch on the west half) and
  -35.6 ps on the output `l2_req_data[231]`. Eco-trial, whose later ECO rounds ran, reached
  -61.3 ps on `l2_fill_data` into fill FIFO entries placed up to 325 um from their east-edge
  ports. Three attempts at those L2 paths have not closed them: rounds of routed repair (third
  pass), a fence of the link's registers at the east end, which stopped global placement with
  GPL-0305 (third pass), and seeding the port registers near the east edge before global
  placement, after which global routing did not end within 48 and 69 minutes
  ([fourth closure pass](runs/closure_4.rst)).
- Slew: 44 pins over the limit at SS and 24 at TT and FF in closure-9, left by the first ECO
  round's new route because both later rounds stopped on DRT-1231 and were dropped. The
  router's cause and the retry of commit ffe332b are in the [ECO record](runs/eco.rst); the retry
  routed clean in trial drt-trial, and no whole run has ended with it yet.
- Hold cells: 9,135 against R28's 5,000 to 6,500; 4,258 of them come from the first ECO round's
  `repair_timing -hold` with a 15 ps margin.
- Clock insertion: mean 478.3 ps at SS over all sinks against the aim of about 300 ps; the east
  half of the H-tree arrives 50 to 100 ps after the west on routed wires
  ([release record](runs/release_1.rst)); trials of legal tree nodes and of tap balancing are
  recorded in [clock tree after global routing](runs/clock_tree_routing.rst), and neither is in
  the flow.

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
| `make eco` | The routed ECO stage: repair of slew, setup and hold on extracted parasitics and a new detailed route of every net but the clock nets, then two more rounds of repair on the last extraction that route only the nets they change, each taken again up to twice when the router stops on DRT-1231 |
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
global and detailed routing, the ECO stage and sign-off. The [fourth closure
pass](runs/closure_4.rst) added the sized and shared hold repair (eb2ecd7) and the retry of an
ECO round after DRT-1231 (ffe332b), and tried and left out the seeding of the L2 link's port
registers (branch `east-seed`).

