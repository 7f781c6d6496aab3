# Otago-L1C: L1 data cache of a GPU compute unit

`l1d` is the write-through L1 data cache controller of one GPU compute unit. It holds 32 KB in
256 lines of 128 B, 4-way set associative over 64 sets, with four 32 B sectors a line and 40-bit
physical addresses. A load hit returns a whole line to the vector register file every cycle.
Stores write through to the L2 over a credit-based link and update the cache only where they
hit. Acquire and release operations at agent and system scope order the cache against the rest
of the GPU. The block is built on ASAP7 with the routing stack cut to M1 to M7, at 850 MHz, as a
4:1 strip of 385.776 by 96.390 um between the load-store unit (south) and the vector register
file (north), with 8 data and 2 tag SRAM macros, placed flat.

Release 3.0 is the signed-off block and the hand-off. It is a new all-layer base that recovers
standard-cell power: 44.29 mW on the sign-off's workload against release 2.1's 46.20 mW, 1.91 mW
less, all of it in the standard cells (the macros' specified 30 mW aside). Request-queue entries
and miss-register fields sit behind their own clock gates, fill data reach only the tiles that a
fill beat serves, clock gates and leaf buffers serve larger groups, and the macros are clocked one
stage early, which cuts the hold delay cells on their inputs. Its RTL carries ECO 2's
`STATUS` bit 3 (`STORE_BUFFER_EMPTY`, released in 2.1 as a metal-only ECO) and ECO 1's `COMMAND`
bit 2, and its layout carries 703 spare cells in 37 clusters of release 2.0's plan, none used.
The ports, pin shapes, pin order and outline equal release 1.2's, and the mean clock arrival at
the port registers lies within 1.2 ps of release 1.2's at every corner, so a top that integrated
release 1.2, 2.0 or 2.1 takes the new views without moving a wire. Run release-3.0 built the layout
in a clean clone of commit 1fea614, moved the checkout to the release commit bf6d84a, which adds
only the recorded figures that no stage reads, and ran `make signoff` with the sign-off command
under `--release`. It ended SIGNOFF PASS in both modes at every corner, with every own check
passed and the hand-off views passing their own check. Releases 2.1 and 1.2 stay buildable from their commits (see Releases). The
[closure history](runs/closure_history.rst) tells how the closure passes got to release 1.1.

![Release 3.0's layout (run release-3.0's final database): macros, cells and clock tree](runs/release_3_0_small.png)

## Targets and results

Figures are from run release-3.0 on release 3.0's layout ([record of release
3.0](runs/release_3_0.rst)), except for the CI row. Release 2.1's figures, where the change moved
them, are in the record.

