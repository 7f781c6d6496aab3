Release 3.0: trials t30a to t30g
================================

Release 3.0 is to take at least 1.7 mW off release 2.1's standard cells at every target of
release 2.0. Six routed trials were started on this machine on 2026-12-27 and a seventh, t30g, on
2026-12-28, each a clean clone of main with ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=6 RUN=NAME`` followed by ``make clock-report`` (t30g with ``SIGNOFF_FLAGS=--record``).
The power goal of 44.5 mW is met in every trial whose sign-off reached the power check. Trials
t30e and t30f, which hold the clock tree's upper wires apart, were stopped with the session of
2026-12-27, and their figures here are the last stage's measure on their detailed routes. Trial
t30g is t30f's flow with the last stage's wider trim (section Trial t30g below).

=======  =======  =====================================================  ==========================
Trial    Commit   What it adds                                           How far it got
=======  =======  =====================================================  ==========================
t30a     32c05e8  RTL: request queue and miss registers behind gates,    stopped in detailed route
                  fill data selected per tile                            to free the cores
t30b     4d053b2  t30a with leaf groups of up to 28 sinks within 28 um   sign-off, all checks but
                  and the macros' gates on the column taps               ``record``
t30c     3e65d57  t30b with the fill FIFO's output held at 0 while       sign-off to ``drc``, then
                  empty and the APB registers held at the west edge      the disk filled
t30d     35ed5fa  t30c with that selection registered, the review's      layout built; sign-off
         23b2ad3  text fixes, and from the last stage on the adaptive    stopped when the disk
         for the  trunk swap of commit 23b2ad3 (its checkout was moved   filled
         last     forward before that stage, which is the only script
         stage    that changed)
t30e     9f5951e  t30d's flow without the fill FIFO change, with a       detailed route; stopped
                  spacing rule on the trunk and H-tree nets              with the session
t30f     2416467  t30e with two delay repeaters beside the first trunk   detailed route; stopped
                  repeater                                               with the session
t30g     04c2aec  t30f (main, 04c2aec) with the last stage's trim on     sign-off under
         1fea614  nine knobs of commit 1fea614 (its checkout was moved   ``--record``
         for the  forward before that stage, the only script that
         last     changed)
         stage
=======  =======  =====================================================  ==========================

The disk of the machine filled at about 21:25 UTC with the four trial folders, an unfinished
formal proof's scratch files (4.3 GB) and older run folders. Every process stopped, among them the
sign-off of t30c (after ``drc``; ``mutants``, ``sdc``, ``exceptions``, ``clocks`` and
``constrained`` ended with "No space left on device") and that of t30d (after ``design``). Old run
folders were deleted to free 45 GB. Neither sign-off was run again.

Power
-----

The sign-off's power figure of t30b is 44.311 mW, 1.885 mW below release 2.1's 46.196 mW, and the
table of t30c sums to 44.309 mW (its power check passed before the disk filled). ``make
power-breakdown`` on each trial's own sign-off inputs gives the shares below (t30b against release
2.1, the macros' specified 30 mW aside).

==================================  ===========  ==========  ==========
Group                               Release 2.1  t30b        Change
==================================  ===========  ==========  ==========
Clock tree buffers and wires        2.983 mW     2.238 mW    -0.745 mW
Clock gates                         1.195 mW     1.077 mW    -0.118 mW
Register clock pins                 2.512 mW     1.870 mW    -0.642 mW
Register data                       2.084 mW     1.976 mW    -0.108 mW
Combinational logic                 2.134 mW     2.231 mW    +0.097 mW
Repair buffers                      4.532 mW     4.432 mW    -0.100 mW
Hold delay cells                    0.603 mW     0.337 mW    -0.266 mW
Spares                              0.079 mW     0.078 mW    -0.001 mW
Macros' output nets                 0.074 mW     0.073 mW    -0.001 mW
All from activity                   16.196 mW    14.311 mW   -1.885 mW
==================================  ===========  ==========  ==========

The gates on the request queue and miss registers and the larger leaf groups account for the
clock-pin and tree savings: 831 gate copies and 120 leaf buffers against 1,017 and 226 after the
tree, with 816 free registers against 1,605. The macros' earlier clock cut the hold delay cells on
macro inputs from 1,197 to 410 (0.38 to 0.11 mW), while those on register data inputs rose from
2,461 to 2,794, since the macros' outputs now launch earlier. The delay cells in the final
netlists number 5,494 in release 2.1, 4,775 in t30b, 4,906 in t30c and 4,490 in t30d (the 74 of
the spares aside), all below review row R28's range of 5,000 to 6,500, which the macros'
earlier clock lowers (row R28 is to be derived again for release 3.0).

