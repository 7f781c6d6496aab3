Release 3.0: run release-3.0
============================

Release 3.0 is a new all-layer base of the block that recovers standard-cell power. Its RTL holds
ECO 2's change (``STATUS`` bit 3, ``STORE_BUFFER_EMPTY``), which release 2.1 carried as a
metal-only ECO on release 2.0's layout, and the power changes that the record of release 2.1's
power justified: request-queue entries and miss-register fields behind their own clock gates and
fill data selected per tile. Its flow clocks the macros one stage early, groups up to 28 sinks
behind each clock-gate copy or leaf buffer, holds the ``apb_clk`` registers at the west edge,
spaces the trunk and H-tree nets, delays the trunk by two repeaters and trims the tree's flavors
in its last stage. Its interface and clock arrival at the port registers are held to release
1.2's, so that a top that integrated release 1.2, 2.0 or 2.1 takes the new views without moving
a wire.

Run release-3.0 is its release run, in a clean clone of commit 1fea614 with an empty build
folder, with ``THREADS=4``, ``ROUTE_THREADS=8``, ``SIGNOFF_JOBS=8`` and ``RUN=release-3.0``. The
step script first built the layout to GDS, then waited until the figures of trial t30g were
recorded in ``runs/signoff.csv`` (commit bf6d84a), moved the clone's checkout forward to that
commit, and ran ``make signoff`` with the sign-off command under ``--release``, then ``make
views``, ``make clock-report`` and ``make overview-picture``. Commit bf6d84a changes only
``runs/signoff.csv``, which no stage of the flow reads, so the layout is that of commit 1fea614,
and the release commit is bf6d84a. The flow took 2 h 47 min to GDS (06:28 to 09:15 UTC). The
second and third rounds of the routed ECO stage took 61 minutes of it, since the router stopped on
DRT-1231 in two attempts of the second round and one of the third, and the second round's third
attempt routed every signal net again. The sign-off command and the own checks took 37 minutes together (09:15
to 09:52), and the views, clock report and picture 2 minutes more.

The step script, in which ``step`` prints the time around each command::

    cd /var/cache/otago-l1c/release-3.0
    S="THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8"
    step make build/final/l1d.odb build/final/l1d.gds build/synth/l1d.v $S RUN=release-3.0
    # wait for the recorded figures, then: git pull --ff-only
    step make signoff $S SIGNOFF_FLAGS=--release RUN=release-3.0
    step make views $S RUN=release-3.0
    step make clock-report $S RUN=release-3.0
    step make overview-picture $S

The clone's folder had the locked limits beside it, so that ``lock`` was compared. The figures in
``runs/signoff.csv`` come from trial t30g (`Release 3.0 trials <release_3_0_trials.rst>`_), a
clean clone of commit 04c2aec whose checkout was moved to commit 1fea614 before its last stage,
the only script that changed. The final database, GDS and netlist of run release-3.0 have t30g's md5 (6e3c6f11..., 490ac588...
and ace1d275...), so the run rebuilt t30g's layout exactly.

Sign-off
--------

The sign-off command under ``--release``, in the order in which its checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    10 of 10 items passed, 114 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  placement    4 of 4 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  bench        16 of 16 items passed, 207 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  macros       11 of 11 items passed, 527 s
    PASS  routing      7 of 7 items passed, 672 s
    PASS  power        4 of 4 items passed, 813 s
    PASS  gatesim      24 of 24 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1223 s
    PASS  exceptions   3 of 3 items passed, 2200 s
    PASS  clocks       16 of 16 items passed, 2200 s
    PASS  constrained  19 of 19 items passed, 2200 s
    PASS  sdc          23 of 23 items passed, 2204 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS l1d: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed in both modes at every corner. ``frozen`` compared the final layout with
``signoff/release_1_2_pins.def`` and found no change in ports, pins, pin order or outline.
``record`` compared 20 figures with trial t30g's, every one equal, and ``goals`` held the throughput,
latency, die area and the power goal of release 3.0 (44.289 mW, at most 44.5). The bench's 12
runs passed at RTL and at gate level, ``test=store_buffer`` among them. One control mutant
survived the draw, ``|t_sectors`` stuck at 1 in ``mshr_write`` (19 of 20 caught, the bar is 70%),
which ``make prove-mshr-fields`` proves equal to the tag pipeline at its ports (review row R73).
The own checks all passed: scan shift through 16 chains of 10,998 flops with no wrong bit, the
four-state simulation, the SLVT share (3.6%), the floorplan and chains, the spares (703 cells in
37 clusters, worst reach 25.7 um, none used), the layers and the views, each with its bad twin
failing as it must.

Port-register clock arrival
---------------------------

The sign-off's mean clock arrival at the port registers, against release 1.2's:

======  ===================  ===================  ==============
Corner  ``core_clk``         ``apb_clk``          Difference
======  ===================  ===================  ==============
SS      375.8 / 375.1 ps     77.2 / 76.8 ps       +0.7, +0.4 ps
TT      288.5 / 289.3 ps     55.6 / 55.4 ps       -0.8, +0.2 ps
FF      238.9 / 240.1 ps     43.4 / 43.2 ps       -1.2, +0.2 ps
======  ===================  ===================  ==============

