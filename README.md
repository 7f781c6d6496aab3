# Otago-L1C: L1 data cache of a GPU compute unit

`l1d` is the write-through L1 data cache controller of one GPU compute unit. It holds 32 KB in
256 lines of 128 B, 4-way set associative over 64 sets, with four 32 B sectors a line and 40-bit
physical addresses. A load hit returns a whole line to the vector register file every cycle.
Stores write through to the L2 over a credit-based link and update the cache only where they
hit. Acquire and release operations at agent and system scope order the cache against the rest
of the GPU. The block is built on ASAP7 with the routing stack cut to M1 to M7, at 850 MHz, as a
4:1 strip of 385.776 by 96.390 um between the load-store unit (south) and the vector register
file (north), with 8 data and 2 tag SRAM macros, placed flat.

![Overview of run closure-10, the last sign-off of the fourth closure pass: macros in green, standard cells in grey, clock tree in red; the east end (right) is nearly empty](runs/closure_10_small.png)

The block is **not signed off**. Release 1.0 is commit 8bedce8, built and judged by run
release-1, one `make signoff` and `make views` in a clean clone: SIGNOFF FAIL, with 24 checks
passed and four open (slack, electrical, clocks and ir), and the `record` check failed on the
stale `runs/signoff.csv`, which that run then rewrote. The release carries the views of that
routed database. The section *Release 1.0* below gives its figures.

Since the release the power grid runs two M6 pairs along each feed row (commit 1d339c4), the
routed ECO stage works in rounds on the extraction of the last route, the hold repair sizes each
delay cell to its endpoint and shares one among close loads (commit eb2ecd7), and a later ECO
round that the router stops with DRT-1231 is taken again with the stopping flop's nets unrouted
(commit ffe332b). The [fourth closure pass](runs/closure_4.rst) ran two sign-offs:

- Run closure-9, one `make signoff` in a clean clone of eb2ecd7: **SIGNOFF FAIL**, 25 checks
  passed, slack open (setup -58.7 ps at SS) and electrical failed (44 slew pins at SS), because
  both later ECO rounds stopped on DRT-1231 and were dropped.
- Run closure-10, closure-9's folder moved to ffe332b and `make signoff` started again there, so
  that make reran the ECO stage and everything after it: the later rounds went through (the
  second on its second attempt), and the sign-off ended **SIGNOFF FAIL** with 25 checks passed,
  slack open at -22.0 ps (six `l2_fill_data` and `l2_req_credit` endpoints) and -35.7 ps on the
  output `l2_req_data[187]`, and electrical failed on one pin, the output of a slew buffer that
  the last round added (394.6 ps at SS against 320 ps). Electrical was not on the pending list of
  ffe332b. It is not a clean build, though its stages before the ECO stage are those a clean
  clone of ffe332b repeats.

`signoff/pending` now lists slack and electrical with closure-10's figures, and
`runs/signoff.csv` holds that run's `--record`. Closure-10 is the nearest to closure so far:
eco-trial ([third closure pass](runs/closure_3.rst)) ended SIGNOFF OPEN with only slack open but
at -61.3 ps, on a database that continued another run's folder with later ECO code.

RTL freeze is declared at commit 9a7f6ad: the RTL, the testbench and the outline derived from
them (the specification, Outline and utilization) are frozen from there. A later change to
`rtl/` needs a reason from a report, a review row or a failing test, and is made in `rtl/`
directly, with the bench, coverage and mutants passing again. Such changes so far:

| Commit | Change | Reason | Bench, coverage, mutants after it |
|---|---|---|---|
| 9234553 | The fill FIFO entry at the write pointer is clocked from registers whenever the FIFO has room | Run rtl-freeze: setup -64.4 ps at the fill FIFO clock-gate enables, which came from `l2_fill_valid`; review row R38 | 11 of 11 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 mutants |

The block is placed flat as one level, so there is no hierarchy to time flat.

## Targets and results

