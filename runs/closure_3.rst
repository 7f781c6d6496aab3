Closure, third pass
===================

This pass ran the flow with the power grid of commit 1d339c4 from a clean clone, and reworked the
routed ECO stage into rounds. Four runs share one routed database:

==============  ==============================================================================
Run             What it is
==============  ==============================================================================
grid-full       ``make signoff`` in a clean clone of 15c4f1b (``THREADS=4``, ``ROUTE_THREADS=8``),
                stopped in its ECO stage once the routed database was written
eco-dev         The ECO rounds of 347100f on release-1's routed database, by hand, 8 threads
eco-trial       A copy of grid-full's folder after detailed routing, moved to later commits:
                ECO round 1 of 347100f, round 2 of 19516fe, round 3 dropped (DRT-1231, see
                below), then the final stage and sign-off; a second sign-off of the same database
                with ``--record`` at commit 775b14d
closure-3       ``make signoff`` in a clean clone of 347100f with ``--record``; before its ECO
                stage began, commits up to 2a2c6aa (``flow/eco.tcl`` and documents only) were
                pulled into the checkout, so its ECO stage ran the rounds of 2a2c6aa
==============  ==============================================================================

Make decides by content, and every stage up to detailed routing took the same inputs in
grid-full, eco-trial and closure-3, so the three share one routed database (the same figures to
the picosecond at global route and after extraction). The runs before the ECO stage took 9
minutes to placement, 6 for the clock trees, timing and shift hold, 40 for global routing with
its repair and 24 for detailed routing on 8 threads.

Stages
------

==============  ==================  ==================  ==============================================
Stage           Setup WNS (SS)      Hold WNS            Notes
==============  ==================  ==================  ==============================================
placed          +9.3 ps             -                   placement parasitics
timing          +11.3 ps            +3.3 ps             7,789 delay cells in five rounds
shift hold      -                   +5.0 ps             48 delay cells
groute, before  -144.4 ps           -27.1 ps            global-route parasitics, no overflow
groute, after   -22.9 ps            -18.8 ps            2,562 delay cells and 115 hold buffers
route           -23.0 ps (61)       -24.7 ps (FF, 305)  extracted; 506 slew pins at SS, no marker
==============  ==================  ==================  ==============================================

The grid adds no overflow, and global routing took 40 minutes against release-1's 85, with half
the hold repair (hold before repair -27.1 ps against -73.2 ps).

Sign-off of eco-trial
---------------------

.. image:: eco_trial_small.png
   :alt: Final layout of eco-trial: macros in green, cells in grey, clock tree in red


The sign-off of eco-trial's database passes every check but slack:

==============  =============================================================================
Check           eco-trial
==============  =============================================================================
slack           setup -61.3 ps at SS (48 endpoints, ``l2_fill_data`` into fill FIFO entries);
                output setup -62.7 ps (``l2_req_data[173]``); setup met at TT (+39.7 ps) and FF
                (+98.2 ps); hold met at SS (+21.8 ps), TT (+7.4 ps) and FF (+1.4 ps); shift
                mode met
clocks          port registers within 48.7 ps of the mean at SS, 38.7 ps at TT and 33.5 ps at FF
                (limit 58.8 ps, 0 of 5,058 over); clock-pin slew 36.1 ps at TT (limit 60 ps)
electrical      0 pins over the limits at every corner in both modes (worst slew 293.9 ps at SS)
ir              2.12% on VDD, 2.76% on VSS (limit 3%) at 47.4 mW on the workload (estimate)
all others      pass, as in release-1
==============  =============================================================================

The first sign-off failed ir, electrical and clocks only because their rows were still on the
pending list, and record on the stale ``runs/signoff.csv`` (cell area 9,205.8 um2 against 9,502.8
recorded). The second, of the same database with the pending list of commit 775b14d and
``--record``, ended SIGNOFF OPEN: 27 checks passed, slack is open and on the pending list, and
record had nothing to compare, since that run wrote ``runs/signoff.csv``.

The own checks that ``make signoff`` runs after the sign-off command all passed on eco-trial's
database (scan shift through the 16 chains, four-state, SLVT share, floorplan and chains, layers,
views), and each bad-input twin failed as it must.

The final netlist holds 10,399 delay cells and 5,083 hold buffers (release-1: 12,281 and 7,856),
still about two and a half times the 5,000 to 6,500 of review row R28.

Setup
-----

The worst paths at SS in eco-trial:

==========================================  ===========  ==============================================
Path                                        Worst (SS)   Cause
==========================================  ===========  ==============================================
``l2_fill_data`` into fill FIFO entries     -61.3 ps     The entry's register sits in a west tile, and
                                                         the port drives four repeaters across the
                                                         strip within the 536 ps that the input
                                                         budget leaves
``l2_req_data[173]`` output                 -62.7 ps     The request data register sits in the west
                                                         (its clock gate copy hangs on a west tap), and
                                                         its output crosses the strip through four
                                                         repeaters, 505 ps of wire and cells
