Closure, fourth pass
====================

This pass tried two changes against the third pass's flow (commit 5775087): seeding the L2
link's port registers at the east end of the strip before global placement, for the setup
misses on the L2 ports, and a new bulk hold repair, for the count of hold delay cells against
review row R28. The hold repair is in the flow from commit eb2ecd7; the seeding is not.

The machine was replaced while runs closure-4 and closure-5 were in their ECO stage and global
routing; their folders and logs went with it, and the figures below from those runs and from the
trials east-seed-1 and east-seed-2 are those read during the runs, before the loss.

==============  ==============================================================================
Run             What it is
==============  ==============================================================================
east-seed-1     Trial of the seeding on the scan database of a fence trial: port registers over
                the east end and the east half of tile 3's channel; global route stopped by hand
east-seed-2     As east-seed-1, with the registers in tile 3's channel only, to placement
closure-4       ``make signoff`` in a clean clone of 5775087 (``THREADS=4``, ``ROUTE_THREADS=8``,
                ``SIGNOFF_JOBS=8``, ``--record``); lost with the machine in its ECO stage
closure-5       The same in a clean clone of 3d7c7cf (the seeding, branch ``east-seed``); lost with
                the machine in global routing
closure-6       closure-4 again on the new machine; stopped by hand in detailed routing, once
                closure-9 had overtaken it
closure-7       closure-5 again on the new machine; stopped by hand after 48 minutes of global
                routing
hold-trial      The timing and shift-hold stages of eb2ecd7's hold repair on closure-7's
                clock-tree database, by hand
closure-8       ``make signoff`` in a clean clone of 860646c (the seeding and the new hold repair)
closure-9       ``make signoff`` in a clean clone of eb2ecd7 (the new hold repair, no seeding):
                the closing run of this pass
==============  ==============================================================================

Seeding the L2 link's port registers
------------------------------------

In eco-trial the setup misses were all on paths between an ``l2_`` port and a register of the L2
link placed up to 325 um away in the west tiles. The seeding found the 2,701 registers of
``u_l2_link`` that meet an ``l2_`` port through logic only (a timing-graph query from the ports),
and held them fixed on an even grid near the east edge during global placement, eight to a row,
ordered by the height of their ports, then released them to detailed placement.

=======================  ===============  ===============  ===============
Figure                   closure-6        east-seed-1      closure-7
=======================  ===============  ===============  ===============
Zone of the registers    none             east end and     tile 3's
                                          east half of     channel
                                          tile 3's
                                          channel
Placed WNS (SS)          +9.3 ps          +25.1 ps         -17.5 ps
Legalized HPWL           677,675 um       -                732,008 um
Nets across the column   1,463            1,710            1,715
at x 265 to 303 um
Nets across the column   1,147            1,760            1,143
at x 342 to 361 um
Timing-stage delay       7,789            12,600           11,077
cells
Global route             40 min, no       stopped after    stopped after
                         overflow         80 min           48 min
=======================  ===============  ===============  ===============

A net counts across a column when it has pins on both sides of the column's placement blockage,
by cell centres on the placed database; closure-6 and closure-7 were counted on this machine by
a probe script run by hand, east-seed-1 by an earlier probe on the old machine. Trial
east-seed-2 placed the registers as closure-7 did, with the same placed WNS and HPWL. A channel
over a macro column has a budget of about 1,500 horizontal tracks (specification, Routing across
the macro columns). The placed WNS of closure-7 is on an LSU path (``lsu_req_mask[113]`` into
``u_request.queue_count``), not on the L2 link.

With the registers in the east end, their fill and store sides crossed the eastern macro column
as well as their port side, 1,760 nets against a budget of about 1,500, and global routing did
not end. In tile 3's channel the eastern column was crossed only by port nets, but the column
at x 265 to 303 um took 252 more nets, 1,715 in all (an earlier probe, in east-seed-2, found
about 480 of them to be outputs of the fill data multiplexers that feed tile 1), the port
registers' hold needs grew with their shorter input wires (11,077 delay cells against 7,789),
and global routing of closure-7 had not ended after 48 minutes, where the flow without seeding
takes 25 to 40. Closure-8, the same placement with the new hold repair (4,142 delay cells in the
timing stage, setup +12.0 ps, hold +3.5 ps), had not ended global routing after 69 minutes either
and was stopped. The global router prints nothing until it ends, so neither run tells whether it
would have ended with overflow. The seeding stays on branch ``east-seed`` and out of the flow;
the L2 paths that it was meant to shorten are taken up by the routed ECO stage of closure-9
below.

Hold delay cells
----------------

