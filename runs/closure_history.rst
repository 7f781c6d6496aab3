Closure history
===============

The RTL of ``l1d`` was frozen at commit 9a7f6ad, and release 1.0 was cut at commit 8bedce8
before the block met its targets. The third to fifth closure passes then took the block to
sign-off in run closure-14. This record ties the records of those runs together. Each pass's own
record holds the tool's lines, the causes and the figures.

RTL freeze
----------

RTL freeze is declared at commit 9a7f6ad. The RTL, the testbench and the outline derived from
them (the specification, Outline and utilization) are frozen from there. A later change to
``rtl/`` needs a reason from a report, a review row or a failing test. It is made in ``rtl/``
directly, and the bench, coverage and mutants must pass again after it. These are the changes so
far:

=======  ============================  ============================  ===============================
Commit   Change                        Reason                        Bench, coverage, mutants after
=======  ============================  ============================  ===============================
9234553  The fill FIFO entry at the    Setup -64.4 ps in run         11 of 11 runs, 100% lines,
         write pointer is clocked      rtl-freeze at the fill FIFO   98.8% branches, 30 of 30
         from registers whenever the   clock-gate enables, which     and 19 of 20 mutants
         FIFO has room                 came from ``l2_fill_valid``
                                       (review row R38)
=======  ============================  ============================  ===============================

The block is placed flat as one level, so there is no hierarchy to time flat.

Release 1.0
-----------

Release 1.0 is commit 8bedce8, built and judged by run release-1 (one ``make signoff`` and
``make views`` in a clean clone). It ended SIGNOFF FAIL with 24 checks passed and four open
(slack, electrical, clocks and ir). The release carries the views of that routed database. The
`record of release 1.0 <release_1.rst>`_ gives its figures.

Closure passes after the release
--------------------------------

The `third closure pass <closure_3.rst>`_ took the work that followed the release through global
and detailed routing, the routed ECO stage and sign-off. That work was the power grid's
feed-row bundles, with two M6 pairs along each feed row (commit 1d339c4), the fixed floorplan
check (a22bebd), and the ECO stage in rounds on the extraction of the last route, with the
port-register clock delay (347100f to 78ca2d8). On eco-trial's database it closed slew and
capacitance at every corner, by the ECO stage's later rounds and slew buffers halfway to far
loads. It also closed port-register skew, since the later rounds delay the clock of early port
registers (specification, Clock trees, and review row R53), and static IR drop, by the feed-row
bundles of the grid.

The `fourth closure pass <closure_4.rst>`_ added the hold repair that sizes each delay cell to
its endpoint and shares one among close loads (eb2ecd7), and the retry of a later ECO round that
the router stops with DRT-1231 (ffe332b). It tried the seeding of the L2 link's port registers
and left it out of the flow (branch ``east-seed``). It closed clocks (port-register skew and
clock-pin slew) and hold at every corner, in the clean run closure-9 and again in closure-10.
The hold cells fell from 15,482 in eco-trial to 9,146, and the ECO stage's later rounds went
through DRT-1231 stops. The pass ended with run closure-10 at -22.0 ps of setup, -35.7 ps of
output setup and one slew pin.

The `fifth closure pass <closure_5.rst>`_ routed the 5% most critical nets resistance-aware
(commit 152b82f) and reworked the ECO rounds (commits 8467b6e to 9e676f5). Run closure-13, one
``make signoff`` in a clean clone of da0c71c, ended SIGNOFF FAIL with 25 checks passed. Slack was
open on two outputs only (``l2_req_data[204]`` at -31.4 ps at SS), because the ECO stage's third
round stopped with a segmentation fault inside OpenROAD's ``repair_timing`` and was dropped.
Electrical failed only on its stale pending row. Commit 9e676f5 starts the global router's
incremental mode ahead of each round's repair, which avoids the fault, and routes every changed
net resistance-aware. Trial eco-preview-2 showed it on groute-trial's route, and run closure-14
signed it off.

The fifth pass closed every sign-off check. In run closure-14 slew, capacitance and fanout were
met at every corner in both modes, setup was met with +25.2 ps at SS, and the hold cells came
within review row R28 (5,169 against 9,146 in closure-10). The sized delay cells of the first
ECO round and the resistance-aware global route did this. The global route also took 76 ps off
the mean clock insertion at SS.

The table gives release-1 and the runs named above for each pass, with figures from their
records.

===========  =============  ==============  ===============  ============  ====================
Run          Pass           Setup at SS     Slew pins at SS  Hold cells    Mean clock insertion
                            (worst, ps)                                    at SS (ps)
===========  =============  ==============  ===============  ============  ====================
release-1    release 1.0    -85.4           57               about 20,000  521.9
eco-trial    third          -62.7           0                15,482        528.8
closure-10   fourth         -35.7           1                9,146         479.7
closure-13   fifth          -31.4           0                5,166         406.6
closure-14   fifth          +25.2           0                5,169         403.5
===========  =============  ==============  ===============  ============  ====================

Setup counts output setup as well. Clock insertion is the mean over all sinks from ``make
clock-report`` on each run's views.

Sign-off by run closure-14
--------------------------

Run closure-14 was one ``make signoff`` in a clean clone of commit 9e676f5. It ended SIGNOFF PASS
with every check passed in both modes at every corner, and every own check passed. While that run
was in its global-route stage, its checkout was moved to commit 8079528, and the same ``make
signoff`` went on to its end. Commit 8079528 differs from 9e676f5 only in the README, the run
records and the emptied pending list, and none of them is an input of any build stage. The
README's table of targets names 9e676f5 for that reason.

Run closure-15, one ``make signoff`` in a clean clone of 8079528 that was left untouched,
repeated it. It ended SIGNOFF PASS with the same figures (its ``--record`` equals closure-14's),
and every own check passed. ``signoff/pending`` is empty from commit 8079528 on, and
``runs/signoff.csv`` holds closure-14's ``--record``. The `fifth closure pass <closure_5.rst>`_
gives both runs' figures, and closure-13's.

Release 2.0
-----------

Release 2.0 rebuilt the block from an RTL that holds ECO 1's change, with spare cells added after
global placement. Trial t20a (`release 2.0 trial <release_2_0_trial.rst>`_) closed it in one pass
and two fixes, both in a new last stage on the routed database that changes no wire: flavor swaps
for the one output that the routed ECO stage's last routes left at -0.8 ps, and an SLVT repeater
in the ``core_clk`` trunk that brings the port-register clock means within 5 ps of release 1.2's.
Run release-2.0 rebuilt t20a's layout from a clean clone and signed it off under ``--release``
(`release 2.0 <release_2_0.rst>`_).

Release 2.1
-----------

ECO 2 added ``STATUS`` bit 3 to release 2.0's routed layout from 7 spare cells and new wires,
with no cell changed. Trials t21a and t21b (`ECO 2 trials <eco2_trial.rst>`_) made it on run
release-2.0's database and moved no worst slack. Run release-2.1 rebuilt release 2.0 exactly, made
the ECO again with the same result and signed both off under ``--release`` (`release 2.1
<release_2_1.rst>`_).
