Integration of the L1 data cache
================================

``l1d`` is the write-through L1 data cache of one compute unit, hardened as a flat strip of
385.776 by 96.390 um (4:1) on the seven-layer stack M1 to M7. The outline was fixed at RTL freeze
and its origin is the die's south-west corner. You place the block unchanged between the
load-store unit (LSU) on its south edge and the vector register file (VRF) on its north edge. The
L2 link enters on the east short edge, and APB, clocks, resets and scan on the west short edge.
Every port and register is described in *Interface of the L1 data cache*.

This page describes release 3.0, a new all-layer base of the block that lowers its power. Its RTL
holds ``STATUS`` bit 3 (``STORE_BUFFER_EMPTY``), which release 2.1 added as ECO 2 on spare cells.
The RTL also puts the request-queue entries and miss-register fields behind their own clock gates
and selects fill data per tile. The clock tree groups up to 28 sinks within 28 um behind each
clock-gate copy or leaf buffer and hangs the macros' clock gates on the column taps. The
``apb_clk`` registers are held at the west edge. The trunk and H-tree nets carry a spacing rule,
two delay repeaters stand beside the first trunk repeater, and the flow's last stage trims the tree
by flavors (see `Clocks`_). Every figure on this page comes from run release-3.0 and from release
3.0's layout unless it names another. The ports, pins, pin order, outline and power grid equal
those of releases 1.2, 2.0 and 2.1, and the mean clock arrival at the port registers lies within
5 ps of release 1.2's at every corner, so a top that integrated release 1.2, 2.0 or 2.1 takes
release 3.0's views without moving a wire or rebalancing its registers.

Outline and neighbors
---------------------

=====  ========  =======================================================  ====  ===========
Edge   Neighbor  Ports                                                    Pins  Layers
=====  ========  =======================================================  ====  ===========
South  LSU       ``lsu_*`` (request, 1,024-bit store data, 128-bit mask)  1199  M5
North  VRF       ``vrf_*`` (1,024-bit load return)                        1034  M5
East   L2        ``l2_*`` (512-bit write and fill data, credits)          1143  M4, M6
West   chip      ``apb_*``, ``core_clk``, ``apb_clk``, resets, scan       118   M4, M6
=====  ========  =======================================================  ====  ===========

The power pins ``VDD`` and ``VSS`` are the block's M7 straps, 71 of each, which run from y = 1.07
to 95.32 um. The abstract blocks M1 to M7 over the whole outline, so no chip wiring may cross the
block.

Pin map
-------

Each signal pin is a rectangle of 0.5 um depth on its edge. On the long edges the pins stand on
M5 tracks, 0.144 um apart as a rule and never closer than 0.096 um. On the east edge the pins
are split between M4 and M6, at least 0.144 um (M4) and 0.128 um (M6) apart. The west pins are
spread about 1.6 um apart on each of M4 and M6. The positions below are pin centres along the
edge, measured from the die's south-west corner, as the abstract check prints them.

=====  =============================================  ====  ======  ===================
Edge   Pins                                           Bits  Layers  Along the edge (um)
=====  =============================================  ====  ======  ===================
South  ``lsu_req_data[255:0]``, mask ``[31:0]``       288   M5      31.9 to 71.3
South  ``lsu_req_data[767:512]``, mask ``[95:64]``    288   M5      108.9 to 148.3
South  ``lsu_req_valid``, ``ready``, ``op``,          47    M5      177.8 to 206.7
       ``scope``, ``id``, ``addr``
South  ``lsu_req_data[511:256]``, mask ``[63:32]``    288   M5      225.9 to 265.3
South  ``lsu_req_data[1023:768]``, mask               288   M5      302.8 to 342.3
       ``[127:96]``
North  ``vrf_rsp_data[255:0]``                        256   M5      31.9 to 71.3
North  ``vrf_rsp_data[767:512]``                      256   M5      108.9 to 148.3
North  ``vrf_rsp_valid``, ``ready``, ``id``           10    M5      178.9 to 205.6
North  ``vrf_rsp_data[511:256]``                      256   M5      225.9 to 265.3
North  ``vrf_rsp_data[1023:768]``                     256   M5      302.8 to 342.3
East   ``l2_req_data``, ``l2_fill_data``,             1088  M4, M6  1.1 to 95.3
       ``l2_req_mask``
