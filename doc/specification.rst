Specification of the L1 data cache
==================================

``l1d`` is the write-through L1 data cache of one GPU compute unit. It holds 32 KB in 256 lines of
128 B, and each line is split into four 32 B sectors with a valid bit each. The cache is 4-way set
associative with 64 sets and takes 40-bit physical addresses. A load hit returns a whole line to
the vector register file, one line per cycle. Stores write through to the L2 and update the cache
only in sectors that hit, and a store miss does not allocate. There is no dirty state. The block is
built on ASAP7 with the routing stack cut to M1 to M7, runs at 850 MHz and is placed flat with
about 48,000 cells and 10 SRAM macros.

The ports and registers, and the outcome wherever two requests meet on one address or resource,
are given in *Interface of the L1 data cache*. This document gives the design behind them.

Addresses and memories
----------------------

A request carries a line address, physical address bits [39:7]. Bits [12:7] select the set and
bits [39:13] form the 27-bit tag. Byte b of a line lies in sector b / 32.

The cache contents are held in ten macros.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Instance
     - Macro
     - Organization
   * - ``u_tag_sram0``, ``u_tag_sram1``
     - ``fakeregfile_64x64``, one read and one write port, 8.36 by 28 um
     - One word per set. Macro 0 holds ways 0 and 1, macro 1 holds ways 2 and 3. A tag write
       changes one way through the write mask.
   * - ``u_bank0_sram_lo`` to ``u_bank3_sram_hi``
     - ``fakeram_256x128``, single port, no write mask, 16.72 by 84 um
     - Bank k holds sector k of every line at word address {set, way}, with the set in bits [7:2]
       and the way in bits [1:0]. The ``lo`` macro holds bytes 0 to 15 of the sector and the ``hi``
       macro bytes 16 to 31. Byte j of a word is in bits [8j+7:8j].

Each tag word holds two ways.

=========  ====================================================
Bits       Content
=========  ====================================================
[26:0]     Tag of the even way (0 or 2)
[27]       Even parity over bits [26:0]
[31:28]    Written as zero and never checked
[58:32]    Tag of the odd way (1 or 3)
[59]       Even parity over bits [58:32]
[63:60]    Written as zero and never checked
=========  ====================================================

The rest of the cache state is kept in flops, so that a flash clear and a valid check take no
macro access.

======================  ==========  ======================================================
State                   Size        Meaning
======================  ==========  ======================================================
Sector valid            1,024 bits  One bit per sector of every line.
Class                   256 bits    1 for a line that holds only kernel-constant data.
Pseudo-LRU              192 bits    Three tree bits per set.
Miss registers          8           Line, sectors asked for, way, and the return-only,
                                    stale and kernel-constant marks of an outstanding
                                    load miss.
======================  ==========  ======================================================

Every macro sits behind a wrapper (``l1d_tag_sram``, ``l1d_data_sram``), and so does every clock
gate (``l1d_clock_gate``) and synchronizer (``l1d_sync``). The wrappers gate each macro's clock
pins with the macro's own enable, so an idle macro draws no clock power. The kit's simulation
models do not match the macros. The register file's model has the wrong ports, and the RAM's model
ORs a write into the old word and drives X on its output while it is not enabled. The project
therefore carries its own models under ``macros/``. In them a write leaves the read data unchanged,
the read data holds until the next read, and a read and a write of one tag word at the same edge
return the old word.

Units
-----

==================  =======================  ===================================================
Unit                Module                   Job
==================  =======================  ===================================================
Request stage       ``l1d_request``          LSU handshake, request queue of 2 entries (control
                                             and address only), same-line hazard check, slot
                                             arbiter, store-buffer control and release wait.
Store buffer        ``l1d_store_slice``      One slice per tile with ``STORE_BUFFER_DEPTH``
                                             entries of one sector of data (256 bits) and mask
                                             (32 bits). The request stage keeps each entry's
                                             address, scope and state.
Tag pipeline        ``l1d_tag_pipe``         Tag macros, parity, compare, valid and class flops,
                                             pseudo-LRU, victim choice, flash clear and the 8
                                             miss registers.
