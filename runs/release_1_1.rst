Release 1.1: run release-1.1
============================

Run release-1.1 is the release run of 1.1: one ``make signoff`` in a clean clone of commit
7831e09, with the sign-off command under ``--release`` (nothing may be open), then
``make views RUN=release-1.1``, ``make check-views`` and ``make clock-report``, with
``THREADS=4``, ``ROUTE_THREADS=8`` and ``SIGNOFF_JOBS=8``. Commit 7831e09 is the release commit:
it differs from closure-15's commit 8079528 in the README, the run records and in
``flow/views.mk``, where a run record under ``runs/`` no longer marks the views' commit as
changed. No build input differs.

The run ended SIGNOFF PASS under ``--release``, with 29 checks passed and ``lock`` and
``record`` among them, and every own check passed. Its views passed their check, and ``make
clock-report`` gave the same figures as in closure-14. The flow took 2 h 3 min to GDS, the
sign-off command 37 minutes and the own checks 6 minutes, and the views, their
check and the clock report 4 minutes more.

The final database, GDS and netlist have the same md5 as those of closure-15 (``987f136d…`` for
the database), and every figure of the sign-off's report equals closure-15's, so the record
check held all of them within its tolerance of 2% (2% of the period for a slack) at a difference
of zero. No figure moved, so ``runs/signoff.csv`` keeps closure-14's record. No later repair round
was dropped: the three ECO rounds kept the figures of closure-14's rounds.

Stages
------

==============  =========  ===========================  =====================================
Stage           Finished   Setup WNS at SS              Hold WNS
==============  =========  ===========================  =====================================
timing          20:46      +11.3 ps                     (after hold repair)
groute          21:07      +13.8 ps, no overflow        +5.0 ps
route           21:33      -24.1 ps (extracted)         -3.9 ps at FF
ECO round 1     22:03      -10.8 ps                     +4.4 ps at FF
ECO round 2     22:18      -25.6 ps                     +9.0 ps at FF
ECO round 3     22:31      +25.2 ps                     +10.0 ps at FF
final, GDS      22:34
==============  =========  ===========================  =====================================

These are the flow's own extracted figures. The same lines appear in closure-15's logs.

Sign-off
--------

The command's last lines::

    signoff run signoff/l1d.toml -j 8 --out build/signoff/l1d --release
    signoff 1.6d: l1d (block, asap7); logs in build/signoff/l1d
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  crossings    10 of 10 items passed, 87 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 311 s
    PASS  corners      11 of 11 items passed, 311 s
    PASS  slack        36 of 36 items passed, 312 s
    PASS  power        4 of 4 items passed, 390 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  routing      7 of 7 items passed, 729 s
    PASS  macros       11 of 11 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  drc          3 of 3 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 2233 s
    PASS  clocks       16 of 16 items passed, 2234 s
    PASS  constrained  19 of 19 items passed, 2235 s
    PASS  sdc          23 of 23 items passed, 2237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ===================  ===================
Figure                              closure-14           release-1.1
==================================  ===================  ===================
Setup at SS, TT, FF                 +25.2, +117.3,       the same
                                    +155.7 ps
Hold at SS, TT, FF                  +12.7, +12.0,        the same
                                    +9.0 ps
Port-register skew at SS, TT, FF    39.2, 28.4, 22.7 ps  the same
Clock-pin slew at TT                37.9 ps              the same
Static IR, VDD and VSS              1.96%, 2.75%         the same
Power on the workload               46.5 mW              the same
Placed cells                        56,369               the same
Verdict                             SIGNOFF PASS, 27     SIGNOFF PASS, 29
                                    passed               passed under
                                                         ``--release``
==================================  ===================  ===================

Own checks
----------

``make signoff`` ran every own check after the command, each to its end, and all passed
(``own checks: all passed``)::

    SCAN SHIFT PASS: 16 chains, 10940 flops, 46 s
    FOURSTATE PASS
    slvt_share: 56369 cells, LVT 22002, RVT 31402, SLVT 2965 (5.3%), limit 28%
    check_floorplan: all checks passed
    PASS no shape on M8, M9, V7, V8 in build/final/l1d.gds or build/final/l1d.def
    check_views_lef: all passed
    check_views_timing: all passed        (slow, typical and fast)