East   Control, address and credits of the link       55    M4, M6  45.9 to 50.4
West   ``scan_in``, ``scan_out``                      32    M4, M6  1.5 to 26.3
West   ``scan_en``, resets, clocks                    5     M4, M6  27.0 to 30.2
West   ``apb_psel``, ``penable``, ``pwrite``,         47    M4, M6  31.1 to 67.8
       ``paddr``, ``pwdata``
West   ``apb_prdata``, ``pready``, ``pslverr``        34    M4, M6  68.6 to 94.9
=====  =============================================  ====  ======  ===================

Sector k of the line (bits [256k+255:256k] of the data, [32k+31:32k] of the mask) lies over the
tile that holds it, in the order 0, 2, 1, 3 from west to east, with the control pins in the middle
over the control column. You must give the LSU and the VRF the same sector order along their
facing edges. ``make check-views-lef`` prints the map of the current build, bus by bus, with
each layer's least and usual pitch.

Clocks
------

``core_clk`` runs at 850 MHz (1176.4 ps in the constraints) and ``apb_clk`` at 100 MHz,
asynchronous to it. In scan shift both run at 100 MHz. The LSU, VRF and L2 ports are all in
``core_clk``. The block's trees start at its clock pins. The clock report of run release-3.0
(``make clock-report``) gives their latency from the clock pin to every clock sink (registers and
macro clock pins), over 10,956 sinks of ``core_clk`` and 52 of ``apb_clk``. It times the views'
parasitics with no driver on the clock pin.

=======  ======  ======  =====  ======  ======  =====
Clock    ``core_clk`` (ps)      ``apb_clk`` (ps)
-------  ---------------------  ---------------------
Corner   Least   Mean    Most   Least   Mean    Most
=======  ======  ======  =====  ======  ======  =====
Slow     363.2   405.1   439.1  81.7    83.2    85.5
Typical  281.6   310.5   335.4  58.3    59.8    61.6
Fast     232.2   256.6   276.3  45.1    46.6    48.1
=======  ======  ======  =====  ======  ======  =====

The port budgets below count from the mean clock arrival at the block's port registers. The
sign-off in run release-3.0 measured that mean with the BUFx2 that the constraints put on the
clock pin. The clock report gives it for ``core_clk`` alone, without that buffer. The budgets
refer to the sign-off figures, which lie within 5 ps of release 1.2's, given in parentheses.

========  ==================  ==================  ==================
Corner    ``core_clk``,       ``apb_clk``,        ``core_clk``,
          sign-off (ps)       sign-off (ps)       clock report (ps)
========  ==================  ==================  ==================
Slow      375.8 (375.1)       77.2 (76.8)         404.1 (403.0)
Typical   288.5 (289.3)       55.6 (55.4)         309.7 (309.6)
Fast      238.9 (240.1)       43.4 (43.2)         255.9 (256.2)
========  ==================  ==================  ==================

Balance the LSU, VRF and L2 registers that face the block to the sign-off's mean arrival, so that
the budgets mean at the top what they meant in the block. A top balanced to release 1.2, 2.0 or
2.1 needs no change. At the slow corner every port register of ``core_clk`` lies within 30.6 ps
of that mean, against the sign-off's limit of 58.8 ps.

The last stage of the flow holds the ``core_clk`` mean to release 1.2's by the flavors of the
cells above the column taps, where a change moves every ``core_clk`` sink alike. Each trunk and
delay repeater can be LVT, RVT or SLVT, and each H-tree level LVT or SLVT as a whole. The stage
measures the port registers' mean on the routed parasitics and keeps the mix nearest to release
1.2's, which in release 3.0 lies within 1.2 ps of it at every corner.

Port budgets and slack
----------------------

Each interface leaves the following time outside the block, for inputs and outputs alike, with a
minimum of 0. ``lsu_req_ready``, ``vrf_rsp_valid``, ``l2_req_valid`` and ``l2_link_up`` come from
registers, and no input reaches an output through logic alone.