The fill FIFO's output held at 0 while empty (t30c) saved nothing measurable: the copies of
``fill_data`` to the tiles draw 1.15 mW in t30b and 1.36 mW in t30c, and the totals differ by
0.002 mW. The workload's fill data evidently toggle little while no beat is held. The change is
taken out of main again.

Port-register clock arrival
---------------------------

The sign-off's mean clock arrival at the port registers of t30b, against release 1.2's:

======  ===================  ===================  ==============
Corner  ``core_clk``         ``apb_clk``          Difference
======  ===================  ===================  ==============
SS      368.5 / 375.1 ps     87.9 / 76.8 ps       -6.6, +11.1 ps
TT      284.1 / 289.3 ps     62.9 / 55.4 ps       -5.2, +7.5 ps
FF      236.4 / 240.1 ps     49.1 / 43.2 ps       -3.7, +5.9 ps
======  ===================  ===================  ==============

Both clocks miss the 5 ps rule. The ``apb_clk`` registers lay 32 to 42 um from the west edge after
timing-driven placement (they lay within 7 um in release 1.2), and the larger leaf groups made the
``core_clk`` tree's upper stages earlier, so that release 2.0's fixed SLVT trunk repeater put the
mean too early. Trials t30c and t30d therefore hold the APB registers within 8 um of the west edge
(``apb_clk`` mean after the tree 96.2 and 99.4 ps at SS, against 93.1 ps for release 2.1 and
116.3 ps for t30b), and commit 23b2ad3 makes the last stage choose the trunk repeaters' flavor
against targets taken from release 2.1.

The last stage measures the mean late arrival at SS and early arrival at FF of the ``core_clk``
port registers on the routed stage's own parasitics. On t30b its prediction of the sign-off's
distance from release 1.2 with release 2.0's swap was -7.5 ps at SS and -3.7 ps at FF, and the
sign-off read -6.6 and -3.7 ps. Its readings on each trial:

=======  =============================  =============================  =============================
Trial    No swap (SS late, FF early)    Second repeater SLVT           Both repeaters SLVT
=======  =============================  =============================  =============================
t30b     403.1, 221.0 ps (1.3 ps off)   395.6, 218.6 ps (7.5 ps off)   391.3, 217.6 ps (11.8 ps off)
t30c     414.6, 230.7 ps (11.5 ps off)  406.3, 228.0 ps (5.7 ps off)   401.9, 227.0 ps (4.7 ps off)
t30d     421.3, 234.7 ps (18.2 ps off)  412.4, 231.8 ps (9.5 ps off)   408.0, 230.9 ps (8.6 ps off)
=======  =============================  =============================  =============================

The targets are 403.1 ps late at SS and 222.3 ps early at FF. t30d's stage kept both repeaters
SLVT, 8.6 ps from the FF target, so its sign-off would most likely have read ``core_clk`` about
8 ps late at FF, outside the rule. An SLVT swap moves FF only a third as much as SS, so the swaps
cannot close it.

The cause lies in the top of the tree. On the routed stage's parasitics the arrival at the second
trunk repeater's input is 54.3 ps at SS in t30b and 59.9 ps in t30c, and at the east half's driver
170.5 and 183.5 ps, with the same cells at the same places. The two trunk nets are routed alike
in t30b and t30d (107.2 um on M6 and 9.4 um on M7 for the first, 82.9 and 10.3 um for the second),
yet the extracted capacitance of the first differs. The total capacitance of each net in the
routed stage's SPEF:

=====================  ===========  ========  ========  ========
Net                    Release 2.1  t30b      t30c      t30d
=====================  ===========  ========  ========  ========
``clock_trunk_0_clk``  21.7 fF      17.3 fF   21.6 fF   25.2 fF
``clock_trunk_1_clk``  19.8 fF      19.6 fF   19.9 fF   19.1 fF
``clock_tree__clk``    43.4 fF      42.7 fF   40.5 fF   44.8 fF
``clock_tree_e_clk``   20.6 fF      24.8 fF   22.5 fF   23.9 fF
=====================  ===========  ========  ========  ========

