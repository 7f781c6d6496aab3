ECO 2 trials: runs t21a and t21b
================================

ECO 2 adds ``STATUS`` bit 3, ``STORE_BUFFER_EMPTY``, to release 2.0 as a metal-only change from its
spare cells. Both trials started from run release-2.0's routed database and synthesized netlist,
so that release 2.0 was not rebuilt. Trial t21a ran the ECO's scripts by hand in a development
folder, with an empty bench patch in its sources. Trial t21b ran ``make eco2`` in a clean clone of
commit a5e00ae, with release-2.0's build copied in and held as built, and wrote the same final
database and GDS as t21a (md5 ``c4f48aa3…`` and ``3a2c2bd8…``). Both used ``THREADS=4`` and
``ROUTE_THREADS=8``.

The patch
---------

``flow/eco2_patch.py`` compared the next state of every register in release 2.0's netlist and in
the patched RTL's, synthesized with the release's settings (41,219 cells), over 1,024 random
vectors. One register changed, and its old and new next states were compared exhaustively over
their 10 leaves::

    eco2_patch: changed ['u_apb_regs.snapshot_q[3]'], added [], removed []
    eco2_patch: u_apb_regs.snapshot_q[3]: D |= ~capture_field_q[0] & ~capture_field_q[1]
                & ~capture_write_q & core_state_q[0] & ~core_state_q[1] & ~entry_live
    eco2_patch: t0 = ~_32873_ carries ~capture_write_q & core_state_q[0] & ~core_state_q[1]
    eco2_patch: t1 = _01687_ carries ~entry_live
    eco2_patch: t2 = _03549_ carries ~capture_field_q[0]
    eco2_patch: t3 = _03550_ carries ~capture_field_q[1]

(register names shortened here). The new next state is the old one ORed with one product term, and
the routed netlist already holds every literal of it: the snapshot's load condition with the
read flag (``_32873_``, inverted) and three flop outputs. ABC mapped the term and the OR onto the
spare gate kinds as an AND2, a NAND2, a NOR2 and an OR2.

Spares and nets
---------------

``flow/eco2.tcl`` placed each gate at the median of what it connects and took the nearest free
spare. The entry's live bit comes from the control column, about 220 um (Manhattan) from the
snapshot register, so its input took a BUFx4 beside the flop (the tap limit is 20 um) and two more
along the way, each hop within 60 um:

=======================  =======  =======================================================
Spare                    Cluster  Use
=======================  =======  =======================================================
``spare_c15_BUFx4_0``    15       Entry's live bit, 14.2 um from its flop at (179.0, 5.0)
``spare_c09_BUFx4_0``    09       Second hop, 58.8 um on
``spare_c06_BUFx4_0``    06       Third hop, 56.9 um on, across two macro columns
``spare_c04_AND2x2_0``   04       Live bit (52.1 um on) and field bit 1
``spare_c01_NAND2x1_1``  01       With field bit 0
``spare_c01_NOR2x1_1``   01       With the load condition
``spare_c01_OR2x2_0``    01       Old data input ORed in, drives the register's ``D``
=======================  =======  =======================================================

No spare flop was needed, so every chain stays as released. The change rewired 19 nets: the
7 spares' output nets, the 4 existing nets that the patch reads, the register's old data net, and
the 7 tie nets that the used inputs left. Their wires were removed and routed incrementally.
Detailed routing took 8 min 28 s and ended with 0 markers, and 0 antenna violations. Fill stayed.
Against release 2.0's DEF, 20 nets have other wires: the 19 and ``clknet_0_apb_clk``, the root of
the ``apb_clk`` tree near cluster 01, which the router moved as a neighbor.

The picture marks the used spares and the changed nets other than the ties in red (trial t21b's
final database, ``make eco2-picture``):

.. image:: eco2_trial_small.png

Timing
------

Both layouts were extracted and timed in sessions of their own (``flow/eco.tcl``, extract step).
The worst slacks did not move::

    0_release slow: 0 pins over the slew limit, setup WNS 20.8 ps, hold WNS 16.1 ps
    0_release fast: 0 pins over the slew limit, setup WNS 155.1 ps, hold WNS 10.0 ps
    1_patched slow: 0 pins over the slew limit, setup WNS 20.8 ps, hold WNS 16.1 ps
    1_patched fast: 0 pins over the slew limit, setup WNS 155.1 ps, hold WNS 10.0 ps

Through the used spares (``flow/eco2.tcl``, judge step) the worst setup slack is 560.1 ps at SS
(from ``capture_field_q[1]`` through the old data path and the OR2) and the worst hold slack is
50.1 ps at FF. Through the three buffers the worst slacks are 633.1 ps setup at SS and 193.9 ps hold
at FF. No pin of the patch breaks a slew, capacitance or fanout limit.

Sign-off
--------

In t21a, ``signoff run signoff/l1d_eco2.toml`` ended ``SIGNOFF FAIL l1d_eco2: 27 passed; failed:
design, record``. The design check failed on ``bench/runs: 13 runs (at most 12)``, since the
first bench patch added a run of its own. Commit a5e00ae puts ``test=store_buffer`` into the last
run instead. The record check failed because ``runs/signoff.csv`` had no ``l1d_eco2`` rows yet.
Its frozen check passed every kept item (base layers, ports, pins, pin order, outline, placement,
clock tree) with 0 changes, and its goals read 0 cells added, removed, moved or resized and 20 nets
rerouted (at most 38).

In t21b, ``signoff run signoff/l1d_eco2.toml --record`` ended ``SIGNOFF PASS l1d_eco2: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record`` with setup +20.95 ps and hold +9.17 ps
(its worst over the corners and modes), frozen 7 of 7 and goals 9 of 9 (nets rerouted 20, at most
38). Its figures are the ``l1d_eco2`` rows of ``runs/signoff.csv``.

``make own-checks-eco2`` in t21b passed every check: scan shift through all 16 chains (11,017
flops, 0 wrong bits) and its bad twin, four-state simulation of the patched RTL, SLVT share,
floorplan and its twin, spares with the ECO's list (``7 of 7 listed spares changed, dont_touch
cleared``, no unused spare off its ties) and its twin, layers and their twin, and the ECO's views
and their twin. A second make in the same folder, started by hand for the picture with another
thread count, rewrote ``build/back/inputs.md5`` and rebuilt release 2.0's stages up to placement
while the last of those checks ran; it was stopped at the tree stage, and no check reads those
stages. The picture was then drawn by the script alone.

Not checked
-----------

Neither trial rebuilt release 2.0 from a clean checkout, so ``make signoff`` as a whole ran first
in the release run. The bench checks the bit's edges only for full-line stores without contention
(see the bench patch's own notes in the review table, R69).