Figures are from run closure-10 at commit ffe332b, the last sign-off of the fourth closure pass,
where the row names it, and otherwise from run closure-9 at commit eb2ecd7, the clean run whose
folder closure-10 continued, which shares closure-10's RTL, netlist and stages up to detailed
routing. Eco-trial's figures, from the
flow of commit 19516fe, are in the [third closure pass](runs/closure_3.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | closure-9, sign-off bench | eb2ecd7 |
| Load-hit latency | at most 5 cycles | 4 cycles | closure-9, sign-off bench | eb2ecd7 |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | closure-9, sign-off bench | eb2ecd7 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 | closure-9, sign-off | eb2ecd7 |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 44,962 at synthesis, depth 1; 39,056 logic cells in the final netlist by sign-off's count (buffers and ties aside) | closure-9, sign-off size | eb2ecd7 |
| Die area (locked goal) | 37,180 to 37,190 um2 | 37,185 um2 | closure-9, sign-off goals | eb2ecd7 |
| Register names to the final netlist | the rtl check passes | pass | closure-9, sign-off | eb2ecd7 |
| Clock insertion at SS, all sinks | aim about 300 ps | 418.3 to 559.4 ps, mean 479.7 ps (routed) | closure-10, `make clock-report` on its views' parasitics | ffe332b |
| Port-register skew | within 58.8 ps of the mean, every corner | 52.0 ps at SS, 47.5 at TT, 44.3 at FF (0 of 5,058 over) | closure-10, sign-off clocks | ffe332b |
| Clock-pin slew at TT | at most 60 ps | 35.1 ps | closure-10, sign-off clocks | ffe332b |
| Hold delay cells | review row R28: 5,000 to 6,500 | 4,822 delay cells and 4,324 hold buffers, 9,146 in all (eco-trial: 15,482) | closure-10, final database | ffe332b |
| Global-route overflow | 0 | 0 | closure-9 | eb2ecd7 |
| Setup at SS with OCV, routed | 0 | -22.0 ps (6 endpoints, `l2_fill_data[214]` and `l2_req_credit`), output -35.7 ps (`l2_req_data[187]`); met at TT (+101.1 ps) and FF (+156.0 ps) | closure-10, sign-off slack | ffe332b |
| Hold at SS, TT and FF, routed | 0 | met: +26.4, +17.7 and +8.6 ps | closure-10, sign-off slack | ffe332b |
| Slew, capacitance, fanout | Liberty and SDC limits; a buffer at every port | slew: 1 pin over at SS in both modes (394.6 ps), met at TT and FF; capacitance met; every port buffered | closure-10, sign-off electrical | ffe332b |
| Static IR drop | at most 3% per rail (estimate) | 2.00% on VDD, 2.76% on VSS at 46.9 mW | closure-10, sign-off ir | ffe332b |
| Gate-level bench, equivalence, crossings | pass | pass | closure-10, sign-off | ffe332b |
| Routing, DRC, LVS | clean | pass | closure-10, sign-off | ffe332b |
| SLVT share | at most 28% of cells | 5.0% SLVT (3,027 of 60,519 cells) | closure-10, own checks | ffe332b |
| No shape on M8, M9, V7, V8 | none | none in GDS or DEF | closure-10, `make check-layers` | ffe332b |
| Scan shift through every chain | no wrong bit | 16 chains, 10,940 flops, 0 wrong bits; `scan_out` gated low with `scan_en` low | closure-10, `make scan-shift` | ffe332b |
| Floorplan and chains | pass | pass | closure-10, `make check-floorplan` | ffe332b |
| Views against the layout | LEF equals DEF; Liberty within the derived tolerance | pass on closure-10's unreleased views | closure-10, `make check-views` | ffe332b |
| CI (clean clone, empty HOME) | passes | 7 of 7 steps in 10 minutes | ci-c10c9cd | c10c9cd |

`make clock-report` ran in the folders of closure-9 and closure-10 after each run ended; the
figures at TT and FF are in the [fourth closure pass](runs/closure_4.rst).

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

Closed in the fourth closure pass: clocks (port-register skew and clock-pin slew) and hold at
every corner, in the clean run closure-9 and again in closure-10; the hold cells fell from 15,482
in eco-trial to 9,146; the ECO stage's later rounds go through DRT-1231 stops.

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- Setup at SS: -22.0 ps on six `l2_fill_data[214]` and `l2_req_credit` endpoints and -35.7 ps
  on the output `l2_req_data[187]` in closure-10, whose register sits 350 um from its east-edge
  port. The L2 link's port registers are placed across the strip, so these paths carry up to
  460 ps of wire and repeaters inside the port budgets, and each new route of the ECO stage
  moves them by tens of picoseconds. Three attempts at placing those registers have not closed
  it: rounds of routed repair (third pass), a fence of the link's registers at the east end,
  which stopped global placement with GPL-0305 (third pass), and seeding the port registers near
  the east edge before global placement, after which global routing did not end within 48 and
  69 minutes ([fourth closure pass](runs/closure_4.rst)).
- Slew: one pin over the limit at SS in closure-10, the output of a slew buffer that the ECO
  stage's last round added on estimated wires (394.6 ps against 320 ps); no later round repairs
  it. The DRT-1231 stops that left 44 such pins in closure-9 are taken by the retry of commit
  ffe332b ([ECO record](runs/eco.rst)).
- Hold cells: 9,146 against R28's 5,000 to 6,500 in closure-10; about 4,260 of them come from
  the first ECO round's `repair_timing -hold` with a 15 ps margin.
- Clock insertion: mean 479.7 ps at SS over all sinks in closure-10 against the aim of about
  300 ps; the east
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