==========================================  ===========  ==============================================

One of those paths after the second round, from the stage's own report::

     1    8.0   67.7   34.7 1202.6 ^ l2_fill_data[14] (in)
     1   13.7   45.1   50.8 1253.4 ^ wire1583/Y (BUFx6f_ASAP7_75t_R)
     1   27.8  127.1   57.8 1311.1 ^ place9120/Y (BUFx3_ASAP7_75t_L)
     1   21.8   92.3  111.6 1422.7 ^ place9119/Y (BUFx3_ASAP7_75t_SL)
     4   33.1   28.8  112.4 1535.1 ^ wire24603/Y (BUFx16f_ASAP7_75t_R)
               196.1   64.5 1599.6 ^ u_l2_link.g_fill_entry[2].data_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The floorplan puts the L2 link's registers in the east end. The placer spread the fill FIFO's
entries and the request data registers over the strip toward the tiles that they serve: in
eco-trial's DEF the 3,435 cells of ``u_l2_link`` lie at x from 60 to 382 um, median 247 um, and
234 of them in the east end beyond 360 um. The
long wire lies on the port side of the register, inside the port budget, instead of after it,
where a whole cycle is left. The picture above shows the east end, beyond the last macro
column, nearly empty. A fence of the link's 3,165 registers (an ``odb`` region and group) in the
east 28, 40 and 22 um of the core (trial fence-l2, on the scan database of closure-3, global
placement with the flow's settings), and in the east 22 um without timing-driven placement,
stopped global placement every time::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run closure-3
-------------

Run closure-3 took 9 minutes to placement, 6 for the clock trees, timing and shift hold, 39 for
global routing and 24 for detailed routing, with the same figures as grid-full. Its ECO stage took
1 h 44 min, on a machine shared with eco-trial and the trials, and ended on its second round:

================  ==================  ==================  ============================================
ECO round         Setup WNS (SS)      Hold WNS (FF)       Notes
================  ==================  ==================  ============================================
first             -54.5 ps (44)       +2.4 ps             33 slew pins at SS, no marker
second            -132.3 ps (146)     -45.3 ps (1,850)    81 slew pins at SS; mean port-register
                                                          arrival moved from 529.3 to 548.6 ps
third             dropped             dropped             DRT-1231 at a fill FIFO flop's scan input
================  ==================  ==================  ============================================

Its later rounds were those of commit 2a2c6aa, which also routed again every net of the cells
within 2 um of a change, the leaf clock nets among them (see the record of the ECO stage). That
moved the clock of the flops beside each change, and the second round's new route left hold at
FF at -45.3 ps. Commit 78ca2d8 takes that out; the flow at HEAD runs the later rounds as
eco-trial did.

Its sign-off, with the pending list of commit eddb29c (slack, electrical and clocks), ended
SIGNOFF OPEN: 25 checks passed, and slack, electrical and clocks are open. ir passes at 2.23% on
VDD and 2.76% on VSS. Against eco-trial, the second round's clock moves show everywhere:

==============  ===========================================  ===========================
Check           closure-3                                    eco-trial
==============  ===========================================  ===========================
setup, SS       -132.3 ps (145 endpoints, the L2 link's      -61.3 ps (48)
                data clock-gate enable)
output, SS      -62.1 ps (1)                                 -62.7 ps (1)
hold, FF        -45.3 ps (1,751 endpoints)                   +1.4 ps
slew            81 pins at SS, 44 at TT, 36 at FF            none
port registers  78.7 ps at SS (736 over), 66.7 at TT,        48.7, 38.7, 33.5 ps
                61.1 at FF
==============  ===========================================  ===========================

Its ``--record`` wrote the figures into its own checkout only; ``runs/signoff.csv`` holds
eco-trial's. The own checks that followed in the same ``make signoff`` all passed, and each
bad-input twin failed as it must. The whole run took 3 h 49 min on a machine shared with the
trials, 1 h 44 min of it in the ECO stage.

Clock arrival from the ``core_clk`` port in eco-trial, from ``scripts/clock_report.tcl`` on the
parasitics of the views that its own view check wrote (run by hand, one corner a session, as
``make clock-report`` does), in ps:

==========  ==============================  ==============================
Corner      All 10,901 sinks                5,049 port registers
==========  ==============================  ==============================
SS          447.2 to 574.3, mean 528.8      476.5 to 564.6, mean 527.0
TT          362.5 to 462.3, mean 424.1      382.6 to 456.2, mean 421.8
FF          312.8 to 397.2, mean 364.0      328.1 to 393.8, mean 361.5
==========  ==============================  ==============================

Insertion stays about 230 ps above the aim of about 300 ps at SS, and the spread over all sinks
fell from 171 ps in release-1 to 127 ps.

Not checked
-----------

The views of these databases were written only by the view check inside ``make signoff`` and are
not released: the views of release 1.0 stand. The IR figure rests on abstract SRAMs with the
specified power and is an estimate.