=====  ==============  =========  ======================
Edge   Ports           Clock      Time outside the block
=====  ==============  =========  ======================
South  ``lsu_*``       core_clk   470 ps
North  ``vrf_*``       core_clk   530 ps
East   ``l2_*``        core_clk   640 ps
West   ``apb_*``       apb_clk    4.5 ns
West   ``scan_*``      both       45% of the period
=====  ==============  =========  ======================

The worst slack that each interface met in the functional mode in the sign-off of run
release-3.0 follows, in ps, with the corner of each figure in parentheses. An input's figure is
the worst among the endpoints whose own worst path starts at that interface. The functional
constraints hold ``scan_en`` at 0, so the scan outputs have no path there. In shift mode they met
setup by 447.8 ps at SS (``scan_en`` to ``scan_out[15]``) and hold by 57.6 ps at FF
(``scan_out[15]``). Refresh the table after a new sign-off run with ``tclsh
scripts/interface_slack.tcl build/signoff/l1d``, which prints it in this form.

======  =========  ============  ============  ============================================
Edge    Direction  Setup         Hold          Worst setup path
======  =========  ============  ============  ============================================
South   input      +26.6 (SS)    +9.5 (FF)     lsu_req_mask[110] to u_request.queue_count[1]$_SDFF_PN0_/D
South   output     +412.6 (SS)   +65.4 (FF)    lsu_req_ready
North   input      +17.5 (SS)    +20.1 (FF)    vrf_rsp_ready to u_bank3.u_return_gate.u_icg_12/ENA
North   output     +343.7 (SS)   +48.1 (FF)    vrf_rsp_id[2]
East    input      +28.4 (SS)    +10.1 (FF)    l2_fill_valid to u_l2_link.fill_count[1]$_SDFF_PN0_/D
East    output     +25.8 (SS)    +49.5 (FF)    l2_req_data[174]
West    input      +4750.2 (SS)  +35.5 (FF)    apb_pwrite to u_apb_regs.prdata_q[0]$_SDFFE_PN0P_/D
West    output     +5193.5 (SS)  +81.3 (FF)    apb_prdata[29]
Scan    input      +240.7 (SS)   +15.1 (FF)    scan_in[14] to u_bank3.return_data[70]$_DFF_P_/SI
Scan    output     no path       no path       
======  =========  ============  ============  ============================================

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and can be asserted at any time, alone or
together. The block synchronizes each of them by three flops in its own domain and three in the
other, and no port accepts a transfer while the logic behind it is in reset.

===============  ==========================================  ===================================
Reset            Minimum low time                            After it rises
===============  ==========================================  ===================================
``core_rst_n``   8 ``core_clk`` and 5 ``apb_clk`` cycles,    ``lsu_req_ready`` rises within 8
                 whichever is longer (50 ns in functional    cycles. ``l2_link_up`` rises 16
                 mode, 80 ns in shift)                       cycles after the core domain leaves
                                                             reset.
``apb_rst_n``    The same                                    An access whose setup phase fell
                                                             in the reset completes then.
===============  ==========================================  ===================================

A core reset clears the cache and its traffic, keeps ``CTRL`` and pulls ``l2_link_up`` low. An APB
reset alone returns ``CTRL`` to 0 and leaves the cache and its traffic running. The outputs during
each reset are listed in *Interface of the L1 data cache*, section Resets.

L2 link
-------

The L2 serves 120 compute units and is not reset with the block, so ``l2_link_up`` carries the
block's reset to the link. The L2 side must follow *Interface of the L1 data cache*, section L2
link contract. In short:

* Every request beat takes a request credit. The block holds none after reset, and the L2 grants
  between 4 and 15 of them as pulses on ``l2_req_credit``.
* The block has 4 fill credits. It returns them one a cycle on ``l2_fill_credit`` when the link
  rises, and later one for each fill beat that leaves its fill buffer. The L2 sends a fill beat
  only against a credit, half 0 first, and without another fill's beat between the beats of one
  fill.
* The L2 answers each store with exactly one acknowledgment after its last beat, at most one a
  cycle, and keeps the order of requests to one line.
* ``l2_link_up`` is low while the core domain is in reset and for 16 cycles after. While it is
  low, the L2 sends nothing to this unit, drops every fill and acknowledgment that it holds for
  it, and zeroes both credit counts. It discards every response to a request received before the
  link fell, even one produced after the link rises.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Every scan flop