Data banks          ``l1d_bank``             One per tile. Two data macros, write-data mux, a
                                             256-bit fill register and a return register with
                                             one skid entry.
Byte-merge path     ``l1d_merge``            One per tile. Captures the read of a partial store
                                             hit and merges the store's bytes into it.
Scope unit          ``l1d_scope``            Agent and system store counters, release grant and
                                             the acquire clear command.
L2 link             ``l1d_l2_link``          Outbound request queue in slot order, credit
                                             counters, link-up control, a fill FIFO of 4 beats
                                             of 512 bits and the acknowledgment register.
Configuration       ``l1d_apb_regs``         APB slave in the ``apb_clk`` domain, synchronized
                                             control and the status snapshot.
==================  =======================  ===================================================

Pipeline
--------

One slot enters the pipeline per cycle. The arbiter in the request stage picks, in fixed priority,
a fill beat, a store update (the write half of a read-modify-write), an ``INVALIDATE`` command and
then the request at the head of the queue. Fill beats are bounded by the 8 miss registers and store
updates by the store-buffer depth, so the queue head cannot be starved. Edges are counted from the
edge at which the request is accepted.

=====  ===========  ==========================================================================
Edge   Stage        Work
=====  ===========  ==========================================================================
0      Accept       Control and address enter the request queue. A store's data and mask
                    enter a free store-buffer entry in every tile.
1      Tag read     The chosen slot leaves the queue head and the tag macros sample its set.
                    A store is counted by the scope unit at this edge.
2      Hit          Parity, tag compare, sector valid, way encode and victim choice finish in
                    the cycle ending here. Valid, class and pseudo-LRU flops and the flash
                    clear update at this edge. A miss's read or a store's first beat enters
                    the outbound queue.
3      Data         The eight data macros sample {set, way}, and each tile reads or writes on
                    its own. A fill beat's sectors enter the tiles' fill registers.
4      Return       Each tile's return register captures its sector from its macro or from its
                    fill register, and ``vrf_rsp_valid`` rises.
=====  ===========  ==========================================================================

A load hit accepted at edge 0 into an empty pipeline leaves the queue at edge 1, and its line is
in the return registers at edge 4. The load-hit latency is therefore 4 cycles, against a limit of
5. A hit slot can enter every cycle and delivers 128 B, so with ``vrf_rsp_ready`` held high the
block returns 128 B x 850 MHz = 108.8 GB/s. Every fill beat, store update and acquire takes a slot
that would otherwise carry a hit.

``lsu_req_ready``, ``vrf_rsp_valid``, ``l2_req_valid`` and ``l2_link_up`` come from registers,
and no input port reaches an output port through logic alone. The raw ``vrf_rsp_ready`` enables
each tile's return register and its skid entry. When a skid entry fills, a stall register is set,
so the stall has a whole cycle to reach every stage. A stalled slot repeats its macro reads at
every stalled edge, so its data is still on the macro outputs when the stall ends. It changes
valid, class, pseudo-LRU and miss state only at the edge at which it advances.

Hits and misses
~~~~~~~~~~~~~~~

A load hits when a way of its set holds its tag with good parity and every sector that its byte
mask touches is valid. A load with an empty mask is a hit whatever the tag state. It returns its
ID with undefined data, counts as a hit and uses no miss register, way or L2 request. Parity is
checked only on ways with a valid sector.

Any other load is a miss. It takes a miss register and asks the L2 for every sector it touches, and
its whole return comes from the fill. A load whose tag matches but misses a sector fetches into that
way. On a tag miss the load chooses a victim way, writes the new tag and class, and clears that
way's valid bits at edge 2. The victim is the lowest-numbered way with no valid sector, or else the
way that the pseudo-LRU tree points to. Ways held by an installing miss register are left out of
both choices (rule 6 below). The tree is followed from its root, and at each node a branch with no
eligible way is passed over for the other. A load hit and an allocation set the set's tree bits to
point away from the way used. Stores leave them unchanged.

A parity error on a way with a valid sector counts as a miss, clears that way's valid bits at
edge 2 and makes it the victim, so a line can never live in two ways. The first error's set and
way and a saturating count are logged in ``PARITY_LOG``.

