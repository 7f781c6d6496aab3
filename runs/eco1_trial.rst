ECO 1 trial: run eco1-trial
===========================

ECO 1 adds ``COMMAND`` bit 2 (``CLEAR_COUNTERS``), which zeroes ``LOAD_HITS`` and
``LOAD_MISSES``. It is made on release 1.1's routed database without moving any of its cells, by
``make eco1`` (``flow/eco1.mk``, ``flow/eco1.tcl`` and ``flow/eco_patch.py``). This record is of
the trial that tried the stage before release 1.1 had landed. Release 1.2 is still to be built
from one clean ``make signoff``, which rebuilds release 1.1 and the ECO and judges both.

The trial ran in a scratch copy of the working tree. Its released database, netlist and chain
list were copied from run closure-15, whose final database has the same md5 as release 1.1's
(run release-1.1, ``987f136d…``), so the trial worked on release 1.1's layout. The patches and
scripts were those of commit 06b29f4.

How the ECO is made
-------------------

1. ``eco/clear_counters_rtl.patch`` and ``eco/clear_counters_bench.patch`` are applied to a copy
   of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco1/src``, and the patched RTL is
   synthesized with the release's settings (42,169 cells against the release's 44,962, since
   ABC maps the whole design afresh).
2. ``flow/eco_patch.py`` copies the whole fan-in cone of each changed or new register out of the
   patched netlist, down to registers, clock gates, macros and ports, which match by name. The
   registers that the RTL patch changes are listed in ``flow/eco1.mk``, and the script stops on
   any other register that appears or disappears. The cones of ``load_hits`` and
   ``load_misses`` reach only registers (the counters, ``d_count_hit``, ``d_count_miss``,
   ``skid_valid`` and the reset synchronizer), so no logic of the release is copied twice.
3. The apply step removes the fill, creates the cones' cells, the three new registers as scan
   flops and a buffer for the newly read input ``apb_pwdata[2]``, moves the 64 counter inputs to
   the new cones, and places the new cells at the mean of their nets' pins. Every released cell
   is locked while the new ones are legalized, and the script stops if any released cell moved
   or changed master. Each new register takes the clock leaf of its nearest sibling and joins the
   chain of its domain after the nearest flop on the same clock net. The changed nets are routed
   globally and in detail, and the rows are filled again.
4. The repair step works on the extraction of the apply step. It gives the new loads of each
   released net with less than 60 ps of setup slack a ``BUFx2`` of their own, and buffers every
   net over 288 ps of slew that carries new cells. It does not use ``repair_design`` or
   ``repair_timing``, because both resize released drivers, and ``repair_design`` stopped with
   RSZ-3006 when released cells were held with ``dont_touch``.
5. The final step writes the database, DEF and netlist, and ``make`` streams the GDS.

Figures
-------

.. figure:: eco1_trial_small.png

   The west third of the trial's final layout (``make eco1-picture``, cropped): the added cells in
   red, macros in green, released cells in grey. The counters' cones sit beside the data
   macros of tile 0, and the APB registers' few cells at the west edge.

The cones held 276 cells. The apply step changed 440 nets and the repair 11, and both detailed
routes ended with no router marker.

==========================  ============  ============  =========================================
Extracted, flow's timer     After apply   After repair  Notes
==========================  ============  ============  =========================================
Setup at SS                 +12.6 ps      +25.1 ps      release 1.1: +25.2 ps
Hold at SS, FF              +12.5, +9.8   +12.5, +9.9   release 1.1: +12.7, +10.0
Pins over the slew limit    18 at SS      0
==========================  ============  ============  =========================================

After the apply step the worst path ran from ``skid_valid``, whose net (the data stage's advance)
had gained a ``BUFx6f`` input of the copied cone, and lost 13 ps on it. The repair's buffer on
that net's new loads gave the path back.

The sign-off command on the trial's final layout (``signoff run signoff/l1d_eco1.toml``, 6
cores, 29 minutes) passed 28 checks and failed only ``record``, because ``runs/signoff.csv`` had
no row for ``l1d_eco1`` yet. The lock check was not applicable in that run, since the scratch
copy had no locked limits beside it. A second run on the same layout, with the locked limits
reachable and ``--record`` (the record is written in a run of its own, never in a release run),
ended SIGNOFF PASS with 29 checks passed, ``lock`` among them. Its 18 figures are the
``l1d_eco1`` rows of ``runs/signoff.csv``, against which release 1.2's run will be held.

======================  ================  ================  ===========================
Sign-off figure         Release 1.1       ECO 1 trial       Bound
======================  ================  ================  ===========================
Setup at SS, TT, FF     +25.2, +117.3,    +25.2, +116.0,    0
                        +155.7 ps         +155.9 ps
Hold at SS, TT, FF      +12.7, +12.0,     +12.6, +13.3,     0
                        +9.0 ps           +8.7 ps
Port-register skew SS   39.2 ps           39.2 ps           58.8 ps
IR drop, VDD and VSS    1.96%, 2.75%      1.96%, 2.75%      3%
Power on the workload   46.54 mW          46.56 mW
Placed cells            56,369            56,658
Cells added             (start)           289               at most 420
Cells removed, moved,   (start)           0, 0, 0           0
resized
Nets rerouted           (start)           529               at most 840
======================  ================  ================  ===========================

The ECO's own bounds are in its configuration: no released cell moved, removed or resized, at
most 1.5 times the patch's 280 cells added (cones, registers and the input buffer), and at
most 3 rerouted nets for each patch cell.

First sign-off of the stage
---------------------------

A first version of the stage, on the same database, failed five checks, and each fix is in
commit 06b29f4:

* ``frozen``: an exception for fill cells matched nothing, because the frozen comparison leaves
  fill out. It was removed.
* ``parasitics``, ``power`` and ``ir``: the input buffer was named
  ``eco1_input_apb_pwdata[2]``, whose brackets the extracted parasitics wrote escaped
  (``instance eco1_input_apb_pwdata\[2\]:A not found``). The name has no brackets now.
* ``electrical``: four pins over the slew limit at SS (worst 364.5 ps against 320 ps) that the
  flow's timer had put at 321 ps, and ``scan_en`` reaching the new flops without a buffer. The
  repair now holds slew under 288 ps, as the release's own repair does, and a new flop takes
  the scan enable of its chain neighbor.

Own checks
----------

The own checks ran on the trial's final layout by hand, with the layout taken as built, in the
order of ``make own-checks-eco1``. The scan shift passed through all 16 chains and 10,943 flops
(chain 3 now holds 729 flops and chain 15 holds 50), the four-state run passed on the patched RTL,
the SLVT share is 5.4% (3,040 of 56,658 cells), no shape lies on M8, M9, V7 or V8, and the views
of the ECO's layout passed their check at every corner. Each bad twin failed as it must.

The floorplan check failed at first on the routed layout: it counted the fill into the
utilization (91.5%) and lost every chain at the hold delay cells on the scan inputs, since it
had only been run on the placed database. It now leaves out fill and traces chains through
hold delay cells as well as buffers, and it then passed (56.8% of the core) and its bad twin
failed on the turned macro.

What was not checked
--------------------

The make targets that run the ECO and its checks inside ``make signoff`` were read and dry-run
(``make -n``) but have not run end to end in a clean checkout. The ECO's views were built for the
check alone and are not a release.