inverts, since the kit's scan flop has only an inverted output, so a chain with an odd number of
flops inverts from ``scan_in`` to ``scan_out`` and one with an even number does not. In release
3.0 every chain holds an even number of flops, so no chain inverts. In releases 1.2 to 2.1 chains
0 to 14 invert and chain 15 does not, so generate again any test patterns written for those
releases. The chains hold the 74 spare flops too (see `Spare cells`_). The lengths in run
release-3.0 (``make scan-shift``):

=========================  ========  ========
Chains                     Clock     Flops
=========================  ========  ========
0 to 13                    core_clk  730 each
14                         core_clk  726
15                         apb_clk   52
=========================  ========  ========

Each ``scan_out`` is gated with ``scan_en`` at stitching and driven through a buffer, so every
``scan_out`` is low while ``scan_en`` is 0. Hold ``scan_en`` at 0 in functional operation, and
change it only while the clocks are stopped or run at the shift rate. During shift every other
output of the block can toggle, so the LSU, the VRF and the L2 must be held in test mode, ignoring
this block, for as long as ``scan_en`` is 1. Apply a core reset after shift and before any
functional traffic.

Spare cells
-----------

Release 3.0 carries 703 spare cells for fixes that change only the metal masks, as release 2.0 did,
and uses none of them. They stand in 37 clusters spread over the standard-cell rows: 2 by 3
clusters in each of the five logic channels between the macro columns, 3 in the west end and 4 in
the east end. Every standard cell lies within 30 um (Manhattan) of a cluster's center.
``spares.csv`` among the views gives each spare's instance, cell, center and clock net, and the
layout picture marks them.

=================  ========  =====  ==================================================
Cell               Vt        Count  Connection
=================  ========  =====  ==================================================
``SDFHx1``         LVT       74     ``D`` tied low, on a scan chain; 72 on ``core_clk``
                                    and the 2 of cluster ``c01`` on ``apb_clk``
``HB1xp67``        RVT       37     Inputs tied low, output open
``HB4xp67``        RVT       37
``INVx1``          LVT       37
``INVx2``          LVT       37
``BUFx2``          LVT       37
``BUFx4``          LVT       37
``NAND2x1``        LVT       74
``NOR2x1``         LVT       74
``AND2x2``         LVT       37
``OR2x2``          LVT       37
``AOI22x1``        LVT       37
``OAI22x1``        LVT       37
``XOR2x1``         LVT       37
``TIELOx1``        LVT       74     Two a cluster, each holding 15 spare inputs low
=================  ========  =====  ==================================================

A metal-only fix breaks the tie connections of the spares it uses and joins their pins to the
nets it needs, takes its buffering from the ``BUFx4`` and ``BUFx2`` spares of the clusters along a
long net, and its hold delay from the two delay cells of a cluster (17 and 41 ps at FF). A spare
flop keeps its scan links, so only its ``D`` and its output's loads change, and it is timed as a
``core_clk`` (or ``apb_clk``) register on an ungated leaf. The spares serve fixes of a few gates
and one or two registers in a region, such as a status bit or a corrected condition. They do
not serve a change of ECO 1's size (276 gates). The logic spares and ties are dont_touch in the
database, so an ECO clears that on the spares it uses and lists them, and the spares check
confirms that exactly the listed spares changed.

Power
-----

The block takes its supply at feed points on M7, each on an M7 strap of its net. Both rails have
two rows, at y = 24 and 74 um from the die's south-west corner, and the columns stand at these x
positions (um):

=====  ======================================================================
Rail   x of the feed points
=====  ======================================================================
VDD    26.58, 75.18, 123.78, 172.38, 226.38, 274.98, 323.58, 377.58
VSS    50.88, 99.48, 148.08, 202.08, 250.68, 299.28, 347.88
=====  ======================================================================

The block's limit of 3% static IR drop per rail is measured from these points and is the block's
share, so the chip's own drop to the feed points comes on top. The grid runs a bundle of two M6
strap pairs along each feed row, across the macro columns too. The sign-off in run release-3.0
read the following static drop on the workload, for which it gave 44.29 mW at the typical corner.