A miss that finds allocation off (``CTRL.NO_ALLOCATE``), another miss register already fetching
its line, or every way of its set pending, becomes return-only. Its fill returns the data and
installs nothing.

Fills
~~~~~

The L2 answers a read with one beat per 64 B half that holds an asked sector, half 0 first. The
beats enter the fill FIFO and then the pipeline in consecutive slots. At a beat's edge 3 each tile
that the beat serves loads its sector into its fill register and, if the fill installs, writes it
into its macros. The return register later takes the sector from the fill register, so the fill bus
is free for the next beat. Valid bits are set at edge 2 of the last beat's slot, and the return
rises after the last beat. The fill FIFO returns a fill credit for every beat that leaves it.

Stores
------

A store takes a store-buffer entry at accept, where each tile's slice keeps its sector of the data
and mask. It looks its tag up in its own slot and writes through in one L2 beat per 64 B half that
its mask touches. Its beats enter the outbound queue at edge 2 of its slot and leave in consecutive
cycles once the block holds a request credit for each of them. The outbound queue holds control
only, and a write beat's data is read from the entry as the beat is sent.

A hit sector that the mask covers completely is written at edge 3 of the same slot. A hit sector
covered in part is read at edge 3 and merged in its tile into the entry's own sector data, and a
later store-update slot writes it (rule 4 below). The entry keeps its original mask for the beats.
Store misses do not allocate. The entry retires when its beats are sent and its cache update is
done. A store with an empty mask sends nothing, is not counted and retires at once.

The store rate follows from how long a full-line store holds its entry. Without contention its
first beat is loaded into the link's output register at edge 2 and its second at edge 3, and its
full sectors are written at edge 3, so the entry is last read at edge 3.

* With one entry, the next store can be accepted at edge 3 at the earliest, so back-to-back
  full-line stores run at one every three cycles. ``lsu_req_ready`` is registered, so it is raised
  one cycle early, and only when no return stall can hold the store at its write edge.
* With two or more entries, a store can be accepted while the previous one drains, and the link
  becomes the limit. It carries one beat per cycle and a full-line store needs two, so stores run
  at one every two cycles. This needs at least 4 request credits from the L2 to cover the credit
  turnaround, which the link contract grants.

Ordering rules, stalls and bypasses
-----------------------------------

The pipeline has exactly the following stalls and bypasses. A new one goes into this list and
into the pipeline model (see `Protocol models`_).

1. At accept, a request records which store-buffer entries are live. At the head of the queue it
   waits while one of the recorded entries holds its line, and an entry leaves the record when it
   retires. Younger stores never hold a request back. The L2 keeps the order of requests to one
   line, so a later read there sees the store.
2. A load issues from the queue head only if a miss register is still free after counting the
   loads in the tag-read and hit stages.
3. The tag pipeline keeps the last tag write (set, way and tag). A lookup of that set in the next
   cycle uses the kept tag in place of the macro word.
4. A store-update slot looks the tag up again. It writes every merged sector that is still valid
   in the matching way, sector by sector, whatever the state of the store's other sectors. A
   sector that has been invalidated, or a way that no longer holds the line, is not written.
5. A load miss to a line that another miss register is fetching takes its own miss register as a
   return-only fill. It does not wait and allocates no way.
6. A way is pending while an installing miss register holds it. Victim choice leaves pending ways
   out, and when all four ways of the set are pending the miss is return-only.
7. A fill installs (writes the data macros and sets valid) only if its miss register is neither
   return-only nor stale and its way still holds its tag. Otherwise it only returns data.
8. A store whose line matches an outstanding miss register marks that register stale at the
   store's edge 2.
9. An acquire takes one slot. At its edge 2 an agent-scope acquire clears the valid bits of every
   line with class 0 and marks stale every outstanding fill that is not a kernel-constant fill. A
   system-scope acquire clears every valid bit and marks every fill stale. A kernel-constant miss
   sets its line's class to 1 when it allocates the line, and a regular fill sets it to 0 when it
   installs, so a class-1 line holds only kernel-constant data. A lookup in any later slot misses
   on the cleared lines.