| Target | Limit | Measured | From |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 30 passed, `lock`, `frozen`, `goals` and `record` among them (not applicable: antenna, rebuilt, levels, faults) | sign-off verdict under `--release` |
| Power on the sign-off's workload (goal of release 3.0) | at most 44.5 mW (at least 1.7 mW off release 2.1's standard cells) | 44.289 mW, 1.907 mW below release 2.1's 46.196 mW (standard cells 14.217 against 16.123 mW; macros 30.07 mW) | sign-off goals and power |
| Interface kept from release 1.2 | ports, pin shapes, pin order and outline unchanged | 0 changes in each, against `signoff/release_1_2_pins.def` (written from run release-1.2's final database) | sign-off frozen |
| Port-register clock arrival | mean within 5 ps of release 1.2's at SS, TT and FF | `core_clk` +0.7, -0.8, -1.2 ps; `apb_clk` +0.4, +0.2, +0.2 ps (375.8, 288.5, 238.9 and 77.2, 55.6, 43.4 ps) | sign-off clocks |
| `STATUS` bit 3 | as specified | bench run with `test=store_buffer` passes at RTL and at gate level | sign-off bench and gatesim |
| Spare cells | 30 to 40 clusters of the plan's mix; every cell within 30 um of a cluster; flops clocked and on chains; unused spares tied and unloaded | 37 clusters, 703 cells; worst 25.7 um; 74 of 74 flops clocked and on chains; none used, 0 changed | `make check-spares` |
| Load-hit throughput | at least 108.8 GB/s | 108.81 GB/s | sign-off bench |
| Load-hit latency | at most 5 cycles | 4 cycles | sign-off bench |
| Full-line store rate | 1 per 3 cycles at depth 1 | 3.00 cycles a line | sign-off bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of the draw | 12 of 12 runs; 100% lines, 98.8% branches; 30 of 30 and 19 of 20 (the survivor proved equal at the ports, review row R73) | sign-off; `make prove-mshr-fields` |
| Cells | about 48,000 (estimate, locked ceiling 96,000) | 40,471 at synthesis, depth 1, of which 35,500 logic cells by sign-off's count (buffers and ties aside); 52,208 in the final netlist, the 703 spares among them (macros, taps and fill aside) | sign-off size and frozen |
| Die area (locked goal) | 37,180 to 37,190 um2 | 37,185 um2 | sign-off goals |
| Register names to the final netlist | the rtl check passes | pass | sign-off |
| Clock insertion at SS, all sinks | aim of about 300 ps withdrawn for release 3.0 (review row R72) | 363.2 to 439.1 ps, mean 405.1 ps (routed) | `make clock-report` on the views' parasitics |
| Port-register skew | within 58.8 ps of the mean, every corner | 30.6 ps at SS, 22.4 at TT, 17.8 at FF (0 of 5,056 over) | sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 52.8 ps | sign-off clocks |
| Hold delay cells | review row R28: 4,100 to 5,500 for release 3.0 | 4,585 delay cells and 267 hold buffers, 4,852 in all (the spares' 74 delay cells aside), against release 2.1's 5,661 | final netlist (count by cell and name) |
| Global-route overflow | 0 | 0 | global-route stage |
| Setup at SS with OCV, routed | 0 | met: +17.5 ps (`vrf_rsp_ready` to a return-register clock gate's enable; +25.8 ps at the outputs); +128.7 ps at TT, +190.6 ps at FF | sign-off slack |
| Hold at SS, TT and FF, routed | 0 | met: +24.2, +16.2 and +9.5 ps | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits; a buffer at every port | met at every corner in both modes (worst slew 273.7 ps against 320 ps); every port buffered | sign-off electrical |
| Static IR drop | at most 3% per rail (estimate) | 1.91% on VDD, 2.70% on VSS at 44.29 mW | sign-off ir |
| Gate-level bench, equivalence, crossings | pass | pass | sign-off |
| Routing, DRC, LVS | clean | pass | sign-off |
| SLVT share | at most 28% of cells | 3.6% SLVT (1,877 of 52,208 cells) | `make slvt-share` |
| No shape on M8, M9, V7, V8 | none | none in GDS or DEF | `make check-layers` |
| Scan shift through every chain | no wrong bit | 16 chains, 10,998 flops (74 spares), 0 wrong bits; `scan_out` gated low with `scan_en` low | `make scan-shift` |
| Floorplan and chains | pass | pass | `make check-floorplan` |
| Views against the layout | LEF equals DEF; Liberty within the derived tolerance | pass, `spares.csv` among the views | `make check-views` |
| CI (clean clone, empty HOME) | passes | 9 of 9 steps in 15 minutes on a clean clone of bf6d84a, the release commit, with an empty HOME (later commits change only documents and run records) | `bash .ci/run` |

The clock figures from `make clock-report` at each corner are in the [record of release
3.0](runs/release_3_0.rst).

Figures from the bench rest on the project's own models of the SRAM macros. Every figure on
timing and power rests on abstract macros with a typical-only view and is an estimate.

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R82, with the review of the
clock trees as R39 to R46, that of the power grid's feed-row bundles as R47 to R52, that of the
port-register clock delay as R53, that of ECO 1 as R54, that of release 2.0 and its spare plan as
R56 to R68, that of ECO 2's specification as R69 to R71 and that of release 3.0's power plan and
changes as R72 to R82), the two Murphi models, the reference model, the RTL of every unit at full
size, the self-checking bench with its throughput and latency figures and the directed cases of
R10, R23, R37, R38 and R54, the sizing of `STORE_BUFFER_DEPTH`, the seven-layer kit set-up,
constraints for both modes with `scan_en` timed in shift, the crossing list, the flow from
synthesis to GDS with the scripted clock tree, the spare clusters, the routed ECO stage and the
last stage's tree trim and flavor swaps, the hand-off views with their own check, the
integration notes, the power breakdown, and the project's own checks (scan shift simulation,
four-state simulation, SLVT share, floorplan, layer, spares and view checks, and the proof of the
surviving mutant), each seen to fail on a bad input. Every sign-off check is closed in run
release-3.0, after trials t30a to t30g ([release 3.0 trials](runs/release_3_0_trials.rst)). The
RTL is frozen at commit 9a7f6ad with the changes that the [closure history](runs/closure_history.rst)
and the specification (section Sizing parameter) list with their reasons: ECO 1's `CLEAR_COUNTERS` (review row
R54), ECO 2's `STORE_BUFFER_EMPTY` (rows R69 to R71), and release 3.0's clock gates on the request
queue and miss registers and fill data selected per tile (rows R72 to R82). The bench is the
locked one, release 2.1's. The block is placed flat as one level, so there is no hierarchy to
time flat.