On an unchanged route the capacitance can change only through coupling to the signal wires beside
it, so the upper tree's arrival follows whatever the router puts next to it, by several
picoseconds at every corner alike. The fix to try next is a non-default rule of wider spacing on
the trunk and H-tree nets (or reserved tracks beside them), so that the upper tree no longer
depends on its neighbors, with the last stage's trunk choice widened to slower flavors as well.
That t30c and t30d, which hold the APB registers at the west edge, are the late ones may point to
the wiring that the move brings near the trunk's start, but this was not traced further.

Trial t30e: the trunk and H-tree spaced
---------------------------------------

Trial t30e (commit 9f5951e, a clean clone of main with the fill FIFO change taken out) gives the
31 trunk and H-tree nets three times the minimum spacing on M4 to M7, and its last stage may make
each trunk repeater LVT, RVT or SLVT. Global routing ended with no overflow (+11.9 ps setup at SS).
On the detailed route's parasitics (``11_route``, before the routed ECO stage) the last stage's
measure reads:

=======  ============================  ========================  ======================
Trial    Port-register mean (SS, FF)   Second trunk repeater in  East half's driver in
=======  ============================  ========================  ======================
t30b     405.4, 222.6 ps               54.6 ps                   173.2 ps
t30d     419.9, 233.7 ps               64.4 ps                   190.1 ps
t30e     363.7, 197.3 ps               49.1 ps                   147.2 ps
=======  ============================  ========================  ======================

The last stage's nine flavor pairs, tried on t30e's detailed route, move the mean by at most
+18.4 ps at SS and +6.3 ps at FF (both repeaters RVT, 21.0 ps from the targets), so they cannot
take back the difference:

==============================  ==================  ==================
First and second repeater       SS late             FF early
==============================  ==================  ==================
LVT, LVT                        363.7 ps            197.3 ps
LVT, RVT                        374.3 ps            201.7 ps
RVT, LVT                        371.1 ps            199.1 ps
RVT, RVT                        382.1 ps            203.6 ps
SLVT, SLVT                      353.3 ps            194.5 ps
==============================  ==================  ==================

The first trunk net carries 13.6 fF in t30e. The spacing takes the coupling away, and with it
about 40 ps at SS and 25 ps at FF of the upper tree's delay, so the tree is now stable but far too
early for release 1.2's means (targets 403.1 and 222.3 ps), more than the trunk flavors can take
back. The shortfall at SS and at FF stands near the ratio of a cell's delay between the corners
(about 1.6), so trial t30f (commit 2416467) keeps the spacing and adds two repeaters beside the first
trunk repeater, a designed delay of two cell stages (19 ps at SS each after the tree on t30e's
placement), with the flavors left for trimming. Release
1.2's and 2.1's means thus included about 40 ps of coupling on the upper tree.

Trial t30f: the trunk's designed delay
--------------------------------------

Trial t30f (commit 2416467) adds the two repeaters, which after the tree moved the port-register
mean from 402.9 to 440.6 ps at SS on the placement's estimate. On its detailed route the last
stage's measure reads:

==============================  ==================  ==================  ================
First and second repeater       SS late             FF early            From the targets
==============================  ==================  ==================  ================
LVT, LVT                        401.5 ps            217.3 ps            5.0 ps
RVT, LVT                        407.9 ps            218.8 ps            4.8 ps
SLVT, RVT                       408.4 ps            220.9 ps            5.3 ps
RVT, RVT                        418.1 ps            223.0 ps            15.0 ps
==============================  ==================  ==================  ================

The best pair, RVT and LVT, lies 4.8 ps late at SS and 3.5 ps early at FF on this measure, inside
the 5 ps of the rule but with almost no margin, and the trial had not reached its routed ECO
stage's end or its sign-off when this record was written. The remaining error is late at SS and
early at FF, which no flavor choice on cells corrects, so the designed delay wants a part that
acts more at FF than a cell does (for example one trunk net left without the spacing rule).

Trial t30g: the tree trimmed on nine knobs
------------------------------------------

A flavor moves a cell's delay about 2.5 times as much at SS as at FF for RVT and up to 6.6 times
for SLVT, so t30f's best pair left an error late at SS and early at FF that no single cell's
flavor corrects. Commit 1fea614 widens the last stage's trim to nine knobs above the column taps:
the two trunk repeaters and the two delay repeaters (LVT, RVT or SLVT) and each of the five H-tree
levels as a whole (LVT or SLVT). The stage measures each knob alone, ranks all 2,592 combinations
by the sums of the effects, measures the best eight and keeps the nearest (among those within
0.2 ps of it, the one with the fewest cells changed). Tried by hand on t30g's detailed route
(``11_route``, the layout of t30f), the sums predicted each measured combination within 0.1 ps and
the choice landed 2.2 ps from the targets, against 4.8 ps for t30f's best pair.

