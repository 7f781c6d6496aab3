Release 1.0: run release-1
==========================

Run release-1 is the release run of 1.0: ``make signoff`` and then ``make views RUN=release-1`` and
``make clock-report`` in a clean clone, with ``THREADS=4``, ``ROUTE_THREADS=8`` and
``SIGNOFF_JOBS=8``. It is the first run of the whole closure flow in one folder, the routed ECO
stage included. The verdict is SIGNOFF FAIL: 24 checks passed, four are open (slack, electrical,
clocks and ir, each on the pending list), and ``record`` failed, because ``runs/signoff.csv`` still
held the figures of run rtl-freeze.

How the run was made
--------------------

The clone was made at commit 080fd4a. Make stopped twice, and each time the fix was pulled into
the same folder and ``make signoff`` started again. Make decides by the content of each stage's
inputs, so the stages before the fix were kept, and the run equals one from a clean checkout of
commit 8bedce8, which is the release commit.

* The clock-tree stage stopped with ``[ERROR EST-0104] inconsistent parasitics state``, since the
  scan-enable repair now follows the gate split. Commit 8bedce8 estimates the parasitics again
  before it.
* The global route stage stopped because ``xvfb-run`` was missing on this machine. The package
  (xvfb) was installed, and the README lists the tool.

The run took 3 h 36 min of flow and sign-off: 9 minutes to placement, 6 minutes for the clock
trees, timing and shift hold, 85 minutes for the global route with its repair, 27 minutes for
detailed routing on 8 threads, 37 minutes for the ECO stage, 3 minutes for the final stage and the
GDS, 41 minutes for the sign-off command and 8 minutes for the own checks.

Stages
------

==============  ==================  ==================  ==============================================
Stage           Setup WNS (SS)      Hold WNS            Notes
==============  ==================  ==================  ==============================================
timing          +15.3 ps            +4.2 ps             7,523 delay cells in four rounds
groute, before  -213.4 ps           -73.2 ps            on global-route parasitics, no overflow
groute, after   -24.6 ps            -59.0 ps            4,705 delay cells and 4,399 hold buffers
route           -39.7 ps            -20.4 ps (FF)       extracted; 657 slew pins at SS, no marker
ECO, after      -88.4 ps            +7.1 ps (FF)        extracted; 57 slew pins at SS, no marker
==============  ==================  ==================  ==============================================

The worst hold path at global route shows the cause of most of the late repair. The capture
clock of the fill FIFO entries runs through the east half of the H-tree, whose top branch took
122.3 ps at FF, while the launch reference ran through the west half in 42.7 ps::

     2   59.2   17.9   76.4  147.4 ^ clock_tree_/Y (BUFx16f_ASAP7_75t_L)
     2   24.1   22.0  122.3  269.8 ^ clock_tree_e/Y (BUFx16f_ASAP7_75t_L)
    ...
                             -59.0   slack (VIOLATED)