The timing stage gave every hold endpoint under the 5 ps margin one ``HB1xp67`` per round, so an
endpoint 40 ps short took three cells, and each input port's buffer that feeds several registers
got a chain per register. The hold delay cells of the timing-stage databases, by what drives the
chain and where it ends, counted by a probe script run by hand (not part of the flow):

==============================  ===========  ===========
Chain                           closure-6    closure-7
==============================  ===========  ===========
Input port buffer to flop D     2,135        5,439
Logic to SRAM input             2,440        2,018
Logic to flop D                 2,424        2,897
Flop to scan input              729          565
Other (macro pins by name)      about 60     about 160
==============================  ===========  ===========

Commit eb2ecd7 sizes each cell to its deficit: the shortest of ``HB1xp67`` to ``HB4xp67`` whose
delay at the fast corner covers it, or a shorter one where the setup slack cannot carry the
longer one's delay at the slow corner. The loads of one net within 20 um share one cell
(specification, Outline and utilization).

=================================  ===========  ===========  ===========  ===========
Stage                              closure-6    closure-9    closure-7    hold-trial
=================================  ===========  ===========  ===========  ===========
Timing: delay cells                7,789        3,761        11,077       4,142
Timing: setup WNS (SS)             +11.3 ps     +11.3 ps     +12.0 ps     +12.0 ps
Timing: hold WNS                   +3.3 ps      +3.8 ps      +3.2 ps      +3.5 ps
Shift hold: delay cells            48           45           105          54
Global route: delay cells          2,562        1,016        -            -
Global route: hold buffers         115          45           -            -
Global route: setup WNS (SS)       -22.9 ps     -7.9 ps      -            -
Global route: setup TNS            -291.0 ps    -25.2 ps     -            -
Global route: hold WNS             -18.8 ps     +0.4 ps      -            -
Global route: time                 40 min       25 min       -            -
=================================  ===========  ===========  ===========  ===========

Closure-6 and closure-9 share everything up to the clock trees. Fewer delay cells left more
room to the global route's repair: with the same placement and trees, closure-9 ends global
routing 15 ps nearer setup closure and with hold met, where closure-6 ended 18.8 ps short.

Run closure-9
-------------

Run closure-9 is ``make signoff`` in a clean clone of eb2ecd7 on this machine, with
``THREADS=4``, ``ROUTE_THREADS=8``, ``SIGNOFF_JOBS=8`` and ``--record``, shared with the
trials above. It took 10 minutes to placement, 5 for the clock trees, timing and shift hold, 25
for global routing with its repair, 23 for detailed routing, 63 for the ECO stage and 1 for the
final stage.

==============================  ==================  ==================  ===========================
Stage                           Setup WNS (SS)      Hold WNS            Notes
==============================  ==================  ==================  ===========================
placed                          +9.3 ps             -                   as closure-3
timing                          +11.3 ps            +3.8 ps             3,761 delay cells
shift hold                      -                   +5.0 ps             45 delay cells
groute, before repair           -157.4 ps           -23.4 ps            no overflow
groute, after repair            -7.9 ps (4)         +0.4 ps             1,016 delay cells, 45 hold
                                                                        buffers
route (extracted)               -23.7 ps (13)       -15.9 ps (FF, 397)  514 slew pins at SS, 27 at
                                                                        FF; no router marker
ECO round 1 (extracted)         -58.7 ps (57)       +7.0 ps (FF)        44 slew pins at SS, 24 at
                                                                        FF; 4,258 hold buffers
ECO rounds 2 and 3              dropped             dropped             DRT-1231, see below
==============================  ==================  ==================  ===========================

The worst paths at global route were all one input bit, ``l2_fill_data[12]`` into the four fill
FIFO entries (-7.9 to -5.1 ps). Against closure-3 the route started nearer closure (-23.7 ps on
13 endpoints against -23.0 ps on 61, and hold at FF -15.9 ps against -24.7 ps), and its first
ECO round, which routes every signal net again, ended at -58.7 ps against -54.5 ps in closure-3.

Both later rounds repaired to +25.5 ps on their estimates and then stopped on DRT-1231 at the
scan-enable pin of ``u_l2_link.oq_address[164]``, an unchanged flop, and were dropped; the third
round started from the same database and extraction as the second and so repeated it. The
stage therefore ended on its first round, with 44 pins over the slew limit at SS and 24 at FF.
The cause and the retry that commit ffe332b adds are in the record of the ECO stage.

.. image:: closure_9_small.png
   :alt: Final layout of closure-9: macros in green, cells in grey, clock tree in red