The last stage measured the ``core_clk`` mean on the last routed round's parasitics with the tree
all LVT at 403.0 ps late at SS and 218.4 ps early at FF, against the targets of 403.1 and
222.3 ps. It measured each of its nine knobs alone, ranked the 2,592 combinations by the sums of
their effects, measured the best eight (1.7 to 2.0 ps from the targets) and kept the one with the
fewest cells changed among those within 0.2 ps of the nearest: first trunk repeater SLVT, second
RVT, first delay repeater RVT, second SLVT and the four drivers of H-tree level 2 SLVT, 6 cells,
404.1 ps and 220.6 ps, 1.7 ps from the targets. The sign-off read the distance from release 1.2's
means as +0.7 ps at SS and -1.2 ps at FF, against the stage's prediction of +1.0 and -1.7 ps. Port
skew stayed within 30.6 ps of the mean at SS (22.4 at TT, 17.8 at FF) against the limit of
58.8 ps, and the clock-pin slew at TT is 52.8 ps (limit 60).

``make clock-report`` on the views' parasitics, with no driver on the clock pin:

=======  ======  ======  =====  ======  ======  =====
Clock    ``core_clk`` (ps)      ``apb_clk`` (ps)
-------  ---------------------  ---------------------
Corner   Least   Mean    Most   Least   Mean    Most
=======  ======  ======  =====  ======  ======  =====
Slow     363.2   405.1   439.1  81.7    83.2    85.5
Typical  281.6   310.5   335.4  58.3    59.8    61.6
Fast     232.2   256.6   276.3  45.1    46.6    48.1
=======  ======  ======  =====  ======  ======  =====

Power
-----

The sign-off's power figure is 44.289 mW on the workload at the typical corner, 1.907 mW below
release 2.1's 46.196 mW, and the goal of release 3.0 is 44.5 mW. ``make power-breakdown`` on the
run's own sign-off inputs splits it as follows, against the same table of release 2.1 (the
macros' specified 30 mW aside):

==================================  ===========  ===========  ==========
Group                               Release 2.1  Release 3.0  Change
==================================  ===========  ===========  ==========
Clock tree buffers and wires        2.983 mW     2.207 mW     -0.776 mW
Clock gates                         1.195 mW     1.078 mW     -0.117 mW
Register clock pins                 2.512 mW     1.870 mW     -0.642 mW
Register data                       2.084 mW     1.975 mW     -0.109 mW
Combinational logic                 2.134 mW     2.258 mW     +0.124 mW
Repair buffers                      4.532 mW     4.431 mW     -0.101 mW
Hold delay cells                    0.603 mW     0.320 mW     -0.283 mW
Spares                              0.079 mW     0.078 mW     -0.001 mW
Macros' output nets                 0.074 mW     0.073 mW     -0.001 mW
All from activity                   16.196 mW    14.289 mW    -1.907 mW
==================================  ===========  ===========  ==========

The clock network (tree, gates and register clock pins) takes 5.155 mW, 1.535 mW less than in
release 2.1, from the gates on the request queue and miss registers and the larger leaf groups
(831 gate copies against 1,017). Fewer hold delay cells on the macros' inputs take another
0.28 mW. Leakage is 0.070 mW, 1,877 of the 52,208 cells being SLVT.

Other figures
-------------

=================================  ======================  ======================
Figure                             Release 2.1             Release 3.0
=================================  ======================  ======================
Setup at SS, TT, FF                +21.0, +104.8, +156.1   +17.5, +128.7, +190.6
Hold at SS, TT, FF                 +16.0, +14.0, +9.2      +24.2, +16.2, +9.5
Port-register skew at SS, TT, FF   28.0, 20.8, 17.0 ps     30.6, 22.4, 17.8 ps
Clock-pin slew at TT               37.1 ps                 52.8 ps (limit 60)
Worst slew at SS                   273.6 ps                273.7 ps
Static IR, VDD and VSS             1.94%, 2.79%            1.91%, 2.70%
Cells at synthesis                 41,209 (patched)        40,471
Cells in the final netlist         55,066                  52,208
Hold delay cells and buffers       5,494 and 167           4,585 and 267
Cell area                          8,404.2 um2             8,054.3 um2
Wire length                        809,500 um              767,450 um
=================================  ======================  ======================

The worst setup path at SS runs from ``vrf_rsp_ready`` to the enable of a return-register clock
gate in bank 3 (+17.5 ps), and the worst at the outputs to ``l2_req_data[174]`` (+25.8 ps).
Every scan chain now holds an even number of flops (730 in chains 0 to 13, 726 in chain 14, 52 in
chain 15), so no chain inverts from ``scan_in`` to ``scan_out``, where chains 0 to 14 of releases
1.2 to 2.1 invert. Test patterns written for those releases must be generated again.

Layout
------

.. image:: release_3_0_small.png

The picture is ``make overview-picture`` on run release-3.0's final database: the macros, the
cells and the clock tree.

What was not checked
--------------------

The views were checked by ``make check-views`` against the layout and the block's own timing, not
at a top. Power and IR rest on abstract macros with a typical-only view and the sign-off's
workload. The trim's knobs were judged on this placement alone, and another placement may land up
to about 2 ps from the targets on the stage's measure.
