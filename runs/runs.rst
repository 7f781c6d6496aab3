Runs
====

Each row is one run of the flow on the full block. Slack is setup at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 35 ps uncertainty and scan flops in. Up to placement the clocks are
ideal; from the clock trees on they are propagated and hold is the worst of the slow and fast
corners. Placed slack uses placement parasitics, global-route slack global-route parasitics, and
sign-off slack the extracted ones. Records of the runs that decided something are beside this
table, and the `closure history <closure_history.rst>`_ ties them together from RTL freeze to
sign-off.

==============  =====  =======  =========  ===========  ==========  ========  ====  =====  =================================
Run             Depth  Stage    WNS (ps)   TNS (ns)     Hold        Overflow  DRC   Util   Record
==============  =====  =======  =========  ===========  ==========  ========  ====  =====  =================================
synth-d1/2/3    1-3    synth    n/a        n/a          n/a         n/a       n/a   n/a    `Store-buffer depth <sizing.rst>`_
trial-d2        2      groute   -878       -2,168       not run     0         -     56.7%  `First placement <placement.rst>`_
trial-d2-td     2      place    -291       -658         not run     -         -     55.4%  `First placement <placement.rst>`_
ci-place-1      1      place    -606       -1,451       not run     -         -     52.4%  `First placement <placement.rst>`_
ci-place-2      1      groute   -456       -134.6       not run     0         -     52.4%  `First placement <placement.rst>`_
fix-1           1      place    -73.8      -0.16        not run     -         -     -      `Placed timing <placement_timing.rst>`_
fix-2           1      place    -148.5     -3.56        not run     -         -     -      `Placed timing <placement_timing.rst>`_
fix-3           1      place    +35.6      0.0          not run     -         -     -      `Placed timing <placement_timing.rst>`_
ci-809d1bb      1      place    -73.8      -0.16        not run     -         -     -      `Placed timing <placement_timing.rst>`_
rtl-fix         1      place    +52.4      0.0          not run     -         -     49.8%  `First pass <first_pass.rst>`_
rtl-fix-nt      1      place    -35.8      -0.22        not run     -         -     49.8%  `First pass <first_pass.rst>`_
dev-trial       1      groute   -184.8     -4.27        -70.9       0         -     -      `First pass <first_pass.rst>`_
rtl-freeze      1      place    +47.2      0.0          not run     -         -     52.0%  `First pass <first_pass.rst>`_
rtl-freeze      1      timing   -13.2      -0.04        +9.7        -         -     -      `First pass <first_pass.rst>`_
rtl-freeze      1      groute   -91.3      -0.30        -34.1       0         -     -      `First pass <first_pass.rst>`_
rtl-freeze      1      signoff  -64.4      -0.25        -29.2       0         0     57.8%  `First pass <first_pass.rst>`_
rtl-freeze-eco  1      eco      -          -            -           -         279   -      `First pass <first_pass.rst>`_
baseline        1      signoff  -63.1      -0.24        -27.4       0         0     -      `Baseline <baseline.rst>`_
tree-split      1      cts      -          -            -           -         -     -      `Clock trees <clock_tree.rst>`_
tree-dev        1      timing   +2.4       0.0          +10.7       -         -     -      `Clock trees <clock_tree.rst>`_
tree-even       1      cts      -          -            -           -         -     -      `Clock trees <clock_tree.rst>`_
closure-int     1      timing   +10.2      0.0          +3.9        -         -     -      `Clock trees <clock_tree.rst>`_
closure-int     1      groute   -111.0     -21.7        -21.3       0         -     -      `Clock trees <clock_tree.rst>`_
closure-2       1      timing   +9.7       0.0          +3.6        -         -     -      `Closure-2 <closure_2.rst>`_
closure-2       1      groute   -29.1      -0.04        -28.0       0         -     -      `Closure-2 <closure_2.rst>`_
closure-2       1      signoff  -19.3      -0.36        -20.2       0         0     -      `Closure-2 <closure_2.rst>`_
rtl-names       1      synth    n/a        n/a          n/a         n/a       n/a   n/a    `Register names <rtl_names.rst>`_
release-1       1      timing   +15.3      0.0          +4.2        -         -     -      `Release 1.0 <release_1.rst>`_
release-1       1      groute   -24.6      -0.07        -59.0       0         -     -      `Release 1.0 <release_1.rst>`_
release-1       1      route    -39.7      -            -20.4       0         0     -      `Release 1.0 <release_1.rst>`_
release-1       1      eco      -88.4      -            +7.1        0         0     -      `ECO stage <eco.rst>`_
release-1       1      signoff  -85.4      -1.00        +7.1        0         0     59.4%  `Release 1.0 <release_1.rst>`_
grid-3pair      1      groute   -132.0     -21.9        -31.0       73        -     -      `Power grid <power_grid.rst>`_
grid-2pair      1      timing   +11.3      0.0          +3.3        -         -     -      `Power grid <power_grid.rst>`_
grid-2pair      1      groute   -22.9      -0.29        -18.8       0         -     -      `Power grid <power_grid.rst>`_
tree-legal      1      groute   -44.9      -0.10        -37.5       0         -     -      `Clock tree after global routing <clock_tree_routing.rst>`_
grid-full       1      groute   -22.9      -0.29        -18.8       0         -     -      `Third closure pass <closure_3.rst>`_
grid-full       1      route    -23.0      -            -24.7       0         0     -      `Third closure pass <closure_3.rst>`_
eco-dev         1      eco      -23.3      -            +6.9        0         0     -      `ECO stage <eco.rst>`_
eco-trial       1      eco      -62.0      -            +1.4        0         0     -      `ECO stage <eco.rst>`_
eco-trial       1      signoff  -62.7      -0.95        +1.4        0         0     -      `Third closure pass <closure_3.rst>`_
fence-l2        1      place    stopped    -            -           -         -     -      `Third closure pass <closure_3.rst>`_
closure-3       1      timing   +11.3      0.0          +3.3        -         -     -      `Third closure pass <closure_3.rst>`_
closure-3       1      groute   -22.9      -0.29        -18.8       0         -     -      `Third closure pass <closure_3.rst>`_
closure-3       1      eco      -132.3     -            -45.3       0         0     -      `Third closure pass <closure_3.rst>`_
closure-3       1      signoff  -132.3     -4.94        -45.3       0         0     -      `Third closure pass <closure_3.rst>`_
east-seed-2     1      place    -17.5      -0.04        not run     -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-6       1      timing   +11.3      0.0          +3.3        -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-6       1      groute   -22.9      -0.29        -18.8       0         -     -      `Fourth closure pass <closure_4.rst>`_
closure-7       1      place    -17.5      -0.04        not run     -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-7       1      timing   +12.0      0.0          +3.2        -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-7       1      groute   stopped    -            -           -         -     -      `Fourth closure pass <closure_4.rst>`_
hold-trial      1      timing   +12.0      0.0          +3.5        -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-8       1      timing   +12.0      0.0          +3.5        -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-8       1      groute   stopped    -            -           -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-9       1      timing   +11.3      0.0          +3.8        -         -     -      `Fourth closure pass <closure_4.rst>`_
closure-9       1      groute   -7.9       -0.03        +0.4        0         -     -      `Fourth closure pass <closure_4.rst>`_
closure-9       1      route    -23.7      -            -15.9       0         0     -      `Fourth closure pass <closure_4.rst>`_
closure-9       1      eco      -58.7      -            +7.0        0         0     -      `Fourth closure pass <closure_4.rst>`_
closure-9       1      signoff  -58.7      -1.37        +7.0        0         0     -      `Fourth closure pass <closure_4.rst>`_
drt-trial       1      eco      -          -            -           -         0     -      `ECO stage <eco.rst>`_
closure-10      1      eco      -36.5      -            +8.6        0         0     -      `Fourth closure pass <closure_4.rst>`_
closure-10      1      signoff  -35.7      -0.12        +8.6        0         0     -      `Fourth closure pass <closure_4.rst>`_
eco-trial-3     1      eco      -76.7      -            +9.5        0         0     -      `Fifth closure pass <closure_5.rst>`_
groute-trial    1      groute   +13.8      0.0          +5.0        0         -     -      `Fifth closure pass <closure_5.rst>`_
groute-trial    1      route    -24.1      -            -3.9        0         0     -      `Fifth closure pass <closure_5.rst>`_
groute-trial    1      eco      -17.1      -            +9.8        0         0     -      `Fifth closure pass <closure_5.rst>`_
eco-preview     1      eco      -31.2      -            +9.2        0         0     -      `Fifth closure pass <closure_5.rst>`_
closure-13      1      timing   +11.3      0.0          +3.8        -         -     -      `Fifth closure pass <closure_5.rst>`_
closure-13      1      groute   +13.8      0.0          +5.0        0         -     -      `Fifth closure pass <closure_5.rst>`_
closure-13      1      route    -24.1      -            -3.9        0         0     -      `Fifth closure pass <closure_5.rst>`_
closure-13      1      eco      -31.2      -            +9.2        0         0     -      `Fifth closure pass <closure_5.rst>`_
closure-13      1      signoff  -31.4      0.0          +9.2        0         0     56.7%  `Fifth closure pass <closure_5.rst>`_
eco-preview-2   1      eco      +25.2      -            +10.0       0         0     -      `Fifth closure pass <closure_5.rst>`_
eco-preview-2   1      signoff  +25.2      0.0          +9.0        0         0     -      `Fifth closure pass <closure_5.rst>`_
closure-14      1      eco      +25.2      -            +10.0       0         0     -      `Fifth closure pass <closure_5.rst>`_
closure-14      1      signoff  +25.2      0.0          +9.0        0         0     56.7%  `Fifth closure pass <closure_5.rst>`_
closure-15      1      signoff  +25.2      0.0          +9.0        0         0     56.7%  `Fifth closure pass <closure_5.rst>`_
release-1.1a    1      final    +25.2      -            +10.0       0         0     -      `Release 1.1 <release_1_1.rst>`_
release-1.1     1      signoff  +25.2      0.0          +9.0        0         0     56.7%  `Release 1.1 <release_1_1.rst>`_
eco1-trial      1      eco      +25.1      -            +9.9        0         0     -      `ECO 1 trial <eco1_trial.rst>`_
eco1-trial      1      signoff  +25.2      0.0          +8.7        0         0     56.8%  `ECO 1 trial <eco1_trial.rst>`_
eco-path        1      eco      +25.1      -            +9.9        0         0     -      `Release 1.2 <release_1_2.rst>`_
release-1.2     1      signoff  +25.2      0.0          +9.0        0         0     56.7%  `Release 1.2 <release_1_2.rst>`_
release-1.2     1      eco      +25.1      -            +9.9        0         0     -      `Release 1.2 <release_1_2.rst>`_
release-1.2     1      signoff  +25.2      0.0          +8.7        0         0     56.8%  `Release 1.2 <release_1_2.rst>`_
t20a            1      place    +43.7      0.0          not run     -         -     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      timing   +17.7      0.0          +3.8        -         -     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      groute   +10.3      0.0          +1.9        0         -     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      route    -1.2       -            -6.0        0         0     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      eco      -0.8       -            +9.8        0         0     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      swap     +20.8      0.0          +9.8        0         0     -      `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      signoff  +20.2      0.0          +9.8        0         0     53.5%  `Release 2.0 trial <release_2_0_trial.rst>`_
t20a            1      signoff  +20.8      0.0          +10.0       0         0     -      `Release 2.0 trial <release_2_0_trial.rst>`_
release-2.0     1      signoff  +20.8      0.0          +10.0       0         0     53.5%  `Release 2.0 <release_2_0.rst>`_
t21a            1      eco      +20.8      -            +10.0       0         0     -      `ECO 2 trials <eco2_trial.rst>`_
t21b            1      eco      +20.8      -            +10.0       0         0     -      `ECO 2 trials <eco2_trial.rst>`_
t21b            1      signoff  +21.0      0.0          +9.2        0         0     -      `ECO 2 trials <eco2_trial.rst>`_
release-2.1     1      signoff  +20.8      0.0          +10.0       0         0     53.5%  `Release 2.1 <release_2_1.rst>`_
release-2.1     1      eco      +20.8      -            +10.0       0         0     -      `Release 2.1 <release_2_1.rst>`_
release-2.1     1      signoff  +21.0      0.0          +9.2        0         0     56.3%  `Release 2.1 <release_2_1.rst>`_
t30a            1      cts      n/a        n/a          not run     -         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30b            1      groute   +11.0      0.0          +5.0        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30b            1      signoff  +26.1      0.0          +10.0       0         0     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30c            1      groute   +10.1      0.0          -4.3        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30c            1      swap     +28.0      0.0          +10.0       0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30d            1      groute   +11.6      0.0          +4.8        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30d            1      swap     +26.3      0.0          +10.0       0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30e            1      groute   +11.9      0.0          +5.0        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30f            1      groute   +12.9      0.0          +5.0        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30g            1      groute   +12.9      0.0          +5.0        0         -     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30g            1      swap     +17.2      0.0          +9.8        0         0     -      `Release 3.0 trials <release_3_0_trials.rst>`_
t30g            1      signoff  +17.5      0.0          +9.5        0         0     53.1%  `Release 3.0 trials <release_3_0_trials.rst>`_
release-3.0     1      signoff  +17.5      0.0          +9.5        0         0     53.1%  `Release 3.0 <release_3_0.rst>`_
==============  =====  =======  =========  ===========  ==========  ========  ====  =====  =================================

Utilization counts cells, taps and macros over the core: 389.988 by 96.930 um up to rtl-fix,
383.616 by 94.230 um from rtl-freeze on (after the scan swap, before layout adds cells). Placed
slack of ci-place-2 was -242 ps (TNS -14.3 ns); the table gives its global-route figures. The
global route of grid-3pair overflowed and was stopped, so its figures are those before repair.

``signoff.csv`` beside this table is written by ``signoff run signoff/l1d.toml --record`` (its
``l1d`` rows by trial t30g, inside its ``make signoff``) and holds the main figures that the sign-off check
``record`` compares later runs with. Its ``l1d_eco1`` rows come from ``signoff run
signoff/l1d_eco1.toml --record`` on the final layout of run eco1-trial, and its ``l1d_eco2`` rows
from ``signoff run signoff/l1d_eco2.toml --record`` on the final layout of trial t21b. The global routes of closure-7 and closure-8 were stopped by
hand after 48 and 69 minutes without a result. The third ECO round of groute-trial and of
eco-preview (and so of closure-13) stopped with a segmentation fault inside OpenROAD and was
dropped; their ECO rows give the second round's figures. Sign-off TNS counts the setup endpoints of the
functional mode at SS, without the output endpoints. Run release-1.1a is the first attempt of
the release run, whose sign-off command refused ``--release`` together with ``--record``; its row
gives the flow's extracted figures of its last ECO round. Run release-1.2 has three rows: the
sign-off of release 1.1 (``signoff/l1d.toml``), the ECO 1 stage (its repair step's extracted
figures) and the sign-off of the ECO's layout (``signoff/l1d_eco1.toml``). Run eco-path made ECO
1 in a clone of the same commit into which release-1.1's build folder had been copied. Trial t20a
has two sign-off rows: the full run with ``--record`` before the trunk repeater's swap, and
``--only clocks,slack,electrical`` after it. Run release-2.1 has a row for release 2.0's sign-off,
one for ECO 2's stage (the flow's extraction of its layout) and one for ECO 2's sign-off, whose
utilization is the floorplan check's on the final layout. Its utilization and that of release-2.0 are the
floorplan check's figure, which reads 53.9% on release 1.2. Trial t30a was stopped in detailed route, and trials t30e and t30f were still running when the
session of 2026-12-27 ended. Trial t30g's sign-off ran with ``--record`` and wrote ``runs/signoff.csv``. The sign-offs of
t30c and t30d stopped when the machine's disk filled, so their last rows are the flow's figures
of the last stage.
