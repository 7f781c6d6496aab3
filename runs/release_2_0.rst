Release 2.0: run release-2.0
============================

Release 2.0 is a new all-layer base of the block. Its RTL holds ECO 1's change (``COMMAND`` bit 2,
``CLEAR_COUNTERS``), which release 1.2 carried as an ECO on release 1.1's layout, and its layout
carries 703 spare cells in 37 clusters for fixes in the metal masks alone. Its interface and
clock arrival at the port registers are held to release 1.2's, so that a top that integrated
release 1.2 takes the new views without moving a wire.

Run release-2.0 is its release run: one ``make signoff`` in a clean clone of commit 82355e0, with
the sign-off command under ``--release``, then ``make views``, ``make clock-report`` and ``make
overview-picture``, with ``THREADS=4``, ``ROUTE_THREADS=8``, ``SIGNOFF_JOBS=8`` and
``RUN=release-2.0`` (step script below). Commit 82355e0 is the release commit. ``make signoff``
built the block from the RTL to GDS, then ran the sign-off command and the own checks side by
side. The flow took 2 h 05 min to GDS, and the sign-off command and the own checks 35 minutes
together.

The step script, in which ``step`` prints the time around each command::

    cd /var/cache/otago-l1c/release-2.0
    S="THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8"
    step make signoff $S SIGNOFF_FLAGS=--release RUN=release-2.0
    step make views $S RUN=release-2.0
    step make clock-report $S RUN=release-2.0
    step make overview-picture $S

The clone's folder had the locked limits beside it, so that ``lock`` was compared. The figures
recorded in ``runs/signoff.csv`` for the ``record`` check come from trial t20a (`Release 2.0
trial <release_2_0_trial.rst>`_), whose layout this run rebuilt exactly: the final database and GDS have t20a's md5 (d4922562... and 5c7c4dc9...).

Sign-off
--------

The sign-off command under ``--release``, in the order in which its checks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  frozen       4 of 4 items passed, 143 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  placement    4 of 4 items passed, 197 s
    PASS  crossings    10 of 10 items passed, 202 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 338 s
    PASS  corners      11 of 11 items passed, 340 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  routing      7 of 7 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 458 s
    PASS  power        4 of 4 items passed, 575 s
    PASS  macros       11 of 11 items passed, 698 s
    PASS  gatesim      24 of 24 items passed, 902 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1141 s
    PASS  exceptions   3 of 3 items passed, 2069 s
    PASS  clocks       16 of 16 items passed, 2070 s
    PASS  constrained  19 of 19 items passed, 2070 s
    PASS  sdc          23 of 23 items passed, 2074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS l1d: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed in both modes at every corner. ``frozen`` compared the final layout with
``signoff/release_1_2_pins.def`` and found no change in ports, pins, pin order or outline.
``record`` compared 18 figures with trial t20a's, each within its bound (setup +20.8 ps against
+20.2, hold +10.0 against +9.8, power 46.195 against 46.191 mW, the rest equal), and ``goals``
held the throughput, latency and die area. The bench's 12 runs passed at RTL and at gate level,
``test=apb`` with the ``CLEAR_COUNTERS`` case among them.

Against release 1.2
-------------------

Setup and hold from the sign-off runs of release 1.2 (its ECO's layout, run release-1.2) and
release 2.0, with 5% OCV and the constraints' uncertainty, functional mode:

======  ==================  ==================  ==================  ==================
Corner  Setup, release 1.2  Setup, release 2.0  Hold, release 1.2   Hold, release 2.0
======  ==================  ==================  ==================  ==================
SS      +25.2 ps            +20.8 ps            +12.6 ps            +16.1 ps
TT      +116.0 ps           +106.5 ps           +13.3 ps            +13.7 ps
FF      +155.9 ps           +155.2 ps           +8.7 ps             +10.0 ps
======  ==================  ==================  ==================  ==================

The worst setup at SS and TT is the output ``l2_req_data[237]`` in release 2.0 and
``l2_req_data[173]`` in release 1.2, both store-data outputs launched in the western tiles and
carried about 300 um to the east edge through four buffers. The routed ECO stage left bit 237 at
-0.8 ps, and the ``12_swap`` stage's two LVT cells brought it to +20.8 ps at SS. At TT the same
path sets the figure, 9.5 ps below release 1.2's. Between registers, setup at SS is +28.5 ps.

The mean clock arrival at the port registers, as the sign-off's ``clocks`` check measures it (with
the ``BUFx2`` that the constraints put on the clock pin), against release 1.2's:

======  ========================  ========================  ========================
Corner  ``core_clk`` 1.2 / 2.0    ``apb_clk`` 1.2 / 2.0     Difference (core, apb)
======  ========================  ========================  ========================
SS      375.1 / 373.6 ps          76.8 / 73.5 ps            -1.5, -3.3 ps
TT      289.3 / 289.8 ps          55.4 / 53.1 ps            +0.5, -2.3 ps
FF      240.1 / 242.6 ps          43.2 / 41.5 ps            +2.5, -1.7 ps
======  ========================  ========================  ========================

Every difference lies within the 5 ps of review row R56, so a top balanced to release 1.2 needs no
change. Without the SLVT trunk repeater, trial t20a read ``core_clk`` 6.3, 5.6 and 5.3 ps late.
The ``apb_clk`` tree, from the stock builder, is earlier because its 52 sinks now span 36 um
instead of 49 um.

Other figures against release 1.2:

==================================  ===================  ===================
Figure                              Release 1.2          Release 2.0
==================================  ===================  ===================
Port-register skew at SS, TT, FF    39.2, 28.4, 22.8 ps  28.0, 20.9, 17.1 ps
Worst slew at SS                    287.4 ps             273.6 ps
Static IR, VDD and VSS              1.96%, 2.75%         1.94%, 2.79%
Power on the workload               46.56 mW             46.19 mW
Cells, macros, taps and fill aside  56,658               55,066 (703 spares)
Delay cells and hold buffers        5,028 and 141        5,494 and 167
Cells at synthesis (sign-off)       42,159 (patched)     42,159
Wire length                         852,361 um           809,500 um
Registers in the netlist            10,943               11,017 (74 spares)
==================================  ===================  ===================

The skew at the port registers fell by 11 ps at SS. Release 1.2's farthest register was a flop of
the core reset synchronizer (39.2 ps from the mean), and release 2.0's is a store-slice register,
28.0 ps early. Why the synchronizer came closer to the mean was not looked into. The
cell count fell by about 1,600 although the spares add 703, because the synthesis of the new RTL
gives 2,800 cells fewer than release 1.1's did (the specification's Sizing parameter section).
The hold cells rose by about 490, within review row R28's range.

The interface slack of the integration notes moved as follows, beyond a few picoseconds. The south
output hold at FF fell from +84.8 to +52.2 ps: the path from ``u_request.ready_q`` to
``lsu_req_ready`` lost a repair buffer (``BUFx2``, 20 ps at FF) in the new placement, and the
output hold is still 52 ps. The north input hold at FF rose from +10.2 to +34.7 ps: the ``NOR2x1``
on the path from ``vrf_rsp_ready`` to ``u_tag_pipe.vrf_rsp_valid`` is RVT with a longer wire
(42.9 ps) where release 1.2's was SLVT (17.8 ps). The north output setup fell from +372.3 to
+363.1 ps (now at ``vrf_rsp_id[7]``), with 360 ps to spare. The west input hold fell from +19.2 to
+15.0 ps, and the scan-out hold in shift from +74.0 to +60.6 ps, its chain 15 now ending on a
spare flop. These were read with OpenSTA on both final layouts and their fast views' parasitics
for the first two; the others were not looked into beyond the sign-off's figures.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command, each check to its end, and they
ended ``own checks: all passed``::

    SCAN SHIFT PASS: 16 chains, 11017 flops, 49 s
    FOURSTATE PASS
    slvt_share: 55066 cells, LVT 22423, RVT 29898, SLVT 2745 (5.0%), limit 28%
    PASS utilization          53.5% of the core (bound 70%)
    check_floorplan: all checks passed
    PASS no shape on M8, M9, V7, V8 in build/final/l1d.gds or build/final/l1d.def
    check_spares: all checks passed
    check_views_lef: all passed
    check_views_timing: all passed        (slow, typical and fast)

The scan shift traced chains 0 to 14 with 731 flops each (inverting) and chain 15 with 52 (not
inverting), and shifted 128 bits through each with no wrong or unknown bit. Each bad twin failed
as it must: the scan shift on a chain that skips a flop and on an ungated ``scan_out``, the SLVT
share on an SLVT-heavy netlist, the floorplan check on a turned macro, the layer check on an M8
box and an M8 wire, the spares check on a spare inverter wired to a spare ``NAND2x1`` and left off
the used list, and the view check on a moved pin and a changed arc.

