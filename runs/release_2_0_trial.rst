Release 2.0 trial: run t20a
===========================

Run t20a was the first build of release 2.0: ECO 1's ``CLEAR_COUNTERS`` in the RTL and the spare
clusters placed by ``flow/spares.tcl``. It ran ``make final`` and ``make build/final/l1d.gds`` in a
clean clone of commit aa4b855 with ``THREADS=4`` and ``ROUTE_THREADS=8``, 1 h 39 min to GDS. Its
final layout was then carried through the later commits of the release flow by running only the
stages that changed, and signed off with ``--record``, so that the release run's ``record`` check
has release 2.0's figures to compare with.

Placement and spares
--------------------

The spare script placed 37 clusters of 19 cells after global placement (703 cells), with the
``apb_clk`` cluster at ``c01`` in the west end::

    spares: channel 1.1 to 13.1 um, 12.0 by 94.2 um: 1 by 3 clusters
    spares: channel 31.9 to 71.3 um, 39.5 by 94.2 um: 2 by 3 clusters
    spares: channel 361.2 to 384.7 um, 23.5 by 94.2 um: 1 by 4 clusters
    spares: 703 cells in 37 clusters, cluster c01 on apb_clk
    scan flops: 10965 core_clk, 52 apb_clk

The chains came out at 731 flops for each core chain and 52 for chain 15. At the tree stage, on
placement parasitics at SS, the mean ``core_clk`` arrival at the port registers was 399.3 ps
against 400.6 ps in run release-1.2's tree stage, and the 31 H-tree nodes stood within 0.65 um of
release 1.2's. The ``apb_clk`` tree, built by the stock builder over 52 sinks instead of 49, read
93.1 ps against 98.5 ps, because its sinks now span 36 um in y rather than 49 um.

==============================  ==============  ==============
Stage (SS setup, worst hold)    t20a            release-1.2
==============================  ==============  ==============
Placed                          +43.7 ps        n/a
Timing stage                    +17.7, +3.8 ps  n/a
Global route                    +10.3, +1.9 ps  +13.8, +5.0 ps
Before the routed ECO stage     -1.2, -6.0 ps   -24.1, -3.9 ps
After its third round           -0.8, +9.8 ps   +25.2, +10.0 ps
==============================  ==============  ==============

Setup miss after the routed ECO stage
-------------------------------------

The first round of the routed ECO stage left +3.5 ps. The second left -43.4 ps on the path from
``l2_ack_valid`` to ``u_l2_link.ack_valid``, where an ``AND3x1`` drove a wire of 14.8 fF with
234 ps of slew. The third repaired to +27.3 ps before routing its 24 changed nets, and the new
routes left one endpoint at -0.8 ps::

    12_eco_repaired slow: 0 pins over the slew limit, setup WNS 27.3 ps (0 endpoints)
    12_eco_after slow: 0 pins over the slew limit, setup WNS -0.8 ps (1 endpoints)

That endpoint is the output ``l2_req_data[237]``, launched by a register in the western tiles
that holds store data of sectors 0 and 2 and carried about 300 um east through four buffers. The
fix is a stage of its own, ``12_swap`` (``flow/swap.tcl``), on the routed database: the cells of
every path under 3 ps at SS go from RVT to LVT, then LVT to SLVT, and a swap that breaks hold at
FF is taken back. A swap keeps the cell's footprint, so no wire changes. On t20a it swapped two
cells and left +20.8 ps::

    swap: 1 endpoints under 3.0 ps at SS before the swaps
    swap: pass 1, 2 cells from R to L, 0 endpoints under 3.0 ps left
    12_swap: setup WNS 20.8 ps, TNS 0.0 ps at the slow corner

Sign-off with --record
----------------------

On that layout (commit 0e8bd6c), ``make signoff SIGNOFF_FLAGS=--record RUN=t20a`` ended
``SIGNOFF PASS l1d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` with
setup +20.2 ps and hold +9.8 ps, and every own check passed, the spares check among them::

    PASS spare count      703 cells, 37 AND2x2, 37 AOI22x1, 37 BUFx2, 37 BUFx4, 37 HB1xp67, ...
    PASS reach            worst 25.6 um (limit 30), PHY_EDGE_ROW_116_4_Right_1512 to c12
    PASS spare clocks     74 of 74 flops on their clock port through buffers
    PASS spare chains     74 of 74 flops on scan_en and linked in their chain

Its figures are the ``l1d`` rows of ``runs/signoff.csv``. The sign-off read the mean arrival at the
``core_clk`` port registers 6.3, 5.6 and 5.3 ps later than release 1.2's at SS, TT and FF (381.4,
294.9 and 245.4 ps against 375.1, 289.3 and 240.1 ps), beyond the 5 ps that the specification
allows, and that at ``apb_clk`` 3.3, 2.3 and 1.7 ps earlier (73.5, 53.1 and 41.5 ps).

The ``12_swap`` stage therefore also makes the trunk's second repeater (``clock_trunk_1``) SLVT
(commit 82355e0). On t20a's routed parasitics, one corner loaded at a time, that swap takes 8.3,
5.4 and 3.0 ps off every ``core_clk`` sink at SS, TT and FF. A first repeater in SLVT would take
4.5, 2.4 and 1.2 ps off, which leaves FF 4.1 ps late, and both repeaters 12.7, 7.8 and 4.2 ps,
which leaves SS 6.4 ps early. The trunk feeds every ``core_clk`` sink, so no path inside the clock
changes. With the swap, ``signoff run --only clocks,slack,electrical`` on t20a's rebuilt final
layout (commit 82355e0) passed all three checks with these means, in ps:

=======  ==================  ==================  ==================
Corner   ``core_clk``        ``apb_clk``         Release 1.2
=======  ==================  ==================  ==================
SS       373.6 (-1.5)        73.5 (-3.3)         375.1, 76.8
TT       289.8 (+0.5)        53.1 (-2.3)         289.3, 55.4
FF       242.6 (+2.5)        41.5 (-1.7)         240.1, 43.2
=======  ==================  ==================  ==================

Setup stayed at +20.8 ps (``l2_req_data[237]``) and hold at +16.1, +13.7 and +10.0 ps at SS, TT
and FF.

A fault of the release flow was found on the way. During the first ``make signoff`` on t20a,
three makes ran in its build folder at once: the sign-off command's and the own checks' under
``make signoff``, and a make of the overview picture with ``THREADS=2``, started by hand.
``build/back/inputs.md5``, which holds the thread count and the inputs' md5, was rewritten, and the
floorplan to tree stages were rebuilt under the running checks. Everything was stopped, the stages
were rebuilt at ``THREADS=4`` (the timing stage's database came out with the md5 of the first, so
the later stages stood), the sign-off ran again from the start, and ``make signoff`` now starts the
sign-off command outside make (commit 0e8bd6c).
