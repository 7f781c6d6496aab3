Post-route ECO stage
====================

The routed database of run rtl-freeze missed sign-off on slew and on hold. Sign-off found 921
pins over the 320 ps slew limit at SS (4 at TT, 1 at FF, worst 459 ps), since no design-rule
repair had run after detailed routing. Hold missed by 29.2 ps at FF on 114 endpoints, all of them
``l2_fill_data`` inputs into the fill buffer, and output setup by 23.7 ps at ``l2_req_data``.
Run rtl-freeze-repair takes that database through the new ECO stage (``make eco``, stage script
``flow/eco.tcl``), which writes ``12_eco.odb`` for the final stage.

Slew pins by kind
-----------------

The 921 pins of sign-off's SS report were sorted by the net that they sit on, in an OpenROAD
session on the routed database. The scan-enable tree is every net reached from ``scan_en``
through buffers. A net crosses a macro column where its pins lie on both sides of the middle of a
data macro. A long wire here is a net of at most four loads over 100 um, driven by a buffer or
inverter. No net other than the scan-enable tree had more than four loads, so the high-fanout
control kind is empty.

======================  ====  ====  ==========  ========================================================
Kind                    Pins  Nets  Worst (ps)  Cause
======================  ====  ====  ==========  ========================================================
Scan-enable tree        740   31    340         BUFx2 leaves at fanout 36 to 40, sized on global-route
                                                estimates, and routed up to 42 um long. ``scan_en`` is
                                                held constant by case analysis, so no later repair saw it.
Buses across the macro  118   48    391         Bits of the fill and merge buses driven by SDFHx1 (111
columns                                         pins on 41 nets) or by NAND2x1 and INVx1, 44 to 100 um
                                                across one or two macro columns, where the functional
                                                load or the next scan flop lies. The scan flop has one
                                                drive strength and no repeater stands in the channel.
Long single wires       51    25    459         Repeater-to-repeater and port-buffer wires of 100 to
                                                240 um (``place*``, ``wire*``, ``output*``) and the fill
                                                data fan-out from one BUFx3 to the four fill-buffer
                                                entries 160 to 180 um away. A repeater is missing
                                                halfway, so the wire sets the slew at every corner.
Macro clock gates       12    12    386         ICGx1 into the 25 fF clock pin of a data or tag macro.
                                                repair_design leaves clock nets alone.
High-fanout control     0     0     -
======================  ====  ====  ==========  ========================================================

Some of sign-off's own lines, one from each kind::

    place7369/A                             0.320000    0.458986   -0.138986 (VIOLATED)
    _62072_/B                               0.320000    0.391433   -0.071433 (VIOLATED)
    u_tag_pipe.u_tag_sram0.u_read_clock_gate.u_icg/GCLK    0.320000    0.385877   -0.065877 (VIOLATED)
    u_tag_pipe.g_set_group[7].class_q[0][4]$_SDFFCE_PN0P_/SE    0.320000    0.340025   -0.020025 (VIOLATED)

``place7369/A`` reads 459 ps at SS and 458 ps at FF, because 216 um of wire from a BUFx16f, not
the driver, sets its slew. ``_62072_/B`` is the far load of ``u_bank1.fill_q[243]``, whose
other load is the scan input of a fill-buffer flop on the near side. The placement and global-route
estimates had put all of these within the limit.

The stage
---------

The stage runs three OpenROAD sessions. The first extracts the routed database with the kit's
rules, writes the SPEF and times it at SS and FF. It writes no database, because
``extract_parasitics`` drops the router's patches. The second reads that SPEF for each corner and
repairs:

1. ``repair_design -slew_margin 10`` with ``scan_en`` released by ``unset_case_analysis``, as in
   the clock-tree stage, and held again afterwards.
2. Each ICGx1 in front of a macro clock pin is replaced by ICGx2 (196 ps at SS). ICGx3, x4 and x5
   gave 134, 103 and 85 ps, but they also pull the macro clocks earlier, and ICGx5 left hold at
   -48.5 ps at SS before repair.
3. A BUFx4 at the driver of each net still over the limit (3 nets).
4. ``repair_timing -setup`` with a 10 ps margin and without buffer removal, then
   ``repair_timing -hold`` with a 15 ps margin at both corners. The margins were 5 and 8 ps in
   the trials on rtl-freeze, whose new route moved hold at FF by up to 10 ps.
5. Every unchanged cell is locked around ``detailed_placement``, so only new and resized cells
   move (1,265 cells, at most 20.6 um).
6. The changed nets (2,263) are routed globally by name, every signal wire is removed with
   ``odb::dbWire_destroy``, and ``detailed_route`` routes the block from the guides. The stage
   fails on any router marker or unrouted net, and before detailed routing on a net without
   wires or guides.

The third session extracts and times the new database as the first did. No fill is placed,
because the final stage fills the rows.