=====  ========  =========  ============================
Rail   Drop (%)  Drop (mV)  Worst point
=====  ========  =========  ============================
VDD    1.91      13.4       ``u_bank2.u_sram_lo.u_sram``
VSS    2.70      18.9       ``u_bank0.u_sram_lo.u_sram``
=====  ========  =========  ============================

Every figure is an estimate, because the macros are abstract views. The analysis assumes 3.5 mW
for each of the eight 256x128 data macros and 1.0 mW for each of the two 64x64 tag macros (30 mW
in all), and the sign-off's power analysis puts 30.07 mW of the total in the macros.

Metal stack
-----------

The block uses M1 to M7. Signals route on M2 to M7, and the power grid shares them. Nothing is
drawn on M8, M9, V7 or V8. The technology set-up also leaves out V9 and the pad layer, which would
otherwise sit directly on M7. The detailed router stops with a crash on a cut layer above M7 that
has no via, so your own set-up for the chip needs the same cut.

Hand-off views
--------------

``make views`` builds the views from the routed database in ``build/final`` into
``build/views``. It takes the database as it stands and rebuilds a view only when the content of
its inputs changed. Each view names on its first line, in its own comment syntax, the commit that
built it and the run (``make views RUN=NAME``, by default the commit). The commit carries
``-dirty`` when the tree differs from it outside ``runs/``. ``make -j3 views THREADS=1`` writes
the three timing models side by side. The views of release 3.0 carry the header ``commit
bf6d84a, run release-3.0``, those of release 2.1 ``commit fbfd95a, run release-2.1`` and
those of release 2.0 ``commit 82355e0, run release-2.0``.

=====================  ==========================================================================
View                   Contents
=====================  ==========================================================================
``l1d.gds``            The final layout, a byte copy. GDS has no comment, so it carries no header.
``l1d.lef``            Outline, pins at their DEF positions, M7 supply straps, and blockages on
                       M1 to M7 over the whole outline.
``l1d_CORNER.lib``     Timing model at ``slow``, ``typical`` and ``fast``, each written in a
                       session with only that corner loaded, from the functional constraints
                       without driving cells and loads.
``l1d.v``              Netlist for timing, with every physical cell (fill and taps).
``l1d_sim.v``          Netlist for simulation, without the cells that have supply pins alone.
``l1d_CORNER.spef``    Parasitics of the routed block at each corner. The three are equal, since
                       the kit has one set of extraction rules.