Open:

- The last stage holds the `core_clk` port-register mean by flavors on nine knobs above the column
  taps. Release 3.0 lands 1.7 ps from the targets on the stage's own measure and within 1.2 ps of
  release 1.2's means at sign-off, but a flavor moves SS 2.5 to 6.6 times as much as FF, so
  another placement may leave up to about 2 ps that no flavor mix removes (review row R78).
- The mean clock insertion at SS over all sinks is 405.1 ps in release 3.0 (`make clock-report`;
  401.9 ps in releases 2.0 and 2.1, 403.6 ps in release 1.2), against the early aim of about
  300 ps, which review row R72 withdraws, since every port register must stay at release 1.2's
  arrival. Trials of legal tree nodes and of tap balancing are recorded in
  [clock tree after global routing](runs/clock_tree_routing.rst), and neither is in the flow.
- Every scan chain of release 3.0 holds an even number of flops (730, 726 and 52), so no chain
  inverts from `scan_in` to `scan_out`, where chains 0 to 14 of releases 1.2 to 2.1 invert. Test
  patterns written for those releases must be generated again.
- The routed ECO stage works around OpenROAD faults rather than removing them. `repair_timing`
  stops with a segmentation fault in `grt::GRouteDbCbk::instItermsDirty` when a session's first
  change is a master swap, so each round starts the global router's incremental mode first
  (commit 9e676f5). An incremental route that stops on DRT-1231 is attempted up to twice more,
  and the first round routes every signal net from its guide. A later round that still fails is
  dropped, and the last database stands. In run release-3.0 the router stopped on DRT-1231 in two
  attempts of the second round and one of the third, and the two rounds took 61 minutes.
- One control mutant survives the sign-off's draw on release 3.0's RTL, `|t_sectors` stuck at 1
  in `mshr_write`. `make prove-mshr-fields` proves it equal to the tag pipeline at its ports
  (review row R73). In release 1.1's and 1.2's draws `u_tag_pipe.load_hits[31]` stuck at 0
  survived, since that bit rises only after 2^31 load hits (review row R55), and the same
  reasoning holds for later RTL.
- `ID` reads the same in every release, so software cannot tell releases apart by it (review row
  R70).
- The bench checks `STATUS` bit 3 at exact edges only for full-line stores without contention and
  bounds it for partial stores. A `vrf_rsp_ready` stall, partial misses, beats waiting behind a
  read and an APB reset during a read are not tested for the bit (R69).
- The APB registers are moved to the west edge once after global placement and are not fenced.
  `tb/bench.mk` writes its plusargs and run logs under fixed names, so two benches must not run in
  one folder at once. `runs/signoff.csv` still holds the rows of ECO 1's and ECO 2's
  configurations, which main no longer has.

## Using the repository