Changed nets are timed by placement estimates during repair, since ``repair_design`` on a routed
database otherwise times them without wires (EST-0027), and with the routing source it stopped
on the stored guides::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5069/Y' and net
    'net5069' at grid (185535, 68685): found route to 1 pins, expected 23

Buffer removal in ``repair_timing -setup`` took out the slew buffers on the fill-data fan-out
again and raised the slew misses from 6 to 30 at SS (up to 536 ps), so it is off.

Three attempts were needed to route:

* ``global_route -start_incremental`` and ``-end_incremental`` around the placement gave no guides
  to 192 new nets whose cells did not move, and a later session showed zero demand for nets
  marked by it. Detailed routing ended clean after two hours, but those nets had no wires. The
  stage now names the changed nets to ``global_route``, and checks every net for wires or guides
  before detailed routing.
* With only the changed nets unrouted, detailed routing stopped in its third iteration
  on a net that no change had touched::

      [ERROR DRT-1231] Pin u_bank3.return_data\[184\]$_DFF_P_/SI does not have access point

  The neighbours of that flop and its net ``_09002_`` were unchanged. Its first iteration had
  taken 75 CPU minutes and left 14,159 markers, so it already worked over most of the block.
  Following the note on this error, every signal wire is now removed and routed from its guide,
  which took 107 CPU minutes and left 23,476 markers in the first iteration.
* The third attempt routed clean after five iterations (93 minutes on 4 threads), and
  sign-off's routing check passed on it. It left nine pins up to 52 ps over the slew limit, so
  the stage now also holds the limit at 288 ps during its repair. Its timing was not recorded.

Before and after
----------------

Run release-1 took its routed database through the stage in ``make signoff``. Repair found 500
slew misses at SS (674 buffers, 227 cells resized), 11 nets still over the limit at their
drivers, 211 setup endpoints (3 buffers, 66 cells resized, mostly to a faster threshold voltage)
and 3,396 endpoints under the 15 ps hold margin (618 delay cells). 8,125 nets changed. Every one
of the 70,178 signal nets was then routed from its guide, and detailed routing ended with no
marker in about 45 minutes on 8 threads. The stage's own extraction gives:

================  ==================  =====================  ==================
Extracted, SS     Before (11_route)   Repaired, estimated    After (12_eco)
================  ==================  =====================  ==================
Slew pins at SS   657                 0                      57
Slew pins at FF   20                  0                      34
Setup WNS, SS     -39.7 ps (129)      +10.1 ps               -88.4 ps (42)
Hold WNS, FF      -20.4 ps (61)       +15.0 ps               +7.1 ps
Hold WNS, SS      +12.4 ps            +25.5 ps               +25.3 ps
================  ==================  =====================  ==================

Hold closed, and slew fell by an order of magnitude, but setup came out worse than before. The
worst path after the stage is ``l2_req_credit`` into the credit counter::

    1   24.5  122.8   54.5 1221.0 v input9654/Y (BUFx2_ASAP7_75t_L)
    1   27.6   21.3   93.3 1314.4 v wire31911/Y (BUFx12f_ASAP7_75t_R)
    ...
                            -88.4   slack (VIOLATED)

The port buffer drives 24.5 fF of new wire with 123 ps of slew, and the capture register's
clock arrives through the east half of the H-tree, whose top branch took 120.5 ps at SS against
74.1 ps for the west half. The repair judged changed nets by placement estimates, and the new
route of every net then moved the slack by up to 100 ps on the east-edge inputs. The stage does
not yet converge for setup.

Later rounds
------------

From commit 347100f the stage runs up to three rounds, each on the extraction of the last:

1. The first round is the repair above, except that the clock nets whose pins did not change keep
   their wires, and the nets still over the slew limit after ``repair_design`` get a ``BUFx4``
   halfway to their loads' center where that lies more than 50 um from the driver (commit
   19516fe), instead of at the driver.
2. The second and third rounds read the last database with its SPEF, delay the clock of early
   port registers (see the specification, Clock trees), repair slew, setup with a 25 ps margin
   (10 ps before commit 19516fe) and hold with a 10 ps margin, legalize the new and resized
   cells, and route again only the nets that changed.
3. A later round that the detailed router stops with DRT-1231 is dropped, and the last database
   stands (commit 1cd17b8).

Run closure-3 ran the later rounds of commit 2a2c6aa, which also routed again the nets of every
cell within 2 um of a changed cell and kept a free site beside each new cell (commits bd29a8f and
e0be662). Neither kept DRT-1231 away in eco-trial, and the neighbors' nets included the leaf
clock nets of the flops beside each change: in closure-3's second round their new route moved the
mean port-register arrival from 529.3 to 548.6 ps, and hold at FF fell to -45.3 ps on 1,850
endpoints. Its third round stopped on DRT-1231 at another fill FIFO flop
(``u_l2_link.g_fill_entry[1].data_q[181]``, scan input) and was dropped, so closure-3 ended on
its second round's database. Commit 78ca2d8 takes both out again.