10. A store is counted when it leaves the head of the request queue for its slot. The agent
    counter counts every store counted and not yet acknowledged, and the system counter counts
    the system-scope ones among them. A release of either scope waits at the queue head, holding
    every later request, until the agent counter is zero. Because a store is counted only when it
    leaves the head, a release at the head sees exactly the stores ahead of it, including any that
    still wait for credits, and none behind it. Both scopes wait for every store because a reader
    in the same agent can synchronize at system scope, so a system-scope release must also order
    the earlier agent-scope stores. Every system-scope store is also in the agent counter, so the
    system counter is zero whenever the agent counter is. The system counter feeds ``STATUS`` and
    the acknowledgment check. A release does not wait for earlier loads, because the issuing wave
    waits for their data before it sends the release.
11. An acknowledgment carries its store's scope. It decrements the agent counter and, for system
    scope, the system counter. The acknowledgment register, the counter update, the zero detect and
    the grant register form a loop of one cycle. The zero detect looks at the counter's next
    value, so a store that leaves the head at one edge already holds back a release at the next.
    ``lsu_req_ready`` is low while the agent counter is within the request queue's depth of its
    maximum of 1,023, so no counter wraps. An acknowledgment that finds its counter at zero leaves
    it at zero and sets ``STATUS.ACK_ERROR``.
12. A fill sets valid at edge 2 of its last beat's slot, so a fill and an acquire never change
    valid bits at the same edge.
13. The beats of one fill enter the pipeline in consecutive slots. Each beat's sectors enter the
    fill registers at its edge 3, and the return rises after the last beat.

L2 link
-------

The link's contract is given in *Interface of the L1 data cache*, section L2 link contract.

The L2 serves 120 compute units and is not reset with this block. Without a signal of its own, a
core reset alone would leave the L2 holding request credits, fill credits, fills and
acknowledgments for a block that has forgotten them. ``l2_link_up`` carries the block's reset to
the L2. It is low while the core domain is in reset and for 16 cycles after. While it is low the
L2 drops what it holds for this unit and zeroes both credit counts, and the block ignores every
inbound transfer. When it rises, the L2 returns its request credits and the block returns its 4
fill credits one a cycle.

The L2 must also discard every response to a request that it received before the link fell, even
one produced after the link rises again. A fill for such a request would otherwise land on a miss
register that now belongs to a new load, and an acknowledgment would decrement a counter for a
store that was never counted after the reset.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz in ``func`` and is given as 1176.4 ps in the constraints, because the
specified period of 1.1764 ns allows no rounding up. ``apb_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. In ``shift`` both clocks run at 100 MHz. Every crossing between the
two clocks goes through one of the following, so the constraints declare the clocks asynchronous.

=======================  ==============  ====================================================
Crossing                 Direction       Method
=======================  ==============  ====================================================
``CTRL`` bits            APB to core     Two-flop synchronizers of static bits.
``COMMAND`` writes       APB to core     Toggle handshake through two-flop synchronizers. The
                                         write completes once the core has carried it out.
Core register reads      core to APB     Snapshot by toggle handshake with qualified data.
Each reset               both            Three-flop synchronizer in its own domain and
                                         another in the other domain.
=======================  ==============  ====================================================

Each reset is asserted asynchronously and acts synchronously, because the kit's scan flops have no
asynchronous reset. It is synchronized by three flops in its own domain and by three more in the
other domain. The first stage drives only the second. ``lsu_req_ready`` is forced low from the
second stage, one cycle before the logic is reset from the third, so no request is accepted into
logic that is entering reset and no output follows a stage that may be metastable. The
synchronized reset is part of every clock gate's enable, so flops behind a gate are reset too.
Data-only registers may go without reset, and every control register has one.

No port accepts a transfer while the logic behind it is in reset. ``lsu_req_ready`` and
``vrf_rsp_valid`` are low during a core reset, the block ignores inbound L2 traffic while
``l2_link_up`` is low, and ``apb_pready`` stays low during an APB reset.

A core reset alone clears the cache, the queues, the store buffer, the miss registers, the
counters and the link state, and every line is invalid afterwards. ``l2_link_up`` falls and the L2
follows its contract. ``CTRL`` keeps its value. The APB half of every handshake is cleared as well,
and a core-register access in flight completes with ``apb_pslverr``. ``lsu_req_ready`` rises within
8 cycles after the reset ends, once the configuration synchronizers have refilled.