Each bad twin failed as it must: the scan shift on a chain that skips a flop and on an ungated
``scan_out``, the SLVT share on an SLVT-heavy netlist, the floorplan check on a turned macro, the
layer check on an M8 box and wire, and the view check on a moved pin and a changed arc.

Views
-----

``make views RUN=release-1.1`` wrote every view with the header ``commit 7831e09, run
release-1.1``. ``make check-views`` passed at every corner: the abstract's outline, pins and
layers equal the DEF, and each timing model agrees with the block's own port timing within the
tolerances that the check derives (setup and hold within 0.5 ps, clock-to-output within a
per-port tolerance of at most 3.67 ps at slow, 2.64 ps at typical and 2.09 ps at fast, where
the largest differences were -2.93, -2.03 and -1.56 ps). Its bad twins failed on the moved pin
and on the changed arc. The clock report::

    clock report: corner slow
    clock arrival: core_clk, all sinks           10901 sinks  min  345.9  mean  403.5  max  440.7 ps  worst from mean  57.6 ps at u_apb_regs.snapshot_q[17]$_SDFFCE_PP0P_/CLK
    clock arrival: core_clk, port registers       5049 sinks  min  358.8  mean  403.0  max  424.8 ps  worst from mean  44.1 ps at u_core_reset_sync.stage_q[1]$_DFF_P_/CLK
    clock arrival: apb_clk, all sinks               49 sinks  min   79.8  mean   81.3  max   83.8 ps  worst from mean   2.4 ps at u_apb_reset_sync.stage_q[0]$_DFF_P_/CLK
    clock report: corner typical
    clock arrival: core_clk, all sinks           10901 sinks  min  269.5  mean  310.5  max  340.1 ps  worst from mean  41.0 ps at u_apb_regs.snapshot_q[17]$_SDFFCE_PP0P_/CLK
    clock arrival: core_clk, port registers       5049 sinks  min  278.3  mean  309.6  max  328.5 ps  worst from mean  31.3 ps at u_core_reset_sync.stage_q[1]$_DFF_P_/CLK
    clock arrival: apb_clk, all sinks               49 sinks  min   57.1  mean   58.6  max   60.5 ps  worst from mean   1.9 ps at u_apb_reset_sync.stage_q[0]$_DFF_P_/CLK
    clock report: corner fast
    clock arrival: core_clk, all sinks           10901 sinks  min  225.1  mean  257.2  max  281.6 ps  worst from mean  32.1 ps at u_apb_regs.snapshot_q[17]$_SDFFCE_PP0P_/CLK
    clock arrival: core_clk, port registers       5049 sinks  min  231.6  mean  256.1  max  273.6 ps  worst from mean  24.6 ps at u_core_reset_sync.stage_q[1]$_DFF_P_/CLK
    clock arrival: apb_clk, all sinks               49 sinks  min   44.3  mean   45.6  max   47.2 ps  worst from mean   1.6 ps at u_apb_reset_sync.stage_q[0]$_DFF_P_/CLK

The integration notes give these figures and the interface slack of this run.


The first attempt
-----------------

The first clean clone of 7831e09 (run release-1.1a in the table of runs) was started at 18:39 with ``SIGNOFF_FLAGS="--release
--record"``. Its flow ran to GDS in 1 h 49 min with the same stage figures as closure-15, and its
final database had the same md5. The sign-off command then stopped at once::

    signoff run signoff/l1d.toml -j 8 --out build/signoff/l1d --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that ``make signoff`` runs next were cut short during ``check-layers-bad``, when a
``kill`` issued in this session for processes of another folder matched the own-check loop's
command line (it names ``check-floorplan``). Everything that had run before passed. The fix is
the command line: the release run gives ``--release`` alone, and its ``record`` check then holds
the figures to closure-14's ``runs/signoff.csv``. The second attempt, below, was started at
20:31 from a new clean clone of the same commit. Its folder was linked to where the sign-off
command finds the locked limits, so that ``lock`` was compared. Runs closure-14 and closure-15 had
run where it found none, and their ``lock`` check was not applicable.