Each route ends with no router marker, or the stage fails. Setup at SS and slew pins at SS on
each round's own extraction, with hold at FF:

==============================  ====================  ====================  ====================
Round                           eco-dev               eco-trial             closure-3
==============================  ====================  ====================  ====================
Routed database                 release-1             grid-full             closure-3
Before the stage                -39.7 ps, 657         -23.0 ps, 506         -23.0 ps, 506
First round                     -84.5 ps, 57, +7.0    -47.7 ps, 32, +1.3    -54.5 ps, 33, +2.4
Second round                    -35.8 ps, 15, 0.0     -62.0 ps, 0, +1.4     -132.3 ps, 81, -45.3
Third round                     -23.3 ps, 5, +6.9     dropped (DRT-1231)    dropped (DRT-1231)
==============================  ====================  ====================  ====================

Run eco-dev took release-1's routed database through the rounds with the second and third
rounds of commit 347100f (the driver buffers at the driver and a setup margin of 10 ps). Trial
eco-trial took the routed database of run grid-full, which equals closure-3's, through a first
round of 347100f and later rounds of commit 19516fe; its third round stopped on DRT-1231::

    [ERROR DRT-1231] Pin u_l2_link.g_fill_entry\[1\].data_q\[268\]$_DFF_P_/SE does not have access point

A second ``detailed_route`` in the same session then stayed at 390 markers for ten iterations.
The same pin stopped the round again with the nets of every cell within 2 um unrouted
(bd29a8f) and again with a free site beside each new cell (e0be662), so neither unchanged wires
nor the new cells' places explain it, and the cause is not yet known.

Each round's repair reaches +6 to +11 ps on its estimate, and each route lands 30 to 70 ps below
that on the same few paths: ``l2_fill_data`` into fill FIFO entries placed in the west tiles,
``l2_req_credit`` and ``l2_fill_valid`` into the link counters, and ``l2_req_data`` registers
placed in the west whose outputs cross the strip to the east edge. These paths carry 300 to 500
ps of wire through four or five repeaters, and each new route of a changed repeater net moves
them by tens of picoseconds. Rounds of repair cannot settle them; the registers belong at the
east edge, as the floorplan places the L2 link. A fence of the link's 3,165 registers in the
east 22, 28 or 40 um (trial fence-l2, on the scan database of closure-3) stopped global
placement every time::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The cause of DRT-1231
---------------------

In run closure-9 (commit eb2ecd7) both later rounds stopped in the router's second optimization
iteration with::

    [ERROR DRT-1231] Pin u_l2_link.oq_address\[164\]$_DFFE_PP_/SE does not have access point

and were dropped, so the stage ended on its first round (setup -58.7 ps on 57 endpoints and 44
slew pins at SS). A probe of the database before that route (trial drt-trial, the second round
again by hand with a dump of the flop) found the flop unchanged in master, place and
orientation, each of its pins with an access point, and every one of its nets unchanged and
routed. The message comes from the router's worker set-up (``FlexDRWorker::initNet_term_helper``
in OpenROAD's source, read, not run): a worker takes in a pin of a net that it reroutes, through
the net's existing wires, and fails when none of that pin's access points lies inside its
routing box. A pin whose existing wire reaches it inside the box while its access points lie
outside, at a worker's edge, meets that; a route from guides alone never does, which is why the
first round, which unroutes every signal net, has never stopped on it.

Trial drt-trial then read the same database, unrouted the four signal nets of that flop
(``_03075_``, ``_15309_``, ``net13009`` and ``net22705``, with their guides kept) and routed
again: the router ended with no marker, and every net routed. Commit ffe332b takes this into the
stage: a later round runs in up to three sessions, the first keeps its database before routing,
and each later one unroutes the signal nets of every instance that stopped an earlier one before
it routes. A round that stops a third time is dropped as before.

Open items
----------

* Setup after the last round (-62.0 ps in eco-trial on the stage's own extraction, -58.7 ps in
  closure-9, -36.5 ps in closure-10), set by the L2 link's registers in the west tiles. A fence stopped global placement
  (third closure pass); registers seeded near the east edge before global placement left global
  routing unfinished after 48 and 69 minutes (fourth closure pass).
* The DRT-1231 stop on an unchanged flop's scan-enable pin in a later round: the retry of commit
  ffe332b took closure-9's second round through in trial drt-trial and in run closure-10 (second
  attempt, no marker; fourth closure pass). The router's fault itself stays, and a round that
  stops three times is still dropped.
* The imbalance at the top of the H-tree, which sets the east-edge inputs' slack (see the record
  of release 1.0).
