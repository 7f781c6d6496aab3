Release 2.1: run release-2.1
============================

Release 2.1 is release 2.0 with ECO 2, a metal-only change that adds ``STATUS`` bit 3,
``STORE_BUFFER_EMPTY``, from the layout's spare cells. ECO 2 adds, removes, moves and resizes no
cell and keeps fill, so release 2.1 differs from release 2.0 only in metal and via shapes.

Run release-2.1 is its release run: one ``make signoff`` in a clean clone of commit fbfd95a, with
the sign-off command under ``--release``, then ``make eco2-views``, ``make eco2-clock-report`` and
``make eco2-picture``, with ``THREADS=4``, ``ROUTE_THREADS=8``, ``SIGNOFF_JOBS=6`` and
``RUN=release-2.1``. Commit fbfd95a is the release commit. ``make signoff`` rebuilt release 2.0
from the RTL to GDS (1 h 48 min), started the sign-off command on it, and built ECO 2 on its routed
database in the meantime (14 min: synthesis of the patched RTL, the patch, the wiring and
incremental route, extraction before and after, the final database and GDS). It then started the
command on ECO 2 and ran the own checks of both layouts. The run took 2 h 32 min in all, 2 h 30 min of it in ``make signoff``.

The step script, in which ``step`` prints the time around each command::

    cd /var/cache/otago-l1c/release-2.1
    S="THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6"
    step make signoff $S SIGNOFF_FLAGS=--release RUN=release-2.1
    step make eco2-views $S RUN=release-2.1
    step make eco2-clock-report $S RUN=release-2.1
    step make eco2-picture $S

The clone's folder had the locked limits beside it, so that ``lock`` was compared. Release 2.0's
final database and GDS came out equal to run release-2.0's (md5 ``d4922562…`` and ``5c7c4dc9…``),
and ECO 2's equal to trial t21b's (``c4f48aa3…`` and ``3a2c2bd8…``), whose figures are the
``l1d_eco2`` rows of ``runs/signoff.csv`` (`ECO 2 trials <eco2_trial.rst>`_).

Sign-off of both configurations
-------------------------------

Release 2.0 (``signoff/l1d.toml``) and ECO 2 (``signoff/l1d_eco2.toml``) under ``--release``::

    SIGNOFF PASS l1d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l1d_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's checks, in the order in which they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  frozen       7 of 7 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  crossings    10 of 10 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 306 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  slack        36 of 36 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  bench        16 of 16 items passed, 547 s
    PASS  routing      7 of 7 items passed, 637 s
    PASS  macros       11 of 11 items passed, 688 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  rtl          6 of 6 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  exceptions   3 of 3 items passed, 1621 s
    PASS  clocks       16 of 16 items passed, 1622 s
    PASS  constrained  19 of 19 items passed, 1622 s
    PASS  sdc          23 of 23 items passed, 1624 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

``frozen`` compared ECO 2's final layout with release 2.0's routed database and found 0 changes in
each kept item: base layers (the same cells in the same places, fill included), ports, pins, pin
order, outline, placement and clock tree. ``goals`` read 0 cells added, removed, moved and resized,
and 20 nets rerouted against the bound of 38, twice the 19 nets that the patch changes. ``equiv``
proved ECO 2's netlist equal to the patched RTL's synthesized netlist register by register, and
``rtl`` to the patched RTL. The bench ran its 12 runs on the patched RTL and at gate level,
``test=store_buffer`` among them, and ``record`` compared ECO 2's figures with trial t21b's.

The ECO
-------

``flow/eco2_patch.py`` found one changed register by simulation of both synthesized netlists, and
the change as one product term ORed into its old data input::

    eco2_patch: changed ['u_apb_regs.snapshot_q[3]'], added [], removed []
    eco2_patch: u_apb_regs.snapshot_q[3]: D |= ~capture_field_q[0] & ~capture_field_q[1]
                & ~capture_write_q & core_state_q[0] & ~core_state_q[1] & ~entry_live