An APB reset alone returns ``CTRL`` to 0, which the core sees within 3 cycles. Both halves of every
handshake are cleared, so a command or snapshot in flight is dropped and none is created. The cache
and the core's traffic are not touched. The port values during each reset are listed in *Interface
of the L1 data cache*, section Resets.

Each reset must stay low for at least 8 ``core_clk`` cycles and 5 ``apb_clk`` cycles, whichever is
longer. That is 50 ns in ``func`` (5 x 10 ns is longer than 8 x 1.176 ns) and 80 ns in ``shift``
(8 x 10 ns). The figures cover the three-stage synchronizers on both sides of every handshake:

* The first stage can miss the falling edge by one cycle, the reset then takes three edges to reach
  the third stage, and one more edge clears the logic, including flops behind clock gates. That is
  5 cycles of each clock, since each reset is synchronized into both domains.
* The core half of each handshake stays cleared three cycles longer. A toggle sent by the APB half
  just before its own clear can be sampled one cycle late and needs two more edges to pass the
  core's two-flop receiving synchronizer, so it is gone before the core leaves reset and cannot
  arrive as a command. That makes 8 ``core_clk`` cycles.
* The same margin on the APB side lies within its 5 cycles in ``func``, because the core half is
  cleared within 5 core cycles, less than one APB cycle. In ``shift`` both clocks run at 100 MHz
  and the 8 cycles apply to both.

Scan and clock gating
---------------------

Every flop is a scan flop. The flow stitches 16 chains of at most 1,200 flops, ordered by
placement. Chain 15 holds the ``apb_clk`` flops and chains 0 to 14 the ``core_clk`` flops, so no
chain crosses clocks. At the planned depth about 13,500 flops give about 900 per core chain, and
the 1,200 more of a third store-buffer entry raise that to about 980. No chain ends on the first
stage of a synchronizer, because the last flop of a chain drives its ``scan_out`` port in every
mode and would send a possibly metastable value out of the block. The chains invert, since the
kit's scan flop has only an inverted output.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. ``scan_en`` changes only while the
clocks are stopped or run at the shift rate. Every output can toggle during shift, so the
neighbors must be in test mode while ``scan_en`` is 1, and a core reset must follow shift before
functional traffic. The flow's own constraints leave ``scan_en`` free, so shift paths get hold
repair, and the sign-off modes hold it by case analysis.

Clock gates are the kit's ICG cells behind ``l1d_clock_gate``, with their test enable on
``scan_en``. They gate the macro clocks, the store-buffer entries, the fill FIFO, the return,
merge and skid registers and the valid flops by set group.

Floorplan
---------

The core is a strip with an aspect ratio of 4:1, about 390 by 97 um at the trial, between the LSU
on the south edge and the VRF on the north edge. The L2 link enters on the east edge, and the APB,
clocks, resets and scan on the west edge. From west to east the strip holds the following regions.
The x ranges are those of the trial outline, measured from the core's west edge.

===================  ======  ==========  ===============================================
Region               Width   x (um)      Contents
===================  ======  ==========  ===============================================
West end             12 um   0 to 12     Clock and reset entry, synchronizers, APB
                                         registers, scan ports.
Tile for sector 0    77 um   12 to 89    Two data macros facing a logic channel.
Tile for sector 2    77 um   89 to 166   As tile 0.
Control column       40 um   166 to 206  Request stage, both tag macros stacked, valid,
                                         class and pseudo-LRU flops, miss registers.
Tile for sector 1    77 um   206 to 283  As tile 0.
Tile for sector 3    77 um   283 to 360  As tile 0.
East end             30 um   360 to 390  L2 link registers, fill FIFO, credit counters,
                                         scope unit.
===================  ======  ==========  ===============================================

A fill beat carries sectors 0 and 1 or sectors 2 and 3, and a store beat does the same. With the
tiles in the order 0, 2, 1, 3, bits [255:0] of a beat belong only to the western tiles and bits
[511:256] only to the eastern ones. Only 256 bits of fill data and 288 bits of store data and mask
then cross the control column.

