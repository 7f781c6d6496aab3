Integration of the L1 data cache
================================

``l1d`` is a flat strip of 385.776 by 96.390 um (4:1), fixed at RTL freeze. The LEF view gives the
outline and the pins. You place the block unchanged
between the load-store unit (LSU) on its south edge and the vector register file (VRF) on its north
edge. The L2 link enters on the east short edge, and the APB, clocks, resets and scan on the west
short edge. Ports and registers are described in *Interface of the L1 data cache*.

Placement and pins
------------------

The strip holds four data tiles, one per 32 B sector of a line, in the order 0, 2, 1, 3 from west
to east, with the control column between tiles 2 and 1. A fill or store beat carries sectors 0 and
1 or sectors 2 and 3, so this order keeps each half of a beat on its own side of the control
column. The sector pins lie over their tile, and you must give the LSU and the VRF the same sector
order along their facing edges.

=====  =========  ==========================================================================
Edge   Neighbor   Pins
=====  =========  ==========================================================================
South  LSU        Sector k of ``lsu_req_data`` (bits [256k+255:256k]) and ``lsu_req_mask``
                  (bits [32k+31:32k]) below tile k. The other ``lsu_`` pins at the middle of
                  the edge, below the control column.
North  VRF        Sector k of ``vrf_rsp_data`` (bits [256k+255:256k]) above tile k.
                  ``vrf_rsp_valid``, ``vrf_rsp_ready`` and ``vrf_rsp_id`` at the middle of the
                  edge, above the control column.
East   L2         About 1,150 ``l2_`` pins on M4 and M6, spread over the full height.
West   chip       ``apb_`` pins, ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
                  ``scan_en``, ``scan_in`` and ``scan_out``.
=====  =========  ==========================================================================

At the trial outline the tiles span the following x ranges from the core's west edge. Take the
final pin positions from the LEF view.

=====================  ===========
Region                 x (um)
=====================  ===========
Tile for sector 0      12 to 89
Tile for sector 2      89 to 166
Control column         166 to 206
Tile for sector 1      206 to 283
Tile for sector 3      283 to 360
=====================  ===========

The block's timing assumes the following delay outside it, for inputs and outputs alike, at the
slow corner. ``lsu_req_ready``, ``vrf_rsp_valid``, ``l2_req_valid`` and ``l2_link_up`` come from
registers, and no input reaches an output through logic alone.

=====  ========  =========  ===============
Edge   Prefix    Clock      External delay
=====  ========  =========  ===============
South  ``lsu_``  core_clk   470 ps
North  ``vrf_``  core_clk   530 ps
East   ``l2_``   core_clk   640 ps
West   ``apb_``  apb_clk    4.5 ns
=====  ========  =========  ===============

L2 link
-------

The L2 side must follow the contract in *Interface of the L1 data cache*, section L2 link
contract. In short, every request beat takes a request credit, and the L2 grants between 4 and 15
of them. Fill beats are sent only against the block's 4 fill credits, half 0 first and without
another fill between the beats of one fill. Each store gets exactly one acknowledgment after its
last beat. The L2 keeps the order of requests to one line.

The L2 is not reset with the block. ``l2_link_up`` is low while the block's core domain is in reset
and for 16 cycles after. While it is low, the L2 sends nothing to this unit, drops every fill and
acknowledgment that it holds for it, and zeroes both the request credits that it may return and
the fill credits that it holds. It also discards every response to a request received before the
link fell, even one produced after the link rises. When the link rises, the L2 returns its request
credits and the block returns its 4 fill credits one a cycle.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz (1176.4 ps in the constraints) and ``apb_clk`` at 100 MHz,
asynchronous to it. In scan shift both run at 100 MHz. The L2 link, the LSU port and the VRF port
are all in ``core_clk``.

``core_rst_n`` and ``apb_rst_n`` are active low and can be asserted at any time, alone or together.
The block synchronizes each of them in both domains. Hold each reset low for at least 8
``core_clk`` cycles and 5 ``apb_clk`` cycles, whichever is longer. That is 50 ns in functional
mode and 80 ns in shift. After ``core_rst_n`` rises, ``lsu_req_ready`` rises within 8 cycles, and
``l2_link_up`` rises 16 cycles after the core domain leaves reset. A reset of the APB domain alone
leaves the cache and its traffic running. What each reset does is given in *Interface of the L1
data cache*, section Resets.

Scan
----

The block has 16 scan chains of at most 1,200 flops on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 is clocked by ``apb_clk`` and chains 0 to 14 by ``core_clk``. The chains invert. Hold
``scan_en`` at 0 in functional operation, and change it only while the clocks are stopped or run
at the shift rate.

Every output of the block can toggle while ``scan_en`` is 1. The LSU, the VRF and the L2 must
therefore be in test mode, ignoring this block, for as long as ``scan_en`` is 1. After shift, apply
a core reset before any functional traffic.

Power
-----

The block takes its supply at an array of feed points on M7 with a pitch of 50 um for each rail.
Measured from the die's south-west corner, VDD feed points lie at x = 25 + 50i and
y = 24 + 50j um, and VSS feed points 25 um further east at the same y. Each is snapped to the
nearest M7 strap of its net, and every column of the array has two rows (y = 24 and 74 um). The
block meets its limit of 3% static IR drop per rail measured from these points. That limit is the
block's share, and the chip's own drop to the feed points comes on top of it. The
block's IR figures are estimates, because its macros are abstract views.

Metal stack
-----------

The block uses the seven-layer stack M1 to M7. Signals route on M2 to M7, and the power grid
shares them. Nothing is drawn on M8, M9, V7 or V8. The stack has no layer above the block's grid,
so keep chip wiring out of the outline. The technology set-up also leaves out V9 and the pad
layer, which would otherwise sit directly on M7. The detailed router stops with a crash on a cut
layer above M7 that has no via, so your own set-up for the chip needs the same cut.

Hand-off views
--------------

The Makefile builds the following views from the final routed database (``make gds views``, into
``build/final`` and ``build/views``). Liberty and SPEF come for the slow, typical and fast
corners. Each Liberty view is written in a session with only its own corner loaded, and from
constraints without input drivers, so that no arc counts the clock port's driver. The SPEF files of
the three corners are equal, because the kit has one set of extraction rules.

===========  ================================================================================
View         Contents
===========  ================================================================================
GDS          Layout of the block on M1 to M7.
LEF          Outline, pins and routing blockages.
Liberty      Timing model of the block's ports.
Netlist      Gate-level Verilog with the ten macros as instances and the scan chains stitched.
SPEF         Parasitics of the routed block.
SDC          Constraints for the functional and shift modes.
===========  ================================================================================