Trial t30g is a clean clone of main (04c2aec, t30f's flow) whose checkout was moved to 1fea614
before its last stage, with ``SIGNOFF_FLAGS=--record``. Its knobs on the last routed round's
parasitics:

=====================  ====================  ====================
Knob                   RVT (SS, FF)          SLVT (SS, FF)
=====================  ====================  ====================
First trunk repeater   +6.3, +1.6 ps         -3.3, -0.5 ps
Second trunk repeater  +10.3, +4.2 ps        -6.1, -1.9 ps
First delay repeater   +5.6, +1.6 ps         -2.9, -0.6 ps
Second delay repeater  +6.7, +1.8 ps         -3.7, -0.9 ps
H-tree level 1         (not a choice)        -6.9, -2.1 ps
H-tree level 2         (not a choice)        -7.5, -2.1 ps
H-tree level 3         (not a choice)        -5.1, -1.4 ps
H-tree level 4         (not a choice)        -4.0, -1.1 ps
H-tree level 5         (not a choice)        -5.2, -1.3 ps
=====================  ====================  ====================

With every knob LVT the mean read 403.0 ps late at SS and 218.4 ps early at FF (3.9 ps from the
targets). The eight combinations measured lay 1.7 to 2.0 ps from the targets, up to 0.4 ps from
their predictions. The stage kept the first trunk repeater SLVT, the second RVT, the first delay
repeater RVT, the second SLVT and H-tree level 2 SLVT (6 cells), at 404.1 and 220.6 ps, 1.7 ps
from the targets. The sign-off of t30g ended SIGNOFF PASS with ``record`` not compared (its 18
figures written to ``runs/signoff.csv``, commit bf6d84a) and every own check passed. Its
port-register means lie +0.7, -0.8 and -1.2 ps (``core_clk``) and +0.4, +0.2 and +0.2 ps
(``apb_clk``) from release 1.2's at SS, TT and FF, and its power is 44.289 mW. The release run,
release-3.0, rebuilt this layout (*Release 3.0: run release-3.0*).

Other figures of t30b
---------------------

=================================  ======================  ======================
Figure                             Release 2.1             t30b
=================================  ======================  ======================
Setup at SS, TT, FF                +21.0, +104.8, +156.1   +26.1, +185.8, +228.8
Hold at SS, TT, FF                 +16.0, +14.0, +9.2      +20.5, +15.4, +10.0
Port-register skew at SS, TT, FF   28.0, 20.8, 17.0 ps     31.7, 23.3, 20.2 ps
Clock-pin slew at TT               37.1 ps                 53.3 ps (limit 60)
Worst slew at SS                   273.6 ps                273.3 ps
Static IR, VDD and VSS             1.94%, 2.79%            1.91%, 2.69%
Cells at synthesis                 41,209 (patched)        40,471
Cell area                          8,404.2 um2             8,053.6 um2
Wire length                        809,500 um              765,560 um
=================================  ======================  ======================

The worst setup path at SS in t30b is ``u_l2_link.oq_head[0]`` into the enable of the L2 request
data gate. The sign-off of t30b failed only ``record``, whose figures (power, cell area, synthesis
cells, wire length) moved more than 2% from release 2.1's, as the change intends. One mutant
survives the draw on the new RTL, ``|t_sectors`` stuck at 1 in ``mshr_write`` (the bars hold).
``make prove-mshr-fields`` proves it equal to the tag pipeline at its ports, as review row R73 asks
(PROOF PASS on main in 3 minutes, by one-step induction with Yices after a two-step search from a
common state), and its bad twin finds counterexamples.

What was not checked
--------------------

The sign-off of t30c ran no ``clocks``, ``sdc``, ``exceptions``, ``constrained`` or ``mutants``, and
that of t30d none past ``design``. Of the trials, only t30b and t30g ran the own checks to the end, and all
passed in both. Only t30g wrote its views and clock report. The coupling on the trunk nets was
inferred from equal routes and unequal total capacitance, not split by neighbor. Trials t30e and
t30f stopped before their sign-off.