Each tile's two macros stand upright and face each other across the channel, so all their pins
open onto the logic. A macro has its pins on one long edge, with read data on the lower 37 um,
write data above it and address and control at the top. The macros are flipped top to bottom so
that read data leaves near the VRF edge and write data enters near the LSU edge. The west macro of
a tile is therefore placed R180 and the east one MX. Macros of neighboring tiles stand back to back,
2 um apart, with a placement blockage in the gap. The macros are centered vertically, which leaves
bands of rows about 6.5 um high above and below them.

Routing across the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fill and write-through bit crosses the two eastern macro columns, whatever the tile order.
That is 512 bits of fill data, 512 bits of store data, 64 mask bits and about 100 address and
control wires, about 1,190 in all. Over an 84 um macro only M6 runs horizontally. The bands above
and below the macro columns are therefore kept free of cells, and no M6 strap runs over a macro
column. A vertical cut through a macro column then offers the following tracks.

=====  ============================  =========  ========
Layer  Free height                   Pitch      Tracks
=====  ============================  =========  ========
M6     97 um (full height)           0.064 um   1,515
M4     13 um (two bands of 6.5 um)   0.048 um   270
M2     13 um (two bands of 6.5 um)   0.036 um   360
=====  ============================  =========  ========

The 2,145 tracks carry the 1,190 wires at 55% use, and M6 alone still holds them with a 10% track
reserve (1,364 tracks). During planning a global route of a reduced netlist on this floorplan
overflowed at these columns with the platform's 25% reserve, so the floorplan script prints this
budget for every cut, and the first global route of the real netlist is judged at the eastern
columns before anything else.

If that route still overflows, the eastern tiles' macros are turned 90 degrees to lie along the
north and south edges. This opens a 63 um corridor and costs about 7 um of width per tile. A turned
macro's M4 pins face a horizontal edge and can be reached only by vias from M5, so a routing trial
of one turned macro comes before that change.

Pins
~~~~

=====  =========  ==============================================================================
Edge   Neighbor   Pins
=====  =========  ==============================================================================
South  LSU        Store data (256 bits) and mask (32 bits) of sector k below tile k's channel.
                  The other ``lsu_`` pins at the middle, below the control column.
North  VRF        Return data of sector k (256 bits) above tile k's channel. ``vrf_rsp_valid``,
                  ``vrf_rsp_ready`` and ``vrf_rsp_id`` at the middle, above the control column.
East   L2         About 1,150 ``l2_`` pins on M4 and M6, spread over the full height.
West   chip       APB, ``core_clk``, ``apb_clk``, both resets, ``scan_en``, ``scan_in`` and
                  ``scan_out``.
=====  =========  ==============================================================================

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps over the macros and across the core, M6 straps outside the
macro columns and M7 straps of 0.544 um on a 5.4 um pitch. The macros connect by their M4 pins to
the M5 straps, and M5 joins M7 over them through stacked vias. M7 is vertical and costs no
horizontal track, so it carries most of the grid's metal. Signal routing uses M2 to M7, and
nothing is drawn on M8, M9, V7 or V8.

The supply enters at an array of feed points on M7 with a pitch of 50 um for each rail. VDD feed
points lie at x = 25 + 50i and y = 24 + 50j um from the die's south-west corner, and VSS feed points
25 um further east. Each is snapped to the nearest M7 strap of its net. Every column of the array
then has two feed rows (y = 24 and 74 um). During planning a sheet model of the grid with 30 mW of
macros and 20 mW of logic gave 3.1% drop with stock-like straps and 2.4% with the dense M7 straps
above, against a limit of 3%. The figure that counts is the one from the first routed run.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze so that cells, taps and macros fill 52% of the core. The
planned area gives the trial outline.

==================================================  ===========
Item                                                Area (um2)
==================================================  ===========
13,500 scan flops, fill registers included          4,900
34,500 other cells                                  3,100
8 data macros (16.72 x 84 um) and 2 tag macros      11,704
(8.36 x 28 um)
Total at synthesis                                  19,704
Core at 52% (about 389 by 97 um at 4:1)             37,900
Hold cells added in layout (5,000 to 6,500 cells)   about 700
==================================================  ===========