(register names shortened). ``flow/eco2.tcl`` wired it into 7 spares in 5 clusters::

    eco2: eco2_snapshot_q_3_d (OR2) at 10.9 57.4 takes spare_c01_OR2x2_0 at 6.4 48.7
    eco2: eco2_snapshot_q_3_n2 (NOR2) at 11.2 54.9 takes spare_c01_NOR2x1_1 at 8.0 48.5
    eco2: eco2_snapshot_q_3_n1 (NAND2) at 12.2 54.7 takes spare_c01_NAND2x1_1 at 7.3 48.5
    eco2: eco2_snapshot_q_3_n0 (AND2) at 32.8 54.1 takes spare_c04_AND2x2_0 at 40.7 48.7
    eco2: spare_c15_BUFx4_0 at 176.7 16.9 buffers eco2_snapshot_q_3_t1
    eco2: spare_c09_BUFx4_0 at 117.9 16.9 buffers eco2_snapshot_q_3_t1
    eco2: spare_c06_BUFx4_0 at 61.0 16.9 buffers eco2_snapshot_q_3_t1
    eco2: 7 spares used, 19 nets changed

=======================  =======  =======================================================
Spare                    Cluster  Use
=======================  =======  =======================================================
``spare_c15_BUFx4_0``    15       The entry's live bit, 14.2 um from its flop
``spare_c09_BUFx4_0``    09       Second hop, 58.8 um on
``spare_c06_BUFx4_0``    06       Third hop, 56.9 um on, across two macro columns
``spare_c04_AND2x2_0``   04       Live bit (52.1 um on) and field bit 1
``spare_c01_NAND2x1_1``  01       With field bit 0
``spare_c01_NOR2x1_1``   01       With the snapshot's load condition
``spare_c01_OR2x2_0``    01       Old data input ORed in, drives the register's ``D``
=======================  =======  =======================================================

No spare flop was used, so the chains are release 2.0's and the bit is sampled in the snapshot
cycle. The 19 changed nets are the 7 spares' outputs, the 4 existing nets that the term reads
(``_32873_``, ``_01687_``, ``_03549_``, ``_03550_``), the register's old data net (``_14862_``)
and 7 tie nets. Their wires were removed and routed incrementally (5 min 19 s of detailed routing,
0 markers, 0 antenna violations). The sign-off counted 20 nets rerouted: the 19 and
``clknet_0_apb_clk``, the root net of the ``apb_clk`` tree beside cluster 01, which the router
moved as a neighbor.

Timing before and after
-----------------------

The flow's own extraction of both layouts, timed one session each before any sign-off::

    0_release slow: 0 pins over the slew limit, setup WNS 20.8 ps (0 endpoints), hold WNS 16.1 ps (0 endpoints)
    0_release fast: 0 pins over the slew limit, setup WNS 155.1 ps (0 endpoints), hold WNS 10.0 ps (0 endpoints)
    1_patched slow: 0 pins over the slew limit, setup WNS 20.8 ps (0 endpoints), hold WNS 16.1 ps (0 endpoints)
    1_patched fast: 0 pins over the slew limit, setup WNS 155.1 ps (0 endpoints), hold WNS 10.0 ps (0 endpoints)

Through the used spares the worst setup slack is 560.1 ps at SS, through the OR2 from
``capture_field_q[1]``, and the worst hold slack 50.1 ps at FF. Through the three buffers they are
633.1 ps and 193.9 ps.

The sign-off's worst slacks in the functional mode, release 2.0 against release 2.1:

======  ==================  ==================  ==================  ==================
Corner  Setup, release 2.0  Setup, release 2.1  Hold, release 2.0   Hold, release 2.1
======  ==================  ==================  ==================  ==================
SS      +20.8 ps            +21.0 ps            +16.1 ps            +16.0 ps
TT      +106.5 ps           +104.8 ps           +13.7 ps            +14.0 ps
FF      +155.2 ps           +156.1 ps           +10.0 ps            +9.2 ps
======  ==================  ==================  ==================  ==================

The worst setup path is the output ``l2_req_data[237]`` in both. The figures at TT and FF moved by
up to 1.7 ps. The sign-off times the ports from a port register near the mean clock arrival, and
that register changed, although the mean reads the same to 0.1 ps: in the functional mode at FF
it is ``u_bank2.fill_q[136]`` in release 2.1 and
``u_bank3.u_store_slice.g_entry[0].data_q[33]`` in release 2.0. At FF every ``core_clk`` input's
hold reads 0.9 ps less than in release 2.0 and every ``core_clk`` output's 0.9 ps more, while the
``apb_clk`` ports read the same. The changes at TT were not traced. The mean arrivals
themselves read the same as release 2.0's to 0.1 ps: ``core_clk`` 373.6, 289.8 and 242.6 ps and
``apb_clk`` 73.5, 53.1 and 41.5 ps at SS, TT and FF, within 5 ps of release 1.2's (375.1, 289.3,
240.1 and 76.8, 55.4, 43.2 ps).