Its sign-off (``signoff run signoff/l1d.toml --record`` inside ``make signoff``, with the
pending list of eb2ecd7, which named slack only) ended::

    SIGNOFF FAIL l1d (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because a clone outside the project's working folder has no locked
copy to compare with (``signoff lock`` in the working folder passes, with 0 of 1 locked files
missing or changed), and ``record`` because ``--record`` wrote ``runs/signoff.csv`` instead of comparing with it; that
file, from closure-9's own checkout, is the one committed beside this record.

==============  =============================================================================
Check           closure-9
==============  =============================================================================
slack           setup -58.7 ps at SS (56 of 24,375 endpoints, worst
                ``u_tag_pipe.t_set_select[17]`` to ``u_tag_pipe.g_set_group[3].valid_q[1][11]``);
                output setup -35.6 ps (3 endpoints, ``l2_req_data[231]``); setup met at TT
                (+58.6 ps) and FF (+109.2 ps); hold met at SS (+26.2 ps), TT (+17.4 ps) and FF
                (+7.0 ps); shift mode met
electrical      44 pins over the 320 ps slew limit at SS, 24 at TT and 24 at FF, the same in
                both modes (worst ``place9284/A``, 566 ps at SS); capacitance met; every port
                buffered
clocks          port registers within 52.9 ps of the mean at SS, 48.2 ps at TT and 45.0 ps at FF
                (limit 58.8 ps, 0 of 5,058 over); clock-pin slew 35.2 ps at TT (limit 60 ps)
ir              1.98% on VDD, 2.76% on VSS (limit 3%) at 46.9 mW on the workload (estimate)
all others      pass: size, design, placement, structure, bench, equiv, grid, coverage,
                parasitics, corners, lvs, crossings, macros, rtl, power, gatesim, routing, drc,
                mutants, exceptions, constrained, sdc, goals
==============  =============================================================================

With the pending list of commit 642ac15, which names slack and electrical with closure-9's
figures, ``signoff run signoff/l1d.toml --only slack,electrical`` on the same database (its own
``--out``) ended ``SIGNOFF PARTIAL ... open: slack, electrical``: both rows match what fails.

The worst setup path is no longer on the L2 link. It runs twelve levels through the tag pipe
and an ECO slew buffer (``eco_slew_buffer19032``, ``BUFx4``) that drives 28 loads at 209 ps of
slew, and its capture flop, beside the control column, hangs on the east half of the H-tree and
is clocked 61 ps before the launching flop on the west half. The first ECO round added that
buffer on placement estimates; the later rounds, which repair on the extraction, would have
taken it up had they not stopped.

The own checks that followed in the same ``make signoff`` all passed, and each bad-input twin
failed as it must: scan shift through the 16 chains (10,940 flops, 2,062 bits, none wrong, and
``scan_out`` low with ``scan_en`` low), four-state, SLVT share (4.9% of 60,432 cells), floorplan
and chains, layers, and views (on closure-9's views, which are not released).

The final database holds 4,822 delay cells and 4,313 hold buffers, 9,135 in all, against
15,482 in eco-trial; 4,258 of the hold buffers came from the first ECO round's hold repair with
its 15 ps margin (``repair_timing -hold``, 4,234 endpoints), which the new bulk repair does not
serve. Review row R28's 5,000 to 6,500 is not yet met.

Clock arrival from the ``core_clk`` port in closure-9, from ``scripts/clock_report.tcl`` on the
parasitics of the views that its own view check wrote (``make clock-report`` in the run's
folder after it ended), in ps:

==========  ==============================  ==============================
Corner      All 10,901 sinks                5,049 port registers
==========  ==============================  ==============================
SS          416.3 to 558.8, mean 478.3      427.1 to 532.7, mean 475.0
TT          334.8 to 446.2, mean 379.0      342.2 to 429.0, mean 375.9
FF          287.3 to 380.8, mean 322.0      292.7 to 368.8, mean 319.0
==========  ==============================  ==============================

Against eco-trial (SS 447.2 to 574.3, mean 528.8) the mean insertion at SS is 50 ps lower and the
spread over all sinks 142 ps against 127 ps; the aim of about 300 ps at SS is still 178 ps away.
The sign-off's own figure, the mean arrival over the port registers, is 445.4 ps at SS; the two
differ in their parasitics and in what they average, and neither is adjusted to the other.

Run closure-10
--------------

Run closure-10 is closure-9's folder, copied whole, with its checkout moved to commit ffe332b
(the retry of a later ECO round after DRT-1231) and ``make signoff`` started again there with
the same settings. Make kept every stage before the ECO stage by its inputs and ran the ECO
stage, the final stage, the sign-off and the own checks again. It is not a clean build: it
shares closure-9's stages up to detailed routing, which a clean clone of ffe332b would repeat,
since the flow is the same there and each stage repeats exactly at a fixed thread count.

==============================  ==================  ==================  ===========================
ECO round (extracted)           Setup WNS (SS)      Hold WNS (FF)       Notes
==============================  ==================  ==================  ===========================
first                           -58.7 ps (57)       +7.0 ps             as closure-9; 44 slew pins
                                                                        at SS
second, attempt 1               stopped             stopped             DRT-1231 at
                                                                        ``u_l2_link.oq_address[164]``
                                                                        SE, as in closure-9
second, attempt 2               -55.1 ps (26)       +8.6 ps             that flop's 4 nets unrouted;
                                                                        no marker; 1 slew pin at SS
third                           -36.5 ps (8)        +8.6 ps             first attempt, no marker;
                                                                        1 slew pin at SS
==============================  ==================  ==================  ===========================

The ECO stage took 70 minutes: 34 for the first round with its extractions, 12 for the second
round's first attempt, 9 for its second and 11 for the third round. The second round took the
tag pipe path of closure-9 (its slew buffer with 28 loads) out of the worst paths; what remains
at SS on the stage's own extraction is the L2 link again: the output ``l2_req_data[187]``
(-36.5 ps), ``l2_fill_data[214]`` into the four fill FIFO entries (-21.1 to -20.3 ps) and
``l2_req_credit`` into the credit counter (-17.2 ps). The one pin over the slew limit is the
output of a slew buffer that the third round added (``eco_slew_buffer23398``, 394.6 ps at SS).
In commit ffe332b the attempts of the third round wrote logs named ``12_eco_1.log`` to
``12_eco_3.log`` and so overwrote the first round's log of the same name in this folder; commit
3a96fc6 names them ``12_eco_attempt1.log`` and so on. The first round's figures above are from
the stage's own reports, and its log is closure-9's, which the first round repeated.

Its sign-off, with the pending list of ffe332b (slack only, with eco-trial's figures), ended::

    SIGNOFF FAIL l1d (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============  =============================================================================
Check           closure-10
==============  =============================================================================
slack           setup -22.0 ps at SS (6 of 24,375 endpoints: ``l2_fill_data[214]`` into the
                four fill FIFO entries and ``l2_req_credit`` into the credit counter); output
                setup -35.7 ps (2 endpoints, worst ``l2_req_data[187]``); setup met at TT
                (+101.1 ps) and FF (+156.0 ps); hold met at SS (+26.4 ps), TT (+17.7 ps) and
                FF (+8.6 ps); shift mode met
electrical      1 pin over the 320 ps slew limit at SS in both modes
                (``eco_slew_buffer23398/Y``, 394.6 ps); met at TT and FF; capacitance met;
                every port buffered
clocks          port registers within 52.0 ps of the mean at SS, 47.5 ps at TT and 44.3 ps at FF
                (limit 58.8 ps, 0 of 5,058 over); clock-pin slew 35.1 ps at TT
ir              2.00% on VDD, 2.76% on VSS at 46.9 mW (estimate)
all others      pass, as in closure-9
==============  =============================================================================

Its ``--record`` wrote the ``runs/signoff.csv`` committed beside this record (setup slack
-0.0357 ns, the worse of setup and output setup, and hold slack +0.0086 ns). The register of
``l2_req_data[187]`` sits at x 35 um, 350 um from its port, and its output crosses the strip
through four repeaters, 458 ps from the flop's output to the port. The final database holds 4,822
delay cells and 4,324 hold buffers (9,146).

With the pending list of the commit that follows this record, which names slack and electrical
with closure-10's figures, ``signoff run signoff/l1d.toml --only slack,electrical`` on the same
database (its own ``--out``) ended ``SIGNOFF PARTIAL ... open: slack, electrical``: both rows match what fails.

``make clock-report`` in closure-10's folder after the run, in ps:

==========  ==============================  ==============================
Corner      All 10,901 sinks                5,049 port registers
==========  ==============================  ==============================
SS          418.3 to 559.4, mean 479.7      447.3 to 533.2, mean 476.5
TT          336.6 to 446.7, mean 380.3      355.1 to 429.5, mean 377.2
FF          288.9 to 381.4, mean 323.2      301.9 to 369.3, mean 320.2
==========  ==============================  ==============================

The own checks that followed in the same ``make signoff`` all passed, and each bad-input twin
failed as it must: scan shift through the 16 chains (10,940 flops), four-state, SLVT share (5.0%
of 60,519 cells), floorplan and chains, layers, and views (on closure-10's views, which are not
released).