The hold cells come on top of the synthesized count. The macros' 50 ps hold time holds at the fast
corner too, because their views are typical only, so each of about 1,300 flop-driven macro inputs
needs a delay cell, and scan shift needs about 3,400 more. They raise the utilization to about 54%,
and the placement density must leave room for them.

Timing budgets
--------------

The estimates below are at SS, 0.63 V and 100 C with 5% OCV, against the ``core_clk`` period of
1,176 ps.

====================================  ===========================================================  ========
Path                                  Contents                                                     Estimate
====================================  ===========================================================  ========
Tag macro to hit register             Macro read 240 ps (with a 10% derate for its typical-only    680 ps
                                      view), parity and compare 250 ps, valid and way encode
                                      100 ps, uncertainty 35 ps, flop overhead
Flash clear                           Decoded acquire register to 1,024 valid flops and 8          300 ps
                                      miss-register bits through a five-level buffer tree
Hit register to data macro address    Up to 200 um to the far tile                                 350 ps
Data macro to return register         Macro read and the return mux                                400 ps
Return register to ``vrf_rsp_data``   150 ps inside and 530 ps output delay                        680 ps
Fill FIFO to far tile's macro data    350 to 430 um at 0.9 ps/um buffered                          650 ps
Acknowledgment to grant register      10-bit counter update and zero detect                        350 ps
====================================  ===========================================================  ========

The port budgets leave the following time inside the block, after the 35 ps setup uncertainty.
The same delay applies to the inputs and the outputs of each edge.

=====  ========  ===============  ==============
Edge   Prefix    External delay   Left inside
=====  ========  ===============  ==============
South  ``lsu_``  470 ps           671 ps
North  ``vrf_``  530 ps           611 ps
East   ``l2_``   640 ps           501 ps
West   ``apb_``  4.5 ns           5.47 ns
=====  ========  ===============  ==============

Sizing parameter
----------------

``STORE_BUFFER_DEPTH`` (1 to 3, planned 2) is the parameter of ``l1d`` that moves area most. An
entry holds a sector of data and mask in each of four tiles (4 x 288 = 1,152 flops) plus its
address and state in the request stage, about 1,200 flops and 2,000 cells in all.

=====  ======================  ============  ================================
Depth  Store-buffer flops      Cells         Back-to-back full-line stores
=====  ======================  ============  ================================
1      about 1,200             about 46,000  One every three cycles
2      about 2,400             about 48,000  One every two cycles
3      about 3,600             about 50,000  One every two cycles
=====  ======================  ============  ================================

Power and IR drop
-----------------

IR drop is judged at the typical corner on the power of the sustained workload, with 3.5 mW per
``fakeram_256x128`` and 1.0 mW per ``fakeregfile_64x64``, 30 mW for the ten macros. The limit is
3% static drop per rail. The IR figures are estimates, because the macros are abstract views.

The sign-off adds the specified power of each macro to whatever its Liberty view gives from
activity. The kit's views carry placeholder internal power (1.345 pJ per clock edge, about 2.3 mW
for a data macro read every cycle), which would count the macros twice. The build therefore writes
run-time copies of the two Liberty files with power removed and timing unchanged, and the sign-off
configuration names those copies. Each macro then counts exactly its specified power.

Protocol models
---------------

The ordering and replay rules of the block are checked by two Murphi models under ``model/``,
which ``make model`` runs outside CI. Both are built at the smallest size at which requests
collide.

* The message model covers the traffic between the LSU, the block and the L2 (stores, releases,
  acquires, acknowledgments, credits and the link going down and up). A message that a state does
  not expect is an error.
* The pipeline model follows the pipeline cycle by cycle with all its tables (request queue,
  store-buffer entries and their live records, miss registers with their marks, pending ways,
  valid and class bits, the kept tag write and the stall register), and with only the stalls and
  bypasses listed above.

Both check ownership (a line in at most one way, a way claimed by at most one miss register), data
(every load returns the newest bytes that it may see), order (every rule above and the release
order) and freedom from deadlock. Each counterexample becomes a testbench case.

.. Findings, decisions and omissions of each model go here once make model has run.