Both buffers of that level were legalized off the macro columns toward the east, to x 109.0 and
303.0 um from a root at 192.9 um, so the branches are 84 and 110 um long, and the global route
gave the top net 360 um of guides, a quarter of them on M2 and M3, for a span of 194 um. The
routed insertion at SS is 435 to 606 ps over all sinks (the project's clock report), against
about 400 ps on placement estimates, and the block ends with about 20,000 hold delay cells and
buffers against the 5,000 to 6,500 of review row R28.

Sign-off
--------

==============  =============================================================================
Check           release-1
==============  =============================================================================
slack           setup -85.4 ps at SS (35 endpoints); output setup -38.3 ps (4 ``l2_req_data``
                ports); hold met at SS (+23.2 ps), TT (+15.1 ps) and FF (+7.1 ps); shift mode met
clocks          15 of 16 items pass; port registers at SS 67.4 ps from the mean (limit 58.8 ps,
                3 of 5,058, the core reset synchronizer); TT 53.8 ps, FF 48.2 ps; clock-pin slew
                36.6 ps at TT (limit 60 ps)
electrical      57 pins over 320 ps at SS, 42 at TT, 34 at FF (worst 458 ps); every port has a buffer
ir              12.25% on VDD, 14.05% on VSS at 47.7 mW (see the power grid record for the fix)
record          runs/signoff.csv held the rtl-freeze figures; a second sign-off of the same database
                with ``--record`` rewrote it (18 figures) and ended SIGNOFF OPEN with the same
                24 checks passed and the same four open
all others      pass: lock, design, bench, coverage, mutants, gatesim, size, structure, placement,
                grid, macros, crossings, equiv, rtl, power, routing, drc, lvs, parasitics,
                corners, constrained, sdc, goals; N/A: antenna, frozen, rebuilt, levels, faults
==============  =============================================================================

The setup misses fall into three groups, all at the east end or reached from it:

==========================================  ===========  ==============================================
Path                                        Worst (SS)   Cause
==========================================  ===========  ==============================================
``l2_req_credit``, ``l2_fill_valid`` into   -85.4 ps     A BUFx2 port buffer drives 24.5 fF of wire
the credit and FIFO counters                             after the ECO's new route, and the capture
                                                         clock comes through the east half of the tree
``u_l2_link.pop_select`` into the write     -60.6 ps     The fill path to the far tile (review row
data of ``u_bank0.u_sram_lo``                            R31), 350 um from the FIFO to tile 0
``l2_req_data`` outputs                     -38.3 ps     Port registers at the late east end
==========================================  ===========  ==============================================

The fill path to tile 0's fill registers (``u_bank0.fill_q``) meets timing with +166.5 ps, and
the same select signal misses by 60.6 ps at the macro's write data pins, which have the macro's
setup time on top.

Worst path of each interface at SS on setup and at FF on hold, from the sign-off timer's own
endpoint list (``scripts/interface_slack.tcl``), in ps:

======  =========  ============  ============  ==================================================
Edge    Direction  Setup         Hold          Worst setup path
======  =========  ============  ============  ==================================================
South   input      +9.6          +19.1         ``lsu_req_op[0]`` to a store-slice gate copy's
                                               enable
South   output     +409.1        +71.6         ``lsu_req_ready``
North   input      +46.7         +27.8         ``vrf_rsp_ready`` to the skid gate's enable
North   output     +374.5        +24.2         ``vrf_rsp_valid``
East    input      -85.4         +11.6         ``l2_req_credit`` to ``u_l2_link.credits[3]``
East    output     -38.3         +62.7         ``l2_req_data[143]``
West    input      +4,947.0      +18.9         ``apb_pwrite`` to ``u_apb_regs.prdata_q[27]``
West    output     +5,295.2      +56.3         ``apb_prdata[23]``
Scan    input      +193.9        +22.1         ``scan_in[8]`` to a fill FIFO flop
Scan    output     +325.4        not reported  ``scan_en`` to ``scan_out[15]``, shift mode
======  =========  ============  ============  ==================================================

Own checks and views
--------------------

Every own check passed but the floorplan check, which failed on all 16 chains: its new test of
the ``scan_out`` buffer (commit 080fd4a) compared the port's source with the buffer, while its
source search passes through buffers, so it could never pass. Commit a22bebd fixes the test. The
fixed check passes on the placed database of this run, and fails on chain 3 alone once that
chain's buffer is removed. Scan shift, four-state, SLVT share, layers and the views check passed,
and each bad-input twin failed as it must. ``make views`` wrote every view with the header
``commit 8bedce8, run release-1``.

.. image:: overview_small.png
   :alt: Overview of release 1.0 (run release-1)

Clock arrival from the ``core_clk`` port on the views' parasitics (``make clock-report``), in ps:

==========  ==============================  ==============================
Corner      All 10,901 sinks                5,049 port registers
==========  ==============================  ==============================
SS          435.3 to 606.0, mean 521.9      447.0 to 580.0, mean 520.2
TT          351.1 to 488.6, mean 418.7      359.3 to 472.3, mean 417.0
FF          301.7 to 419.9, mean 359.1      307.9 to 409.3, mean 357.4
==========  ==============================  ==============================

What was not checked
--------------------

The views were not read by any other tool than the project's own check. The IR figure rests on
abstract SRAMs with the specified power and is an estimate. No timing was run on the views at a
top level.