``l1d_func.sdc``,      The constraints of both modes as signed off. They source the sign-off
``l1d_shift.sdc``      command's port-budget helper (``/opt/signoff/sdc.tcl``).
``spares.csv``         Every spare cell and tie cell: instance, cell, center x and y (um, from the
                       die's south-west corner) and the clock net of each spare flop. CSV has no
                       comment, so it carries no header line.
=====================  ==========================================================================

The timing models carry neither on-chip variation nor clock uncertainty, since
``write_timing_model`` leaves both out. Apply your own to the block's arcs. Each output has one
clock-to-output arc, the latest, and the setup and hold of an input are single values at zero
input slew. The view check in run release-3.0 prints how far the block's own timing with 5%
variation goes beyond the model, as the largest figure over the ports of the four edges. The
block needs more setup and more hold at its inputs than the model gives, and its outputs arrive
later than the model's arc. The earliest change at an output comes before that arc, so time hold
at the neighbors' registers with the last column as the margin.

========  ===========  ==========  ===============  ===============
Corner    Setup (ps)   Hold (ps)   Clock-to-output  Earliest output
                                   (ps)             change (ps)
========  ===========  ==========  ===============  ===============
Slow      44.65        33.99       42.26            134.19
Typical   32.87        25.17       32.75            94.71
Fast      26.29        21.28       27.23            73.57
========  ===========  ==========  ===============  ===============

The models list ``VDD`` and ``VSS`` as plain inputs, so leave them unconnected in the top's
netlist. There is no model of the shift mode.

``make check-views`` compares the views with the layout at every corner, as recorded in *Hand-off
views against the layout*. In run release-3.0 the abstract's outline, origin, pin names, pin
shapes (layer, position and direction) and pin edges equal the DEF, its blockages lie on M1 to M7
alone, and nothing is on M8, M9, V7 or V8. Each model's setup, hold and clock-to-output were
compared with the block's own port timing on the handed-off parasitics, for every port of the four
edges except the clock and reset pins. Setup and hold must agree within 0.5 ps, and their largest
difference printed is 0.00 ps at every corner. The clock-to-output tolerance is derived per port
from its table. Every check passed, with these figures of the model minus the block:

========  ===========================  ===================================
Corner    Clock-to-output tolerance,   Largest clock-to-output difference
          at most (ps)                 (ps)
========  ===========================  ===================================
Slow      3.62                         -2.87 (``vrf_rsp_data[1015]``)
Typical   2.60                         -2.00 (``vrf_rsp_data[1015]``)
Fast      2.05                         -1.54 (``vrf_rsp_data[1015]``)
========  ===========================  ===================================

The check does not cover the netlists, the slew tables, the pin capacitances, the clock and reset
ports or the shift mode, and the abstract has no antenna values.

Releases
--------

Release 1.0 is commit 8bedce8, built by run release-1, whose sign-off ended SIGNOFF FAIL. Its
views came from a routed database that differed from release 1.1's in four ways, as recorded in
*Release 1.0: run release-1*, section Sign-off. Setup missed at the east edge by 85.4 ps at the
``l2_req_credit`` and ``l2_fill_valid`` inputs and by 38.3 ps at the ``l2_req_data`` outputs. At
SS, 57 pins were over the slew limit. The core reset synchronizer's port registers lay 67.4 ps
from the mean clock arrival at SS, beyond the sign-off's limit. The static IR drop was 12.25% on
VDD and 14.05% on VSS. The views of release 1.0 carry the header ``commit 8bedce8, run
release-1``.

Release 1.1 is commit 7831e09, built by run release-1.1, whose sign-off ended SIGNOFF PASS under
``--release``. Release 1.2's layout is release 1.1's with the ECO's 289 cells added, 529 nets
routed again and the fill placed anew. In release 1.1, ``COMMAND`` bit 2 is ignored. Run
release-1.2 signed release 1.1 off again beside the ECO, and *Release 1.2: run release-1.2*,
section Sign-off of both configurations, gives both sets of figures. The views of
release 1.1 carry the header ``commit 7831e09, run release-1.1``.

Release 1.2 is commit 3267247, built by run release-1.2 and signed off under ``--release``. Its
views carry the header ``commit 3267247, run release-1.2``. It stays buildable from its commit,
where ``make signoff`` rebuilds release 1.1 and ECO 1 and ``make eco1-views`` writes its views.

Release 2.0 is commit 82355e0, built by run release-2.0. Against release 1.2 its interface, pins,
outline and power grid are unchanged, the port-register clock means lie within 5 ps, ``COMMAND``
bit 2 behaves as in release 1.2, and the layout adds the spare cells. Its cells, wires and clock
tree are new, so take all of its views, ``spares.csv`` included. *Release 2.0: run release-2.0*
compares its figures with release 1.2's.

Release 2.1 is commit fbfd95a, built by run release-2.1 and signed off under ``--release`` beside
release 2.0, which the same run rebuilt exactly. It is release 2.0 with ECO 2: ``STATUS`` bit 3
(``STORE_BUFFER_EMPTY``) made from 7 spare cells and new wires on 20 nets, with every cell, its
place and the fill unchanged, and with the interface, pins, outline, power grid and clock tree of
release 2.0. Take its GDS, netlists, Liberty and SPEF. Its abstract equals release 2.0's except for
its header. *Release 2.1: run release-2.1* compares its figures with release 2.0's.

Release 3.0 is commit bf6d84a, built by run release-3.0. It is a new all-layer base whose
RTL holds ECO 2's ``STATUS`` bit 3 and whose clock gating and clock tree were reworked for power.
Its interface, pins, pin order, outline and power grid are those of releases 1.2 to 2.1, and its
port-register clock means lie within 5 ps of release 1.2's. Its cells, wires and clock tree are
new, so take all of its views, ``spares.csv`` included. None of its scan chains inverts (see
`Scan`_). *Release 3.0: run release-3.0* compares its figures with release 2.1's.
