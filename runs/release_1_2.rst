Release 1.2: run release-1.2
============================

Release 1.2 is release 1.1 with ECO 1, which adds ``COMMAND`` bit 2 (``CLEAR_COUNTERS``) to zero
``LOAD_HITS`` and ``LOAD_MISSES``. The change is made on release 1.1's routed database without
moving, removing or resizing any of its cells, so release 1.1's RTL and scripts stay as they were
and ``make`` still rebuilds release 1.1 exactly.

Run release-1.2 is its release run: one ``make signoff`` in a clean clone of commit 3267247, with
the sign-off command under ``--release`` (nothing may be open), then ``make eco1-views
RUN=release-1.2``, ``make eco1-check-views``, ``make eco1-clock-report`` and ``make
eco1-picture``, with ``THREADS=4``, ``ROUTE_THREADS=8`` and ``SIGNOFF_JOBS=8`` (step script
below). Commit 3267247 is the release commit. ``make signoff`` rebuilt release 1.1 from the
RTL, made the ECO on its final database, ran the sign-off command on both configurations
(``signoff/l1d.toml`` for release 1.1 and ``signoff/l1d_eco1.toml`` for the ECO) and ran the own
checks on both layouts.

The run ended SIGNOFF PASS under ``--release`` on both configurations, with 30 checks passed
for the ECO and 29 for release 1.1, and every own check passed on both layouts. The views of
the ECO's layout are headed ``commit 3267247, run release-1.2`` and passed their check. Release
1.1's rebuilt database and GDS have the same md5 as run release-1.1's, and the ECO's those of
the trial. The flow took 1 h 56 min to release 1.1's GDS and 24 minutes more for the ECO, the
sign-off command 28 minutes for each configuration, the two sets of own checks 11 minutes, and
the views, their check, the clock report and the picture 3 minutes.

The step script, in which ``step`` prints the time around each command::

    cd /var/cache/otago-l1c/release-1.2
    S="THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8"
    step make signoff $S SIGNOFF_FLAGS=--release
    step make eco1-views $S RUN=release-1.2
    step make eco1-check-views $S RUN=release-1.2
    step make eco1-clock-report $S RUN=release-1.2
    step make eco1-picture $S

The clone's folder had the locked limits beside it, so that ``lock`` was compared in both
configurations.

Release 1.1 inside the run
--------------------------

``make signoff`` first rebuilt release 1.1 from the RTL. Each stage gave the figures of run
release-1.1, and every ECO round of the release flow routed at its first attempt, so none was
dropped. The final database and GDS have the same md5 as release-1.1's (``987f136d…`` and
``575f7a7a…``).

==============  =========  ===========================  =====================================
Stage           Finished   Setup WNS at SS              Hold WNS
==============  =========  ===========================  =====================================
timing          00:05      +11.3 ps                     (after hold repair)
groute          00:29      +13.8 ps, no overflow        +5.0 ps
route           00:53      -24.1 ps (extracted)         -3.9 ps at FF
ECO round 1     01:19      -10.8 ps                     +4.4 ps at FF
ECO round 2     01:32      -25.6 ps                     +9.0 ps at FF
ECO round 3     01:44      +25.2 ps                     +10.0 ps at FF
final, GDS      01:46
==============  =========  ===========================  =====================================

These are the flow's own extracted figures (``build/back/logs``), and the run began at 23:50.
The ECO 1 stage then ran from 01:46 to 02:10.

The ECO
-------

``make eco1`` (``flow/eco1.mk``) makes the ECO in four steps. The trial that first ran them is
recorded in *ECO 1 trial: run eco1-trial*, section How the ECO is made.

1. ``eco/clear_counters_rtl.patch`` and ``eco/clear_counters_bench.patch`` are applied to a copy
   of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco1/src``, and the patched RTL is
   synthesized with the release's settings (``flow/synth.tcl``, the same target and threshold
   voltages).
2. ``flow/eco_patch.py`` copies the fan-in cones of the changed and new registers (those listed
   in ``flow/eco1.mk``) out of the patched netlist, down to registers, clock gates, macros and
   ports, which match the release's by name, into ``build/eco1/patch.tcl``.
3. The apply step of ``flow/eco1.tcl`` removes the fill, creates the cones' cells, the new
   registers as scan flops and a buffer for the newly read input, places the new cells with every
   released cell locked, checks that no released cell moved or changed master, puts each new
   flop on the chain of its clock domain after the nearest flop on the same clock net, and routes
   the changed nets incrementally, globally and in detail.