Own checks
----------

``make signoff`` ran the own checks of release 2.0 and then of ECO 2, each check to its end::

    own checks of release 2.0: all passed
    own checks of ECO 2: all passed

On ECO 2's layout::

    SCAN SHIFT PASS: 16 chains, 11017 flops, 32 s
    FOURSTATE PASS
    slvt_share: 55066 cells, LVT 22423, RVT 29898, SLVT 2745 (5.0%), limit 28%
    check_floorplan: all checks passed
    PASS used list        build/eco2/spares_used.txt, 7 names
    PASS unused spares    0 changed off the used list
    PASS used spares      7 of 7 listed spares changed, dont_touch cleared
    check_spares: all checks passed
    PASS no shape on M8, M9, V7, V8 in build/eco2/final/l1d.gds or build/eco2/final/l1d.def
    check_views_lef: all passed
    check_views_timing: all passed        (slow, typical and fast)

The floorplan check reads 56.3% utilization on ECO 2's final layout and 53.5% on release 2.0's
placed layout, which is the database that ``make check-floorplan`` reads. Every bad twin failed as
it must, on both layouts: the scan shift on a chain that skips a flop and an ungated ``scan_out``,
the SLVT share on an SLVT-heavy netlist, the floorplan check on a turned macro, the layer check on
an M8 box and wire, the spares check on a spare wired in off the list (``spare_c00_INVx1_0`` and
``spare_c00_NAND2x1_0``, which ECO 2 does not use), and the view check on a moved pin and a changed
arc. The four-state simulation ran on the patched RTL for ECO 2.

Views, clock report and picture
-------------------------------

``make eco2-views RUN=release-2.1`` headed every view of ECO 2's layout ``commit fbfd95a, run
release-2.1``. The view check (``make eco2-check-views``, among the own checks) passed at every
corner. Its abstract equals release 2.0's, header aside. The largest differences of the model
minus the block are 0.00 ps for setup and hold and -2.29, -1.65 and -1.31 ps for clock-to-output at
SS, TT and FF (tolerances 2.82, 2.07 and 1.67 ps), as in release 2.0. The figures that the models
leave out moved by at most 0.02 ps against release 2.0's (the integration notes give them).

The clock report on the views' parasitics (``make eco2-clock-report``), against release 2.0's
figures of run release-2.0:

=======  ================================  ================================  ==================
Corner   ``core_clk``, all sinks (ps)      ``core_clk``, port registers      ``apb_clk`` mean
=======  ================================  ================================  ==================
Slow     349.2 to 438.0, mean 401.9        401.6 (401.6)                     79.2 (79.2)
         (349.0 to 438.0, 401.9)
Typical  273.6 to 334.8, mean 311.1        310.5 (310.5)                     57.1 (57.1)
         (273.4 to 334.8, 311.1)
Fast     230.5 to 278.9, mean 259.8        259.1 (259.1)                     44.6 (44.6)
         (230.4 to 278.9, 259.7)
=======  ================================  ================================  ==================

The earliest ``core_clk`` sink reads 0.1 to 0.2 ps later than in release 2.0. Which wire moved
it was not traced.

The picture marks the 7 used spares and the 12 changed nets other than the ties in red
(``make eco2-picture``):

.. image:: release_2_1_small.png
   :alt: Release 2.1's layout with ECO 2's spares and nets in red

What was not checked
--------------------

The bench checks bit 3's edges only for full-line stores without contention, and bounds those of
partial stores; a stall on ``vrf_rsp_ready``, partial misses, beats waiting behind a read, other
store-buffer depths and an APB reset during a read were not tested for the bit. ``ID`` does not
tell release 2.1 from 2.0 (review row R70). The spares' delay cells and flops were not needed, so
R57's case of a spare flop sampling a distant register is still untested. The router moved one
neighbor's wires (the ``apb_clk`` root net), and the effect on that tree was judged only through
the sign-off's clock and slack checks. The second text of the specification for bit 3 was not
reviewed again.