Spare cells
-----------

The spares check on the final layout, with the empty list of used spares::

      openroad -no_init -no_splash -exit scripts/check_spares.tcl 2>&1 | tee build/back/logs/check_spares.log
    PASS used list        flow/spares_used.txt, 0 names
    PASS chain list       build/back/chains.txt, 16 chains
    PASS spare count      703 cells, 37 AND2x2, 37 AOI22x1, 37 BUFx2, 37 BUFx4, 37 HB1xp67, 37 HB4xp67, 37 INVx1, 37 INVx2, 74 NAND2x1, 74 NOR2x1, 37 OAI22x1, 37 OR2x2, 74 SDFHx1, 74 TIELOx1, 37 XOR2x1
    PASS clusters         37 clusters (from 30 to 45)
    PASS cluster mix      37 of 37 clusters as the table
    PASS reach            worst 25.6 um (limit 30), PHY_EDGE_ROW_116_4_Right_1512 to c12
    PASS apb cluster      c01 on apb_clk, c01 nearest the apb_clk registers
    PASS spare clocks     74 of 74 flops on their clock port through buffers
    PASS spare chains     74 of 74 flops on scan_en and linked in their chain
    PASS unused spares    0 changed off the used list
    PASS dont_touch       0 unused logic spares, ties or tie nets without it
    PASS tie nets         74 nets, up to 15 loads (limit 16), all in their cluster
    PASS used spares      0 of 0 listed spares changed, dont_touch cleared
    check_spares: all checks passed

The 37 clusters hold 74 ``SDFHx1`` (72 on ``core_clk``, the 2 of ``c01`` on ``apb_clk``), 37
each of ``HB1xp67``, ``HB4xp67``, ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``, ``AND2x2``,
``OR2x2``, ``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, 74 each of ``NAND2x1`` and ``NOR2x1``, and 74
``TIELOx1``. ``spares.csv`` among the views lists all 703 with their centers and clock nets. In
the picture below (``make overview-picture``) the spares are cyan, the macros green and the
clock tree red over the cells.

.. image:: release_2_0_small.png
   :alt: Release 2.0's layout with the 703 spare cells in cyan

Views and clock report
----------------------

``make views RUN=release-2.0`` headed every view ``commit 82355e0, run release-2.0``, and the view
check passed at every corner (the integration notes give its figures). The clock report on the
views' parasitics, over 10,975 ``core_clk`` sinks and 52 ``apb_clk`` sinks:

    clock arrival: core_clk, all sinks           10975 sinks  min  349.0  mean  401.9  max  438.0 ps
    clock arrival: core_clk, port registers       5049 sinks  min  371.0  mean  401.6  max  423.0 ps
    clock arrival: apb_clk, all sinks               52 sinks  min   77.4  mean   79.2  max   80.6 ps

That is the slow corner. At TT and FF (release 1.2's in parentheses):

=======  ================================  ================================  ==================
Corner   ``core_clk``, all sinks (ps)      ``core_clk``, port registers      ``apb_clk`` mean
=======  ================================  ================================  ==================
Slow     349.0 to 438.0, mean 401.9        401.6 (403.0)                     79.2 (82.5)
         (403.6)
Typical  273.4 to 334.8, mean 311.1        310.5 (309.6)                     57.1 (59.4)
         (310.5)
Fast     230.4 to 278.9, mean 259.7        259.1 (256.2)                     44.6 (46.3)
         (257.2)
=======  ================================  ================================  ==================

The clock report times the views' parasitics without the clock pin's driver, which is why its
port-register means lie about 28 ps above the sign-off's.

What was not checked
--------------------

No metal-only ECO was made, so no spare was used and the check's rules for used spares ran only
on its bad twin. The hold at FF of a spare flop wired to a distant register (review row R57) is
left to ECO 2. The spares' own timing arcs were not timed, since their inputs are tied. The
frozen interface was compared with release 1.2's pins, outline and macros by the sign-off's
``frozen`` check; the power grid was not compared beyond the scripts being the same. The
``apb_clk`` tree's earlier arrival was not trimmed, since it is within the 5 ps.