4. The repair step works on the extraction of the apply step: it gives the new loads of each
   released net with less than 60 ps of setup slack a buffer of their own, and buffers every
   net with new cells that is over 288 ps of slew. The final step fills the rows again and
   writes the database, DEF and netlist, and ``make`` streams the GDS.

The tool's lines of the apply, repair and final steps (``build/eco1/logs/1_patched.log``,
``2_repaired.log`` and ``3_final.log``)::

    eco1: input apb_pwdata[2] buffered
    eco1: 276 cells and 3 registers added, 64 register inputs moved
    eco1: every released cell is where the release put it
    eco1: u_apb_regs.capture_field_q\[2\]$_SDFFE_PP0P_ clocked from clock_leaf_10_clk, as u_apb_regs.capture_field_q\[0\]$_SDFFE_PP0P_ 17.8 um away
    eco1: u_apb_regs.clear_counters_q$_SDFF_PP0_ clocked from clock_leaf_32_clk, as u_l2_link.ack_scope$_DFF_P_ 11.7 um away
    eco1: u_apb_regs.request_field_q\[2\]$_SDFFCE_PN0P_ clocked from clknet_2_3__leaf_apb_clk, as u_apb_regs.request_field_q\[0\]$_DFFE_PP_ 29.9 um away
    eco1: u_apb_regs.capture_field_q\[2\]$_SDFFE_PP0P_ on chain 3 after u_tag_pipe.load_hits\[2\]$_SDFFE_PN0P_, 15.4 um away, on the same clock net
    eco1: u_apb_regs.clear_counters_q$_SDFF_PP0_ on chain 3 after u_l2_link.ack_scope$_DFF_P_, 11.7 um away, on the same clock net
    eco1: u_apb_regs.request_field_q\[2\]$_SDFFCE_PN0P_ on chain 15 after u_apb_regs.request_field_q\[0\]$_DFFE_PP_, 29.9 um away, on the same clock net
    eco1: every released cell is where the release put it
    eco1: new loads of 1 released nets under 60 ps of setup slack buffered
    eco1: 8 nets over the slew limit at slow buffered
    eco1: 0 nets over the slew limit at fast buffered
    eco1: 0 nets over the slew limit at slow buffered
    eco1: 0 nets over the slew limit at fast buffered
    eco1: every released cell is where the release put it
    eco1: every released cell is where the release put it