You need these tools on the path: `signoff` (the machine's sign-off command, which judges every
check and of which the project writes no copy or wrapper), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the GDS, `xvfb-run` and
ImageMagick (`magick`) for the layout pictures, and `rumur` for the protocol models. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: kit, `signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the proof of the surviving mutant, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the spares check on the placed database, each check with its bad twin |
| `make signoff [SIGNOFF_FLAGS=--release]` | Builds the layout from a clean checkout to GDS, runs `signoff run` on `signoff/l1d.toml` (every check, both modes, all corners) and every own check on the layout, and fails if any failed |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make model` | Both Murphi models and their rule variants (about 12 minutes, outside CI) |
| `make synth [STORE_BUFFER_DEPTH=N]` | Flat synthesis at the slow corner into `build/synth/` |
| `make place`, `make cts`, `make timing`, `make shift-hold`, `make groute`, `make route`, `make final`, `make gds` | Layout stages into `build/back/` and `build/final/`, each from the saved database of the one before; the spare clusters go in with global placement |
| `make eco` | The routed ECO stage: repair of slew, setup and hold on extracted parasitics and a new detailed route of every net but the clock nets, then two more rounds of repair on the last extraction that route only the nets they change (a threshold-voltage swap keeps its wires), each taken again up to twice when the router stops on DRT-1231, and dropped if its session fails |
| `make swap` | The last stage on the routed database: the `core_clk` tree above the column taps trimmed by flavors (four trunk cells, five H-tree levels) to bring the port registers' mean clock arrival nearest release 1.2's, and the cells of paths under 3 ps of setup slack at SS swapped to a faster flavor (no wire changes) |
| `make views [RUN=name]` | Hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists for timing and simulation, constraints of both modes) into `build/views/`, each headed with its commit and run |
| `make check-views`, `make check-views-bad` | The own check of the views against the layout and the block's own timing, and its bad-input twin |
| `make clock-report` | Clock insertion and skew over all sinks and over the port registers, at each corner, on the views' parasitics |
| `make overview-picture` | The overview picture of macros, cells and clock tree (ImageMagick's `magick` makes the small copy) |
| `make scan-shift`, `make slvt-share`, `make check-layers`, `make check-floorplan`, `make check-spares` | The own checks on the final layout; each has a `-bad` twin that must fail |
| `make prove-mshr-fields`, `make prove-mshr-fields-bad` | Proof by induction (SymbiYosys, Yices) that the mutant that survives the sign-off's draw, `\|t_sectors` stuck at 1 in `mshr_write`, equals the tag pipeline at its ports (review row R73), and its bad twin, which must find counterexamples |
| `make power-breakdown [POWER_RUN=build/signoff/l1d]` | Power of every instance on a sign-off run's own power inputs (`scripts/power_table.tcl`), grouped by group, unit, threshold voltage and net (`scripts/power_breakdown.py`), into `build/power/` |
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
  ([record of release 1.2](runs/release_1_2.rst)).
- Release 2.0 is commit 82355e0: a new all-layer base with ECO 1's change in the RTL and 703 spare
  cells, its interface and port-register clock means held to release 1.2's. Its run release-2.0
  ended SIGNOFF PASS under `--release` with every own check passed, and the release carries the
  views of that run, headed `commit 82355e0, run release-2.0`
  ([record of release 2.0](runs/release_2_0.rst)).
- Release 2.1 is commit fbfd95a: release 2.0 with ECO 2 (`STATUS` bit 3, `STORE_BUFFER_EMPTY`),
  made from 7 spare cells and new wires on 20 nets of release 2.0's routed layout. Its run
  release-2.1 rebuilt release 2.0 exactly and ended SIGNOFF PASS under `--release` for both, with
  every own check passed on both layouts, and the release carries the ECO's views of that run
  (`make eco2-views`), headed `commit fbfd95a, run release-2.1`
  ([record of release 2.1](runs/release_2_1.rst)).
- Release 3.0 is commit bf6d84a: a new all-layer base that recovers standard-cell power,
  with ECO 2's change in its RTL, its interface and port-register clock means held to release
  1.2's. Its run release-3.0 ended SIGNOFF PASS under `--release` with every own check passed,
  and the release carries the views of that run, headed `commit bf6d84a, run release-3.0`
  ([record of release 3.0](runs/release_3_0.rst)). It is the hand-off.

Release 2.1 stays buildable from its own commit: `git checkout fbfd95a` in a clean clone, then
`make signoff` rebuilds release 2.0 and ECO 2 to GDS and signs both off (`make eco2-views` then
writes release 2.1's views into `build/eco2/views/`; run release-2.1 took 2 h 32 min). Such a
rebuild now fails the sign-off's `lock` check, because the locked bench is release 2.1's bench
with ECO 2's bench case in it, which that commit holds only as a patch (`eco/`). Main no longer
holds ECO 2's patches, flow or configuration, since its RTL and bench carry the change.

Release 1.2 stays buildable from its own commit: `git checkout 3267247` in a clean clone, then
`make signoff` rebuilds release 1.1 and ECO 1 to GDS and signs both off (`make eco1-views` then
writes release 1.2's views into `build/eco1/views/`). Main no longer holds ECO 1's patches, flow
or configuration, since its RTL carries the change.