The cones held 276 cells. With the three registers, the input buffer, the repair's isolating
buffer and its 8 slew buffers, the ECO added 289 cells. The apply step changed 441 nets and the
repair 14, and both detailed routes ended with no router marker. The two new ``core_clk``
flops went on chain 3 (727 flops before, 729 now) and the new ``apb_clk`` flop on chain 15 (49
before, 50 now), so chain 15 no longer inverts from ``scan_in`` to ``scan_out``. The flow's own
timer, on the extraction that follows each step (``build/eco1/logs/*_extract.log``)::

    1_patched slow: 18 pins over the slew limit, setup WNS 12.6 ps (0 endpoints), hold WNS 12.5 ps (0 endpoints)
    1_patched fast: 0 pins over the slew limit, setup WNS 155.0 ps (0 endpoints), hold WNS 9.8 ps (0 endpoints)
    2_repaired slow: 0 pins over the slew limit, setup WNS 25.1 ps (0 endpoints), hold WNS 12.5 ps (0 endpoints)
    2_repaired fast: 0 pins over the slew limit, setup WNS 155.0 ps (0 endpoints), hold WNS 9.9 ps (0 endpoints)

The ECO's final database and GDS have the same md5 as those of the trial and of run eco-path
(``08ae0bb6…`` and ``745b8ab9…``).

.. figure:: release_1_2_eco1_small.png

   The west part of release 1.2's layout, cropped to its west 136 um: the 289 cells that the ECO
   added in red, macros in green, released cells in grey. The counters' cones sit beside the data
   macros of tile 0, and the APB registers' few cells at the west edge. The picture was drawn
   after the run on its final database at a width of 4,800 pixels, by the corrected picture
   script (section After the run).

Sign-off of both configurations
-------------------------------

Both configurations ended SIGNOFF PASS under ``--release``. For the ECO's layout
(``signoff/l1d_eco1.toml``, which includes the locked limits and freezes release 1.1's
layout), 30 checks passed, ``lock``, ``frozen``, ``goals`` and ``record`` among them. Its
``record`` check held every figure to the ``l1d_eco1`` rows of ``runs/signoff.csv``, written
from the trial, and none moved. The command's lines::

    signoff run signoff/l1d_eco1.toml -j 8 --out build/signoff/l1d_eco1 --release
    signoff 1.6d: l1d_eco1 (block, asap7); logs in build/signoff/l1d_eco1
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 172 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  crossings    10 of 10 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 258 s
    PASS  corners      11 of 11 items passed, 259 s
    PASS  slack        36 of 36 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 267 s
    PASS  rtl          6 of 6 items passed, 350 s
    PASS  routing      7 of 7 items passed, 492 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  macros       11 of 11 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  ir           2 of 2 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 926 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  equiv        6 of 6 items passed, 932 s
    PASS  exceptions   3 of 3 items passed, 1741 s
    PASS  clocks       16 of 16 items passed, 1742 s
    PASS  constrained  19 of 19 items passed, 1742 s
    PASS  sdc          23 of 23 items passed, 1744 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS l1d_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

For release 1.1 (``signoff/l1d.toml``), 29 checks passed with ``lock`` and ``record`` among
them, and every figure equals run release-1.1's::

    signoff run signoff/l1d.toml -j 8 --out build/signoff/l1d --release
    signoff 1.6d: l1d (block, asap7); logs in build/signoff/l1d
    ...
    PASS  sdc          23 of 23 items passed, 1688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's own goals, on the figures that the ``frozen`` check measures against release 1.1's
database, with the bounds of ``signoff/l1d_eco1.toml``:

======================  ============  ===========================================
Goal                    Measured      Bound
======================  ============  ===========================================
Cells moved             0             0
Cells removed           0             0
Cells resized           0             0
Cells added             289           at most 420: 1.5 times the patch's 280 cells
Nets rerouted           529           at most 840: 3 for each patch cell
======================  ============  ===========================================

The patch's 280 cells are the 276 cone cells, the three registers and the input buffer that
``flow/eco_patch.py`` and the apply step create, before any repair.

Setup and hold before (release 1.1) and after (release 1.2), from the two sign-off runs, with
5% OCV and the constraints' uncertainty, functional mode:

======  ===================  ===================  ===================  ===================
Corner  Setup, release 1.1   Setup, release 1.2   Hold, release 1.1    Hold, release 1.2
======  ===================  ===================  ===================  ===================
SS      +25.2 ps             +25.2 ps             +12.7 ps             +12.6 ps
TT      +117.3 ps            +116.0 ps            +12.0 ps             +13.3 ps
FF      +155.7 ps            +155.9 ps            +9.0 ps              +8.7 ps
======  ===================  ===================  ===================  ===================

In shift mode setup at SS went from +376.8 to +377.8 ps and hold is that of the functional
mode. Other figures of the ECO's layout, against release 1.1's in the same run:

==================================  ===================  ===================
Figure                              Release 1.1          Release 1.2
==================================  ===================  ===================
Port-register skew at SS, TT, FF    39.2, 28.4, 22.7 ps  39.2, 28.4, 22.8 ps
Worst slew at SS                    287.4 ps             287.4 ps
Static IR, VDD and VSS              1.96%, 2.75%         1.96%, 2.75%
Power on the workload               46.54 mW             46.56 mW
Placed cells                        56,369               56,658
Utilization of the core             56.7%                56.8%
Wire length                         847,569 um           852,361 um
Registers                           10,940               10,943
==================================  ===================  ===================

The ECO's ``equiv`` check proved the final netlist equal to the patched RTL's synthesis
(10,955 registers' next states, 1,691 outputs), and ``rtl`` proved it equal to the patched RTL.
The bench, coverage and mutants ran on the patched copy: 12 of 12 runs passed (``test=apb``
holds the new directed case), coverage 100% of
lines and 98.8% of branches, and 30 of 30 and 20 of 20 mutants caught. The mutants drawn there do
not include ``u_tag_pipe.load_hits[31]``, the survivor of release 1.1's draw (review row R55).
The ``gatesim`` check ran all 12 bench runs, ``test=apb`` among them, on the patched synthesis
netlist and on the ECO's final netlist, each from four initial states.

Own checks
----------

``make signoff`` ran both sets of own checks after the command, each check to its end, and
both ended with every check passed (``own checks: all passed`` and ``own checks of the ECO: all
passed``). On the ECO's layout::

    SCAN SHIFT PASS: 16 chains, 10943 flops, 39 s
    FOURSTATE PASS
    slvt_share: 56658 cells, LVT 22012, RVT 31606, SLVT 3040 (5.4%), limit 28%
    check_floorplan: all checks passed
    PASS no shape on M8, M9, V7, V8 in build/eco1/final/l1d.gds or build/eco1/final/l1d.def
    check_views_lef: all passed
    check_views_timing: all passed        (slow, typical and fast)

The scan shift traced chain 3 with 729 flops (inverting) and chain 15 with 50 (not inverting),
and the floorplan check passed on the routed layout. On release 1.1's layout the same checks
gave the lines of run release-1.1 (10,940 flops, 5.3% SLVT). Each bad twin failed as it must
in both sets: the scan shift on a chain that skips a flop and on an ungated ``scan_out``, the
SLVT share on an SLVT-heavy netlist, the floorplan check on a turned macro, the layer check on an
M8 box and wire, and the view check on a moved pin and a changed arc.

Views
-----

``make eco1-views RUN=release-1.2`` headed every view of ``build/eco1/views`` with ``commit
3267247, run release-1.2``. ``make eco1-check-views`` passed at every corner: the abstract's
outline, pins and layers equal the ECO's DEF, and each timing model agrees with the block's own
port timing within the derived tolerances (setup and hold within 0.5 ps, clock-to-output within
at most 3.67, 2.64 and 2.09 ps at slow, typical and fast, where the largest differences were
-2.93, -2.03 and -1.56 ps). The clock report (``make eco1-clock-report``)::

    clock arrival: core_clk, all sinks           10903 sinks  min  345.9  mean  403.6  max  440.7 ps  worst from mean  57.7 ps at u_apb_regs.snapshot_q[17]$_SDFFCE_PP0P_/CLK
    clock arrival: core_clk, port registers       5049 sinks  min  358.8  mean  403.0  max  424.8 ps  worst from mean  44.2 ps at u_core_reset_sync.stage_q[1]$_DFF_P_/CLK
    clock arrival: apb_clk, all sinks               50 sinks  min   79.8  mean   82.5  max   86.4 ps  worst from mean   3.9 ps at u_apb_regs.request_field_q[2]$_SDFFCE_PN0P_/CLK

That is the slow corner. The new ``apb_clk`` flop, which hangs on the leaf of a flop 29.9 um
away, is now the farthest of its clock from the mean, and the ``core_clk`` figures moved by at
most 0.1 ps. The integration notes give these figures at every corner and the interface slack
of this run (``tclsh scripts/interface_slack.tcl build/signoff/l1d_eco1``).

Before the release run
----------------------

The make targets of the ECO had run one by one on the trial but never end to end. While run
release-1.2 rebuilt release 1.1, the same commit ran them in a second clone (run eco-path), into
which release 1.1's build folder had been copied from run release-1.1: ``make
build/eco1/final/l1d.gds``, then ``make own-checks-eco1``, ``make eco1-views``, ``make
eco1-check-views``, ``make eco1-clock-report`` and ``make eco1-picture``. Every target ran and
passed, and its final database and GDS had the same md5 as the trial's (``08ae0bb6…`` and
``745b8ab9…``). Nothing was changed after it.

After the run
-------------

The picture that ``make eco1-picture`` drew in the step script marked 287 of the 289 added
cells (``eco: 287 added cells highlighted``). ``scripts/layout_picture.tcl`` read the list of
added registers as a Tcl list, which drops the escapes of the two names with brackets
(``capture_field_q\[2\]`` and ``request_field_q\[2\]``), so they matched no cell. The script now
splits the list on blanks and stops when a listed cell is not in the database. Drawn again by
hand on run release-1.2's final database, it marked all 289 (``eco: 289 added cells highlighted, 3
of 3 listed names among them``), and with a name that is not in the database it stopped with
``1 listed added cells are not in the database``. The fix changes only the picture, which is no
hand-off view.

What was not checked
--------------------

* The mutants drawn on the patched copy were not the same as those of release 1.1, so the
  survivor of review row R55 was not drawn there. The reasoning of R55 holds for release 1.2.
* The timing of a top that balances its registers to the new ``apb_clk`` arrivals was not run.
  The port budgets of ``apb_clk`` count from a mean that moved by 1.2 ps at SS.
* Every timing and power figure rests on abstract macros with a typical-only view and is an
  estimate, as in release 1.1.
* The ECO's make targets ran in one ``make`` without ``-j``. A parallel make of ``make signoff``
  has not been tried.
