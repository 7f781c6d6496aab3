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
Miss registers          8           Line, sectors asked for, way, the load's ID, and the
                                    return-only, stale and kernel-constant marks of an
                                    outstanding load miss.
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
then the request at the head of the queue. A fill beat is chosen only when every beat of its fill is
in the fill FIFO, so the beats of one fill take consecutive slots. A store update is requested at
edge 5 of its store's slot, once the merge is done. The ``INVALIDATE`` command is taken at the edge
that issues its slot, and the APB write completes after that. Fill beats are bounded by the 8 miss
registers and store updates by the store-buffer depth, so the queue head cannot be starved. Edges
are counted from the edge at which the request is accepted.

The request queue holds 2 entries of control and address. Reserved operations and stores with an
empty mask are dropped at accept and never enter it. ``lsu_req_ready`` is high when the queue and
one store-buffer entry can each take a request, whatever its operation. It is a register, ANDed only
with the second stage of the core reset synchronizer. The entry for the next store is chosen one
cycle ahead, together with ready.

The byte mask arrives with the south input delay, and its 128-bit OR is too slow to decide ready or
any enable in the same cycle. Ready is therefore computed as if every accepted store took a queue
entry and its store-buffer entry. The mask check reaches only data, among them the queue count and
the entry's live bit. After a store with an empty mask, ready can be low for one cycle although both
have room.

=====  ===========  ==========================================================================
Edge   Stage        Work
=====  ===========  ==========================================================================
0      Accept       Control and address enter the request queue. A store's data and mask
                    enter a free store-buffer entry in every tile.
1      Tag read     The chosen slot leaves the queue head and the tag macros sample its set.
2      Hit          Parity, tag compare, sector valid, way encode and victim choice finish in
                    the cycle ending here. Valid, class and pseudo-LRU flops and the flash
                    clear update at this edge, and a new tag enters the tag write register. A
                    store is counted by the scope unit. A miss's read enters the outbound
                    queue, and a store's first beat is sent if the queue is empty and the
                    credits for all its beats are held.
3      Data         The eight data macros sample {set, way}, and each tile reads or writes on
                    its own. The tag macro writes the new tag. A fill beat's sectors enter the
                    tiles' fill registers. A miss's read is sent at this edge at the earliest.
4      Return       Each tile's return register captures its sector from its macro or from its
                    fill register, and ``vrf_rsp_valid`` rises.
=====  ===========  ==========================================================================

A load hit accepted at edge 0 into an empty pipeline leaves the queue at edge 1, and its line is
in the return registers at edge 4. The load-hit latency is therefore 4 cycles, against a limit of
5. A hit slot can enter every cycle and delivers 128 B, so with ``vrf_rsp_ready`` held high the
block returns 128 B x 850 MHz = 108.8 GB/s. Every fill beat, store update and acquire takes a slot
that would otherwise carry a hit.

``lsu_req_ready``, ``vrf_rsp_valid``, ``l2_req_valid`` and ``l2_link_up`` come from registers, and
no input port reaches an output port through logic alone. The raw ``vrf_rsp_ready`` enables each
tile's return register and its skid entry. The stall register is the skid entry's valid bit, so the
stall has a whole cycle to reach every stage. While it is set, the arbiter and the tag, data and
return stages hold their slots. At every stalled edge the tag macros read the held set again and the
data macros repeat the held reads, so the data is still on the macro outputs when the stall ends. No
data macro is written at a stalled edge. A tag write that was registered at the edge before still
goes ahead, because its slot has already left the tag stage. A stalled slot changes valid, class,
pseudo-LRU and miss state only at the edge at which it advances. The merge stage, the L2 link, the
fill FIFO, the counters and the accept of new requests keep running during a stall.

Hits and misses
~~~~~~~~~~~~~~~

A load hits when a way of its set holds its tag with good parity, every sector that its byte mask
touches is valid, and no way of the set shows a parity error. A load with an empty mask is a hit
whatever the tag state. It returns its ID with undefined data, counts as a hit, checks no parity,
leaves the pseudo-LRU bits unchanged and uses no miss register, way or L2 request.

Any other load is a miss. It takes a miss register and asks the L2 for every sector it touches, and
its whole return comes from the fill. A load whose tag matches a way with good parity but misses a
sector fetches into that way, with no victim choice and no tag write. On a tag miss the load
chooses a victim way, sets the new class and clears that way's valid bits at edge 2. Its tag is
registered at edge 2 and written into the tag macro at edge 3, so the victim choice does not have
to reach the macro's write pins in the same cycle. The victim is, in this order, a way with a
parity error in this lookup, the lowest-numbered way with no valid sector, or the way that the
pseudo-LRU tree points to. Pending ways are left out of all three choices (rule 6 below). The root
chooses between ways 0 and 1 and ways 2 and 3, and each lower bit between the two ways of its pair.
The tree is followed from its root, and at each node a branch with no eligible way is passed over
for the other. A load hit and a miss that takes a way set the set's tree bits to point away from
the way used. Stores, return-only misses and loads with an empty mask leave them unchanged.

Parity is checked only on ways with a valid sector. Any parity error makes a load miss. If another
way still matches with good parity, the miss fetches into that way, and otherwise the faulty way
is the first choice of victim. A store or a store update still writes the matching way with good
parity. Every faulty way has its valid bits cleared at edge 2, so a line can never live in two
ways. ``PARITY_LOG`` counts once per lookup with an error, saturating at 255, and keeps the set and
the lowest-numbered faulty way of the first error since it was last cleared. ``CLEAR_ERRORS``
clears the whole log, set and way included. ``LOAD_HITS``, ``LOAD_MISSES`` and the parity log are
updated as the slot leaves the data stage, so a stalled slot counts once.

``CLEAR_COUNTERS`` (``COMMAND`` bit 2, from release 1.2) zeroes ``LOAD_HITS`` and ``LOAD_MISSES``
at the core clock edge that ends its one-cycle pulse (``command_clear_counters``). At most one load
leaves the data stage in a cycle. A load that leaves it in the pulse's cycle is counted after the
clear, so its counter restarts at 1 and the other at 0. Loads that left the data stage in earlier
cycles are cleared, and later loads count from there. A parity error in the cycle of a
``CLEAR_ERRORS`` pulse is logged after that clear in the same way, and an acknowledgment error in
the cycle of a ``CLEAR_ERRORS`` pulse is flagged after that clear.

A miss that finds allocation off (``CTRL.NO_ALLOCATE``), another miss register already fetching
its line, or every way of its set pending, becomes return-only. Its fill returns the data and
installs nothing.

Fills
~~~~~

The L2 answers a read with one beat per 64 B half that holds an asked sector, half 0 first. The
beats wait in the fill FIFO until the whole fill is there and then enter the pipeline in
consecutive slots. Every beat looks the tag up again, and the fill installs only if its way still
holds its tag with good parity (rule 7). At a beat's edge 3 each tile that the beat serves loads its
sector into its fill register and, if the fill installs, writes it into its macros. The return
register later takes the sector from the fill register, so the fill bus is free for the next beat.
Valid bits are set and the miss register is freed at edge 2 of the last beat's slot. The load's
return information travels on with the slot, and the return rises after the last beat. The fill
FIFO returns a fill credit for every beat that leaves it.

The fill FIFO holds 4 beats, one for each fill credit. A beat is written at the write pointer and
leaves at the edge at which its slot loads the fill registers (edge 3). The credit for that entry
goes out on ``l2_fill_credit`` from the next edge at the earliest. The beats held, the credits that
the block still owes and the credits on their way to or held by the L2 therefore always add up to 4,
and the L2 sends a beat only against a credit, so a beat never arrives while the FIFO is full. While
the FIFO is not full, the entry at the write pointer holds nothing, so its clock gate is open in
every such cycle with the link up, whether a beat arrives or not. The write pointer moves on only
with a beat. In a cycle without one the free entry loads whatever is on the fill inputs, and nothing
uses it before a beat has been written there. The gate enables thus come from registers only (the
synchronized reset, the link state, the write pointer and the count of beats held), at the cost of
clocking one entry of 516 flops in every cycle while the FIFO has room.

A tile's write data select the FIFO's output, ``fill_data``, only while the data stage holds a
beat for that tile's half (``write_fill`` per tile), and the store-buffer entry otherwise, so a
beat toggles the macro inputs of the two tiles that it serves and leaves the other two at rest. A
beat that installs nothing still selects its tiles. This changes neither what a macro stores nor
what any port carries, since a macro's write data are read only at a write.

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
done. Every accepted store loads the entry chosen for it, in the request stage and in every
slice, and its entry becomes live only if its mask is not empty. A store with an empty mask
therefore leaves the entry free and never enters the queue. It sends nothing and is not counted.

The store rate follows from how long a full-line store holds its entry. Without contention its
first beat is loaded into the link's output register at edge 2 and its second at edge 3, and its
full sectors are written at edge 3, so the entry is last read at edge 3.

* With one entry, the next store can be accepted at edge 3 at the earliest, so back-to-back
  full-line stores run at one every three cycles. ``lsu_req_ready`` is registered, so it must be
  raised one edge early (see *Design review of the L1 data cache*, R19). It is raised early only
  when the entry will certainly retire at the next edge: its cache work ends at the coming
  data-stage edge (its own slot's when every sector that it touches is fully masked, else its
  store-update slot's), no stall holds that edge, and the last beat is going out. A partial store
  or a stall therefore costs cycles.
* With two or more entries, a store can be accepted while the previous one drains, and the link
  becomes the limit. It carries one beat per cycle and a full-line store needs two, so stores run
  at one every two cycles when the L2 returns each request credit in the cycle after its beat. At
  least 4 request credits cover that turnaround, and the link contract grants them.

The block is built with one entry (see `Sizing parameter`_), so as built it takes back-to-back
full-line stores at one every three cycles.

Store-buffer status
~~~~~~~~~~~~~~~~~~~

From release 2.1, ``STATUS`` bit 3 (``STORE_BUFFER_EMPTY``) is 1 when no store-buffer entry was live
in the snapshot cycle (see `APB handshake`_), and 0 when one was. With the built depth of 1 it is
the inverse of the one entry's live bit in that cycle. An entry becomes live at the edge that
accepts a store with a non-empty mask into it. It retires, and stops being live, at the first edge
at which both of the following have happened, at that edge or before it:

* its last write beat is loaded into the link's output register, so that the beat is on
  ``l2_req_*`` in the next cycle;
* its cache work ends, at the data-stage edge of its own slot (edge 3, later under a stall) when no
  sector that it touches is a partial hit, or else at the data-stage edge of its store-update slot.

Since the snapshot register loads at the edge that ends the snapshot cycle, the bit reads 0 for a
store accepted at the capture edge or earlier and retiring at the snapshot edge or later. A store
accepted at the snapshot edge is not seen, and nor is one that retired at the capture edge. A store
with an empty mask never makes the entry live. Loads, fills and the request queue play no part in
the bit, and a store in the queue always has a live entry. Stores whose beats have left but whose
acknowledgments are outstanding are counted by the agent counter in the same snapshot. After a
core reset the bit reads 1. In ``shift`` it has no meaning until the core reset that must follow.
In release 2.0 and earlier, bit 3 reads 0.

Ordering rules, stalls and bypasses
-----------------------------------

The pipeline has exactly the following stalls and bypasses. A new one goes into this list and
into the pipeline model (see `Protocol models`_).

1. At accept, a load or a store with a non-empty mask records which store-buffer entries are
   live. At the head of the queue it waits while one of the recorded entries holds its line, and an
   entry leaves the record when it retires. Acquires and releases record nothing, and younger
   stores never hold a request back. The L2 keeps the order of requests to one line, so a later
   read there sees the store.
2. A load with a non-empty mask issues from the queue head only if a miss register is still free
   after counting the loads with a non-empty mask in the tag stage (between edges 1 and 2). Loads
   past edge 2 already hold their miss register. A load with an empty mask needs none and skips
   the check.
3. The tag pipeline keeps the last two tag writes (set, way and tag). A tag is registered at edge
   2 and written into the macro at the next edge, and a read at that edge returns the old word. A
   lookup that read its set at either of these two edges therefore uses the kept tag of that way
   in place of the macro word, the newer one where both writes name the same set and way. Parity
   is not checked on a bypassed way.
4. A store-update slot looks the tag up again. It writes every merged sector that is still valid
   in the matching way, sector by sector, whatever the state of the store's other sectors. A
   sector that has been invalidated, or a way that no longer holds the line, is not written.
5. A load miss to a line that another miss register is fetching takes its own miss register as a
   return-only fill. It does not wait and allocates no way.
6. A way is pending while a miss register that is not return-only holds it, stale or not, until
   the register is freed at edge 2 of its last fill beat. Victim choice leaves pending ways out, and
   when all four ways of the set are pending the miss is return-only.
7. A fill installs (writes the data macros and sets valid) only if its miss register is neither
   return-only nor stale and its way still holds its tag with good parity, checked on every beat.
   Otherwise it only returns data.
8. A store whose line matches an outstanding miss register marks that register stale at the
   store's edge 2.
9. An acquire takes one slot. At its edge 2 an agent-scope acquire clears the valid bits of every
   line with class 0 and marks stale every outstanding fill that is not a kernel-constant fill. A
   system-scope acquire clears every valid bit and marks every fill stale. A kernel-constant miss
   sets its line's class to 1 when it allocates the line, and a regular fill sets it to 0 when it
   installs, so a class-1 line holds only kernel-constant data. A lookup in any later slot misses
   on the cleared lines.
10. A store is counted at the edge after it leaves the head of the request queue for its slot, and
    the release grant is withheld while such a count is on its way in. The agent counter counts
    every store counted and not yet acknowledged, and the system counter counts the system-scope
    ones among them. A release of either scope waits at the queue head, holding every later
    request, until the agent counter is zero. Because a store is counted only once it leaves the
    head, a release at the head sees exactly the stores ahead of it, including any that still wait
    for credits, and none behind it. Both scopes wait for every store because a reader
    in the same agent can synchronize at system scope, so a system-scope release must also order
    the earlier agent-scope stores. Every system-scope store is also in the agent counter, so the
    system counter is zero whenever the agent counter is. The system counter feeds ``STATUS`` and
    the acknowledgment check. A release does not wait for earlier loads, because the issuing wave
    waits for their data before it sends the release.
11. An acknowledgment carries its store's scope. It decrements the agent counter and, for system
    scope, the system counter. The acknowledgment register, the counter update, the zero detect and
    the grant register form a loop of one cycle. ``lsu_req_ready`` is held low while the agent
    counter is 1,019 or more. With the two queue entries and the registered ready, at most 1,022
    stores are then outstanding, so no counter passes its maximum of 1,023. An acknowledgment that
    finds its counter at zero leaves it at zero and sets ``STATUS.ACK_ERROR``.
12. A fill sets valid at edge 2 of its last beat's slot, so a fill and an acquire never change
    valid bits at the same edge.
13. A fill beat is chosen only when every beat of its fill is in the fill FIFO, so the beats of one
    fill enter the pipeline in consecutive slots. Each beat's sectors enter the fill registers at
    its edge 3, and the return rises after the last beat.

L2 link
-------

The link's contract is given in *Interface of the L1 data cache*, section L2 link contract.

The outbound queue sends the L2 requests in slot order, one a cycle. It holds 8 +
``STORE_BUFFER_DEPTH`` entries, one for every miss register and every store-buffer entry, so it
never fills. An entry holds 44 bits: the request's kind, its 33-bit line address, four sector bits,
the miss register, the scope and the store-buffer entry. A store whose credits are held is sent at edge 2 of its slot when the queue is empty,
and a read at edge 3 at the earliest. A store starts only when the credits cover all its beats.
With a single credit a two-beat store would wait forever, so the L2 must grant at least 2, and the
contract grants at least 4. On a read ``l2_req_half``, ``l2_req_last`` and ``l2_req_scope`` are 0,
and on a write ``l2_req_sectors`` and ``l2_req_mshr`` are 0.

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

============================  ==============  ====================================================
Crossing                      Direction       Method
============================  ==============  ====================================================
``CTRL`` bits                 APB to core     Two-flop synchronizers of static bits.
``COMMAND`` writes            both            Four-phase handshake. A request level crosses to
                                              the core and an acknowledge level back, each
                                              through a two-flop synchronizer.
Core register reads           both            The same handshake, with a snapshot of the
                                              register returned with the acknowledge.
Each reset                    both            Three-flop synchronizer in its own domain and
                                              another in the other domain.
============================  ==============  ====================================================

APB handshake
~~~~~~~~~~~~~

The APB side holds the request level and the core side the acknowledge level. The request word is a
read or command flag and a three-bit field (two bits before release 1.2). The field's lower two
bits name the register for a read, and all three carry the command bits for a write. The word is
loaded at the setup edge, one APB cycle before the request rises, and it has no reset, so a reset
never changes it while the core may sample it. When the core sees the request it captures the word,
takes a snapshot of the addressed status word and raises the acknowledge. The snapshot cycle is the
core cycle after the capture edge, the edge at which the core takes the request word. Every field
of the snapshot shows the block's state in that cycle. The snapshot register loads at the edge that
ends it, the acknowledge rises at the same edge, and the snapshot holds until the next read's
snapshot edge. ``CLEAR_ERRORS`` and ``CLEAR_COUNTERS`` are one-cycle pulses in the cycle after the
snapshot cycle. For ``INVALIDATE`` the core holds ``command_invalidate`` from that cycle until the
request stage issues the invalidate slot (``command_taken``), and only then raises the acknowledge.
A write with several command bits set carries them all out in one handshake. Its clear pulses come
together, no later than the invalidate slot, so loads that leave the data stage between the clear
and the invalidate slot are counted. The APB side completes the access when it sees the acknowledge
and lowers the request, the core lowers the acknowledge once the request has fallen, and a new
request rises only after the acknowledge has fallen.

The handshake returns to zero rather than toggling. A reset sets a toggle to 0, which looks like a
finished transfer whenever the pending toggle value is 0. A level that returns to zero can only be
moved to idle by a reset, so a reset can never complete or start a transfer. Either reset clears
both halves.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Wait states
   * - ``ID``, ``CTRL`` or ``COMMAND`` read, ``CTRL`` write, write to a read-only register,
       unmapped address, core-register access refused during a core reset
     - 0
   * - Core-register read, ``CLEAR_ERRORS`` or ``CLEAR_COUNTERS`` write, ``COMMAND`` write with
       no bit set, ``func`` clocks
     - Exactly 4 (6 APB cycles with the setup phase)
   * - Core-register read, ``CLEAR_ERRORS`` or ``CLEAR_COUNTERS`` write, ``COMMAND`` write with
       no bit set, both clocks at 100 MHz
     - 7 to 11 in simulation, at most 13
   * - ``INVALIDATE`` write
     - As ``CLEAR_ERRORS``, plus the wait for the invalidate slot

Each two-flop synchronizer passes a level change at the second or third edge of its clock after
the change. With both clocks at 100 MHz a handshake takes 7 wait states when the acknowledge of the
access before has already fallen on the APB side, and one more for each of its two crossings that
takes three edges. Right after another core access the request rises only once that access's
acknowledge has fallen, which takes two more cycles and two more crossings, so the worst case is
7 + 2 + 4 = 13. In ``func`` the core answers within 6 ns of the request's edge, well clear of the
next ``apb_clk`` edge, so the count there is exact.

Resets
~~~~~~

Each reset is asserted asynchronously and acts synchronously, because the kit's scan flops have no
asynchronous reset. It is synchronized by three flops in its own domain and by three more in the
other domain. The first stage drives only the second. ``lsu_req_ready`` is forced low from the
second stage, one cycle before the logic is reset from the third, so no request is accepted into
logic that is entering reset and no output follows a stage that may be metastable. The
synchronized reset is part of every clock gate's enable, so flops behind a gate are clocked in
reset and a control flop behind a gate is reset too. Data-only registers may go without reset,
and are read only under a valid bit or a count that the reset clears. Every control register has
a reset. ``vrf_rsp_id`` and
the narrow L2 request fields (``l2_req_op``, ``l2_req_sectors``, ``l2_req_mshr``, ``l2_req_half``,
``l2_req_last`` and ``l2_req_scope``) are reset as well, so no control output is unknown after
reset.

No port accepts a transfer while the logic behind it is in reset. ``lsu_req_ready`` and
``vrf_rsp_valid`` are low during a core reset, the block ignores inbound L2 traffic while
``l2_link_up`` is low, and ``apb_pready`` stays low during an APB reset.

A core reset alone clears the cache, the queues, the store buffer, the miss registers, the
counters, ``ACK_ERROR``, the parity log and the link state, and every line is invalid afterwards.
``l2_link_up`` falls and the L2 follows its contract. ``CTRL`` keeps its value. The APB side sees
the core reset through its synchronizer about 3 APB cycles late. Both halves of every handshake are
cleared, and a core-register access in flight completes with ``apb_pslverr`` unless its acknowledge
reached the APB side first. Once the logic leaves reset, ``lsu_req_ready`` stays low for 3 more
cycles while the configuration synchronizers refill. In simulation it rose 7 cycles after
``core_rst_n`` rose, within the 8 cycles that *Interface of the L1 data cache* gives.

An APB reset alone returns ``CTRL`` to 0 at the first ``apb_clk`` edge at which the synchronized
APB reset is asserted, and the core sees 0 within 3 core cycles of that edge. Both halves of every
handshake are cleared, so a command or snapshot in flight is dropped and none is created. The cache
and the core's traffic are not touched. An APB access whose setup phase falls inside the APB reset,
up to the third ``apb_clk`` edge after ``apb_rst_n`` rises, is taken once the logic leaves reset
and completes then. A ``COMMAND`` read returns 0 without error, even during a core reset, and a
write to a read-only register completes without error and has no effect. The port values during
each reset are listed in *Interface of the L1 data cache*, section Resets.

Each reset must stay low for at least 8 ``core_clk`` cycles and 5 ``apb_clk`` cycles, whichever is
longer. That is 50 ns in ``func`` (5 x 10 ns is longer than 8 x 1.176 ns) and 80 ns in ``shift``
(8 x 10 ns). The design relies on less, and the specified lengths cover both of the following
limits with margin:

* A core reset must last longer than about 4 APB cycles and one core cycle. The APB side needs up
  to 4 cycles to see the reset through its three-stage synchronizer and clear its half of the
  handshake, and that must happen before the core half leaves reset. In ``func`` this is about
  41 ns. In simulation a core reset of 35 ns failed and one of 41 ns passed.
* An APB reset must last longer than about 5 core cycles, so that the core sees it and clears its
  half of the handshake before the APB side leaves reset. It must also last long enough for the
  APB side to lower its request (up to 4 APB cycles) before the core half leaves reset, about 3
  core cycles after ``apb_rst_n`` rises, or the core could capture the held word again. In
  ``func`` this is about 37 ns.

Scan and clock gating
---------------------

Every flop is a scan flop. The flow stitches 16 chains of at most 1,200 flops once the cells are
placed globally. Chain 15 holds the ``apb_clk`` flops and chains 0 to 14 the ``core_clk`` flops, so
no chain crosses clocks. In release 2.0 the layout holds 11,017 flops, 74 of them spares, which
give 731 flops to each core chain and 52 to chain 15. Release 3.0 holds 10,998, with 730 flops in
each core chain but the last (726). The 13,389 flops of depth 3 with the spares would stay below
900 a chain. Each scan flop inverts, since the kit's scan flop has only an inverted output, so a
chain with an odd number of flops inverts from ``scan_in`` to ``scan_out``. In releases 1.2 to
2.1 every chain but chain 15 inverts, and in release 3.0 none does.

The ``core_clk`` flops are grouped by the clock net at their pins. Each gated net is the output of
one ``l1d_clock_gate``, and the remaining flops hang on ``core_clk`` itself. A link between two
groups is a hold path between branches of the clock tree, so each group is threaded as one piece,
in columns from west to east, and the groups follow one another by the x position of their centers.
The flow then cuts this sequence into 15 chains of equal length. Only the joints between groups
link different clock nets, 50 for the 51 clock nets of the built depth in release 3.0 (33 for 34
up to release 2.1, before the request queue and the miss registers had gates), and a chain end that must
move away from a synchronizer can add two more. In run rtl-freeze, which cut the chains by
placement alone, 6,337 of the 10,924 links joined different clock nets.

Each ``scan_out`` is driven by an AND of the chain's last flop and ``scan_en`` (an ``AND2x2`` of
the flops' threshold voltage, ``scan_out_gate_N``). The port is then low whenever ``scan_en`` is
low, which the testbench checks in every cycle of functional operation. The scan shift simulation
also drops ``scan_en`` between shift edges and checks that every ``scan_out`` falls. No chain ends
on the first stage of a synchronizer, so that no possibly metastable value reaches an output, even
through the gate.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. ``scan_en`` changes only while the
clocks are stopped or run at the shift rate. Every output can toggle during shift, so the
neighbors must be in test mode while ``scan_en`` is 1, and a core reset must follow shift before
functional traffic. ``func`` holds ``scan_en`` at 0 by case analysis. ``shift`` leaves it free and
times it as a ``core_clk`` input, so its tree to every scan-enable pin, clock gate and
``scan_out`` gate is checked for setup and hold at 100 MHz, and the flow repairs hold on those
paths as on the chains. Its paths to the ``apb_clk`` flops are timed with both clocks in phase.

In ``shift`` the scan ports on the west edge have the budget below, 45% of the shift period as on
the APB, with no hold delay outside. A path from ``scan_en`` through a ``scan_out`` gate then has
the 0.97 ns that the two budgets leave, so each gate is placed at its port.

==============================  ===============  ==============
Ports                           External delay   Left inside
==============================  ===============  ==============
``scan_en``, ``scan_in``,       4.5 ns           5.47 ns
``scan_out``
==============================  ===============  ==============

Clock gates are the kit's ICG cells behind ``l1d_clock_gate``, with their test enable on
``scan_en``. They gate the macro clocks, the store-buffer entries, the fill FIFO, the L2 request
data register, the return, merge and skid registers, the valid flops by set group and, from
release 3.0, each entry of the outbound request queue and the fields of each miss status register.
A queue entry's gate opens when a load or store slot writes the queue's tail and a miss register's
gate when a load slot writes the next free register, hits included, since the hit is known too
late for a gate enable. The valid and stale bits of the miss registers stay on the free clock,
since flash clears and stores write them.

A gate sits early in the clock tree, about 285 ps ahead of the mean register arrival in run
rtl-freeze, and its enable must settle 69 ps before the gate's clock edge. An enable that comes from
an input port therefore has much less time than a register input behind the same port. In run
rtl-freeze the fill FIFO's enables, then driven by ``l2_fill_valid``, missed setup by 64.4 ps, and
they now come from registers only (see `Fills`_). The enables of the return and skid registers
still come from ``vrf_rsp_ready`` and those of the store-buffer entries from ``lsu_req_valid`` and
``lsu_req_op``. They met setup in that run with 4.7 ps and 90.6 ps of slack at the worst tile.
Every other gate enable comes from registers.

Clock trees
-----------

``core_clk`` reaches about 10,950 sinks (10,956 after the tree in trial t30c): the registers, the
clock pins of the ten macros through their own gates, and the clock gates. The block is a strip of 384 um with the clock pin on the west
edge, 28.6 um above the south edge, so the east end lies about 370 um of wire from the pin
whatever the tree. The tree is built so that every register sees the same sequence of cells and
nearly the same wire from the pin, and every macro one cell fewer. It is built by ``flow/cts.tcl``, which finds the gates, the registers
and the macros by query.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Level
     - Cell
     - Placement and load
   * - Trunk
     - 2 x ``BUFx16f``
     - From the clock pin to the core's center, one repeater at the pin and one every 110 um.
       From release 3.0 two more stand beside the first as a designed delay.
   * - H-tree, levels 1 and 2
     - ``BUFx16f``
     - On the strip's center line. The top driver sits at the core's center and feeds the
       drivers at the centers of the two halves, each of which feeds its two quarters.
   * - H-tree, levels 3 to 5
     - ``BUFx12f``
     - The same halving down to 16 column taps, each at the middle of a 24 um column, so every
       tap sits at the same wire length from the top.
   * - Bottom
     - ``BUFx8``
     - At the center of an equal share of a column's leaf drivers, at most ten on each. The
       macros' gates hang on the column tap itself.
   * - Leaf driver
     - ``ICGx4`` or ``BUFx4``
     - A clock gate or a leaf buffer at the center of its group of at most 28 sinks within a
       box of 28 um half-perimeter (16 within 20 um up to release 2.1).

Every register is therefore nine cells from the pin (eleven from release 3.0, with the trunk's
designed delay) and every macro one fewer, until the routed ECO stage delays early port registers
(below). A clock gate of the RTL drives up to 576 registers spread over as much as 270 um
of the strip, so the flow splits it after placement: the gate's sinks are cut at the median of the
longer side until each group is small and compact enough, and every group gets its own copy of the
gate, with the same enable and test enable, placed at the group's center. The free registers are
grouped the same way, each group behind a leaf buffer. Gated and free registers then sit at the
same depth, one leaf driver below the tree, and a gate's clock runs only one leaf stage ahead of its
registers' clock (about 40 ps with groups of 16 in run tree-dev), which leaves its enable nearly the
whole cycle. Each gate copy draws its clock pin's power in every cycle and puts 2.27 fF on the
tree, so release 3.0 makes the groups larger, 28 sinks within 28 um, for about a third fewer
copies and leaf buffers. Each macro's clock pin is the only sink of its gate, which is
placed at the pin. From release 3.0 the macros' gates hang on the column taps rather than on a
bottom buffer, so the macros are clocked one bottom-buffer stage before the registers. The macros
need 50 ps of hold time on their inputs, which took about 1,180 delay cells on the data macros'
write-data inputs in release 2.1, and the paths out of the macros gain the same time. The paths
into the macros and the gates' enables lose it, and they must meet setup at SS with it.

From release 3.0 the trunk and H-tree nets carry a non-default rule of three times the minimum
spacing on M4 to M7, so that the signal wires that the router lays beside them cannot move the
tree's arrival. In trials t30b to t30d, without the rule, the first trunk net carried 17.3 to
25.2 fF on one and the same route. On trial t30e's detailed route the rule made the tree about
40 ps earlier at SS and 25 ps at FF, too early for release 1.2's means, so the trunk also carries
a designed delay: two more repeaters beside the first one, each a cell stage on a short wire.

The last stage trims the rest by flavors above the column taps, where a change moves every
``core_clk`` sink, macros and registers, alike. Each of the four trunk cells may be LVT, RVT or
SLVT, and each H-tree level as a whole LVT or SLVT. One cell's flavor moves the port registers'
mean 2.5 to 6.6 times as much at SS as at FF, so a single cell leaves an error that is late at SS
and early at FF or the reverse, and a mix of slower and faster cells reaches points between. The
stage measures each knob alone on the routed parasitics, ranks all 2,592 combinations by the sums
of their effects, measures the best eight and keeps the nearest to the targets (of those within
0.2 ps of it, the one with the fewest cells changed). On trial t30g's detailed route the sums
predicted each measured combination within 0.1 ps, and the choice landed 2.2 ps from the targets,
where the trunk repeaters' pair alone came no nearer than 4.8 ps.

The flow estimates clock wires with the resistance of M5 (19.3 ohm/um), the slowest of the clock
layers M4 to M7. On one path of run tree-dev at the slow corner, to a fill FIFO register near the
east end, the levels took the following delays, each with the wire into it.

==========================  =========  ==========
Level                       Wire       Delay
==========================  =========  ==========
Clock pin                   to pin     10 ps
Trunk repeater at the pin   short      28 ps
Trunk repeater              110 um     61 ps
H-tree top                  80 um      56 ps
H-tree level 2              96 um      63 ps
H-tree levels 3 and 4       48, 24 um  32, 27 ps
Column tap                  12 um      30 ps
Bottom buffer               up to 47   53 ps
Leaf driver (gate copy)     short      40 ps
==========================  =========  ==========

That is 398 ps. The long wires of the trunk and the upper H-tree cost about 0.5 ps/um with their
repeaters, and a lightly loaded stage 25 to 35 ps. The spread between sinks comes from unequal
loads and from the legalizer's moves of tree buffers that fall on macros, not from the topology.

``apb_clk`` reaches 50 registers in the west end and is built by the stock tree builder with two
levels of ``BUFx8``.

On the routed block the tree clocks some port registers (registers that meet a data port
or ``core_rst_n`` through logic) more than 45 ps before the mean arrival of all port registers of
``core_clk`` at the slow corner, among them the core reset synchronizer. The second and third
rounds of the routed ECO stage (``flow/eco.tcl``) put up to three ``BUFx2`` in front of the
clock pins of each such group on one leaf net, until the group's mean lies within 20 ps of the
mean. Those sinks are then ten to twelve cells from the pin, and one ``BUFx2`` drives at most 16
clock pins. Each round then repairs hold at SS and FF on every path, scan inputs included, since
a delayed register needs more hold on its inputs, repairs setup, and routes the changed nets. The
mean is taken again in each round, and the limit of 5% of the period (58.8 ps) applies to each
port register at every corner on the final database. A register that arrives late cannot be
moved this way. On the final database of trial eco-trial the port registers lie within 48.7 ps
of the mean at SS, 38.7 ps at TT and 33.5 ps at FF, against 67.4, 53.8 and 48.2 ps in release 1.0
without the delay.

The core reset synchronizer's first stage can be delayed apart from the second, which takes at
most 60 ps from the 1,176 ps that the second stage's flop has to resolve; ``core_rst_n`` is
asynchronous, so the delay gains nothing on its input, and it is made only to keep the first
stage within the port-register limit.

Clock figures
~~~~~~~~~~~~~

Insertion at the slow corner, from the placement estimate after the tree was built
(``report_clock_arrivals`` in ``flow/clock_arrival.tcl``).

=========================  ======  ======  ======  ====================
Sinks                      Min     Mean    Max     Worst from the mean
=========================  ======  ======  ======  ====================
All ``core_clk`` sinks     365 ps  401 ps  436 ps  36 ps
Port registers             375 ps  400 ps  419 ps  25 ps
=========================  ======  ======  ======  ====================

These figures are from run tree-dev on the placed database of run rtl-freeze. The routed figures
at each corner come from ``scripts/clock_report.tcl`` and are recorded in the run records.

A top that integrated release 1.2 balanced its registers to that release's mean clock arrival at
the port registers. From release 2.0 on, the mean arrival at the port registers of each clock must
stay within 5 ps of release 1.2's at SS, TT and FF, as the sign-off measures it (with the
``BUFx2`` that the constraints put on each clock pin). Where a release cannot, its integration
notes tell the top to rebalance and give the new figures.

=======  ==============  =============
Corner   ``core_clk``    ``apb_clk``
=======  ==============  =============
SS       375.1 ps        76.8 ps
TT       289.3 ps        55.4 ps
FF       240.1 ps        43.2 ps
=======  ==============  =============

Spare cells
-----------

From release 2.0 the layout carries spare cells, so that a fix after tape-out can be made in the
metal masks alone. They are the one exception to the rule that every cell serves the function.
A spare's inputs are tied and its output is open until a metal-only ECO wires it in, and such an
ECO adds, removes, moves and resizes no cell. The spares serve fixes of a few gates and one or two
registers, such as a status bit or a corrected condition. A change of ECO 1's size (276 gates)
needs a new base.

The spares stand in 37 clusters of 17 spare cells and 2 tie cells, 703 cells in all, 1.3% of the
55,066 standard cells other than taps and fill in trial t20a's final netlist. The flow
places the clusters on a grid in each channel of rows between the macro columns, as few per
channel as keep every row within 26 um (Manhattan) of a cluster's center, which leaves 4 um of the
30 um rule for the spread of a legalized cluster. The grid is 2 by 3 clusters in each of the five
channels of rows of 39.5 by 94.2 um (pitches of about 20 and 31 um, 25.6 um to the farthest row
point), 1 by 3 in the west end (12 um wide) and 1 by 4 in the east end (23.5 um wide). A pitch of 25
by 30 um would have given 2 by 4 clusters a channel, 49 in all, because the macro columns cut the
core into channels narrower than two pitches.

======================  =====  ================================================================
Cell                    Count  Use
======================  =====  ================================================================
``SDFHx1`` (LVT)        2      A register, on ``core_clk`` (``apb_clk`` in the cluster nearest
                               the APB registers) and on a scan chain
``HB1xp67`` (RVT)       1      Short hold delay, 17 ps at FF
``HB4xp67`` (RVT)       1      Long hold delay, 41 ps at FF
``INVx1``, ``INVx2``    2      Inverters
``BUFx2``, ``BUFx4``    2      Buffers, the x4 for a long wire
``NAND2x1``             2
``NOR2x1``              2
``AND2x2``              1
``OR2x2``               1
``AOI22x1``             1
``OAI22x1``             1
``XOR2x1``              1
``TIELOx1``             2      Ties for the cluster's 30 spare inputs, 15 each
======================  =====  ================================================================

The logic spares are LVT cells, and the delay cells are the RVT ones that the flow's hold repair
uses, because a metal-only change cannot add the delay that a new path between distant leaves of
the clock tree can need. A spare is named ``spare_cNN_TYPE_K``: cluster ``NN``, cell type ``TYPE``
without the library suffix, and index ``K`` in the cluster.

The flow inserts the clusters after global placement and before scan stitching, and legalizes them
with the rest of the cells. The spare flops hang on the clock root before the tree is built, so the
tree takes them as ungated sinks. They are stitched into the chains like every other flop, so their
shift links get the flow's hold repair, and a used spare flop keeps its links and changes only its
``D`` and its output's loads. Their ``D`` is tied low. They carry no dont_touch, which would stop
the tree builder. The APB cluster is the one nearest the middle of the cells on ``apb_clk`` at
global placement. The flow records it in the database as the block property ``spare_apb_cluster``,
because legalization and repair move those cells afterwards. The logic spares, the ties and the tie
nets are dont_touch, so repair neither uses nor removes them, and an ECO clears it on the spares
that it uses.

An ECO writes the list of the spares it uses (``flow/spares_used.txt``, empty in release 2.0). The
spares check (``make check-spares``) counts the spares by type and cluster and checks that every
cell other than a macro, taps and fill included, lies within 30 um of a cluster's center. Every
spare flop must sit on a chain, with ``SE`` on ``scan_en``, and be clocked from its clock port
through nothing but buffers and pairs of inverters. The flops on ``apb_clk`` must be those of the
recorded APB cluster, and a database without the record fails. For every spare that is not on the
list, the check requires each logic input and each flop's ``D`` to be tied to a tie cell of its own
cluster with no more loads than the table gives, no output loaded but a flop's chain link, and
dont_touch on the logic spares, ties and tie nets. It also checks that every listed spare is changed
and, for a logic spare, free of dont_touch.

``spares.csv`` among the hand-off views gives each spare's instance, cell, place and clock net.

ECO 2 (release 2.1, `Store-buffer status`_) adds the term that sets ``STATUS`` bit 3 to the
snapshot register's existing data input, which reads 0 there for ``STATUS``. The term is the
product of the snapshot's load condition, the ``STATUS`` field select and the entry's inverted live
bit, which the entry's flop drives at its ``QN`` pin. In run release-2.1 it takes 7 spares and no
flop, so the bit passes no register on its way and is sampled in the snapshot cycle with every
other field. The OR
gate, NAND2 and NOR2 stand in cluster 01 beside the snapshot register, the AND2 in cluster 04, and
three BUFx4 of clusters 15, 09 and 06 carry the live bit about 220 um (Manhattan) from the control
column across three macro columns. The first buffer stands beside the entry's flop, so the flop's
own net gains only one pin, and no buffer drives more than 60 um, the largest gap between
clusters of neighboring channels across two macro columns being 57.3 um. The change rewires 19 nets
and adds, removes, moves and resizes no cell.

Floorplan
---------

The die is a strip of 385.776 by 96.390 um (4:1), with a core of 383.616 by 94.230 um, between
the LSU on the south edge and the VRF on the north edge. The L2 link enters on the east edge, and
the APB, clocks, resets and scan on the west edge. From west to east the strip holds the following
regions. The x ranges are measured from the core's west edge.

===================  =======  ==========  ===============================================
Region               Width    x (um)      Contents
===================  =======  ==========  ===============================================
West end             12 um    0 to 12     Clock and reset entry, synchronizers, APB
                                          registers, scan ports.
Tile for sector 0    77 um    12 to 89    Two data macros facing a logic channel.
Tile for sector 2    77 um    89 to 166   As tile 0.
Control column       40 um    166 to 206  Request stage, both tag macros stacked, valid,
                                          class and pseudo-LRU flops, miss registers.
Tile for sector 1    77 um    206 to 283  As tile 0.
Tile for sector 3    77 um    283 to 360  As tile 0.
East end             23.6 um  360 to 384  L2 link registers, fill FIFO, credit counters,
                                          scope unit.
===================  =======  ==========  ===============================================

The placement holds the ``apb_clk`` registers within 8 um of the core's west edge, where their
clock pin and ports are. Timing-driven placement alone moved them up to 42 um east in trial t30a,
which after the tree gave a mean clock arrival 23 ps later at SS than release 2.1's.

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
bands of rows about 5.1 um high above and below them.

Routing across the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fill and write-through bit crosses the two eastern macro columns, whatever the tile order.
That is 512 bits of fill data, 512 bits of store data, 64 mask bits and about 100 address and
control wires, about 1,190 in all, and the clock, scan and reset wires come on top. Over an 84 um
macro only M6 runs horizontally. The bands above and below the macro columns are therefore kept
free of cells, and the only M6 power metal over a macro column is the band pairs and the two
feed-row bundles of the power grid. A vertical cut through a macro column then offers the
following tracks, counted with the kit's 0.072 um spacing beside a power strap.

=====  ==============================  =========  ========
Layer  Free height                     Pitch      Tracks
=====  ==============================  =========  ========
M6     86.5 um (94.2 um less two       0.064 um   1,351
       bundles and two band pairs)
M4     10.2 um (two bands of 5.1 um)   0.048 um   212
M2     10.2 um (two bands of 5.1 um)   0.036 um   245
=====  ==============================  =========  ========

The global route keeps a reserve of 10% of the tracks on M6 and M7, 25% on M4 and M5, 30% on M3
and 50% on M2. With it the cut offers about 1,500 tracks, so the budget is tight, and only the
global route decides it. The global route stage prints the routed crossings
against the tracks of every cut. In run grid-2pair, the column at x 265 to 303 um (die
coordinates) carried 1,151 nets on M6 and 1,478 on all layers with no overflow, and in run
grid-3pair, whose bundles had three pairs, the route overflowed by 73 at the edges of the bundles
over that column.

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

The grid has M1 and M2 rails and straps on M5, M6 and M7. M7 is vertical and costs no
horizontal track, so it carries most of the grid's metal. Signal routing uses M2 to M7, and
nothing is drawn on M8, M9, V7 or V8. Positions below are die coordinates, and the straps end
within 5.4 um of the core's edges.

=======  ============================================  ============  ==========================
Layer    Straps                                        Width         Position
=======  ============================================  ============  ==========================
M1, M2   Rails along every row                         0.018 um      On the rows' edges
M5       One strap under the east edge of each M7      0.12 um       VSS x = 2.43 + 5.4i, VDD
         strap, over the macros too                                  2.7 um further east
M6       Band pairs, one in each band                  0.288 um      VSS at y 2.97 and 92.08,
                                                                     VDD 0.79 um higher
M6       Logic pairs, outside the macro columns        0.288 um      VSS at y 14.11, 36.38,
                                                                     47.52, 58.66 and 80.94,
                                                                     VDD 0.79 um higher
M6       Feed-row bundles, two pairs on each feed      0.544 um,     y 22.34 to 25.12 and
         row over the full width, VSS and VDD in turn  0.2 um apart  72.34 to 75.12
         from the south
M7       One VSS and one VDD strap every 5.4 um        0.544 um      VSS x = 2.01 + 5.4i, VDD
                                                                     2.7 um further east
=======  ============================================  ============  ==========================

The supply enters at an array of feed points on M7 with a pitch of 50 um for each rail. VDD feed
points lie at x = 25 + 50i and y = 24 + 50j um from the die's south-west corner, and VSS feed points
25 um further east, so VDD has 16 points and VSS 14. Each is snapped to the nearest M7 strap of
its net. Every column of the array then has two feed rows (y = 24 and 74 um), and each feed row
has its bundle.

The macros connect by their M4 pins to the M5 straps above them, and the M5 straps reach M7
through vias where the band pairs and the bundles cross them. Seven of the 15 feed columns land
on M7 straps over a macro: six over data macros (VDD at x 26.6, 75.2 and 275.0 um, VSS at 99.5,
299.3 and 347.9 um) and one over a tag macro (VDD at 172.4 um). Without the bundles
those straps met M6 only in the bands, so the logic beside them drew its current through the
band pairs, and the first routed run (closure-2) read 12.2% of static drop on VDD and 13.6% on
VSS against the 3% limit. Between the bundles, a data macro's middle is fed through its M5
straps alone, so the worst VDD point lies on a data macro.

=============================  ==========  ==========  ============================================
Grid                           VDD         VSS         Run
=============================  ==========  ==========  ============================================
Band pairs only over the       12.2%       14.0%       release-1, sign-off power and IR checks on
macro columns                                          its routed database (47.5 mW)
Two-pair feed-row bundles      1.97%       2.78%       The same database with the grid redrawn by
                                                       the power grid stage, the same checks
                                                       (47.4 mW)
=============================  ==========  ==========  ============================================

The second row is not a layout, because the redrawn straps overlap signal wires, and the figure
of a full run with the bundles is still to come. VSS has fewer feed points, and its worst point
lies at the west end, 38 um from the nearest VSS feed column. If the margin shrinks, the M5 straps
over the macros can widen up to 0.408 um at no horizontal track. A second set of M7 straps
lowered the estimated drop by less than a tenth of what the bundles did, so M7 keeps its pitch.
The drop is an estimate, because it rests on abstract SRAMs with the specified power (3.5 mW
for each data macro and 1.0 mW for each tag macro).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze so that cells, taps and macros fill 52% of the core at the
start of placement, with the netlist after the scan swap and before any cell that layout adds.
The taps follow the core's area (one per well every 25 um of row), so they are counted as a share
of the core.

==================================================  ===========
Item                                                Area (um2)
==================================================  ===========
41,532 cells after the scan swap                    6,836.1
8 data macros (16.72 x 84 um) and 2 tag macros      11,704.0
(8.36 x 28 um)
Taps, 0.70% of the core                             252.0
Core needed at 52%: 18,540.1 / (0.52 - 0.0070)      36,139
==================================================  ===========

A die of 4:1 with a 1.08 um margin on every side needs a core width of 4H + 6.48 um for a core
height of H, so H = 94.25 um. Rounded down to 349 rows of 0.27 um and to 7,104 sites of 0.054 um,
the core is 383.616 by 94.230 um (36,148 um2) and the die 385.776 by 96.390 um. The placed
utilization at the start is then 51.99% (run rtl-freeze, database ``4_scan``). The tile and
control widths stay as planned, and the east end takes the 23.6 um that remain.

Clock trees, timing repair and hold cells come on top. The macros' 50 ps hold time holds at the
fast corner too, because their views are typical only, so most flop-driven macro inputs need a
delay cell, and so do scan links between flops on different branches of the clock tree. The
utilization at the end of the flow is given by the sign-off run.

The timing, shift-hold and global-route stages add these delay cells in rounds. In each round
every endpoint under the 5 ps hold margin gets one of the four ASAP7 hold buffers (``HB1xp67`` to
``HB4xp67``): the shortest whose delay at the fast corner covers its deficit, or a shorter one
where the setup slack cannot carry the longer one's delay at the slow corner. Endpoints on one
net whose pins lie within 20 um (half perimeter) share one cell, so an input port's buffer that
feeds four fill FIFO entries side by side gets one chain instead of four. From the same clock
trees, the timing stage of run closure-9 added 3,761 delay cells where that of run closure-6, with
one ``HB1xp67`` per endpoint and round, had added 7,789, at the same setup slack (+11.3 ps at SS)
and a hold slack of +3.8 ps against +3.3 ps.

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

The external delays count from the mean clock arrival at the port registers. A register that the
tree clocks away from the mean, together with the 5% derate, has less. With the placement figures
of run tree-dev (port registers at 375 to 419 ps at SS, mean 400 ps), an input captured at
0.95 x 375 = 356 ps loses 45 ps and an output launched at 1.05 x 419 = 440 ps loses 39 ps, which
leaves 626 ps south, 566 ps north and 456 ps east for an input. The minimum external delay is 0 on
every edge. An input path inside the block must therefore be longer than the late spread and
derate of its register's clock, the 8 ps hold uncertainty and the flop's hold time, about 60 ps
at SS, and the timing stage adds delay cells where it is not.

Sizing parameter
----------------

``STORE_BUFFER_DEPTH`` (1 to 3) is the parameter of ``l1d`` that moves area most. An entry holds a
sector of data and mask in each of four tiles (4 x 288 = 1,152 flops) plus its address and state in
the request stage. The figures below are from the first synthesis of the final RTL, flat at the
slow corner with LVT, RVT and SLVT cells, made by ``make synth STORE_BUFFER_DEPTH=N``.

=====  ========  =======  ================================
Depth  Cells     Flops    Back-to-back full-line stores
=====  ========  =======  ================================
1      43,852    10,895   One every three cycles
2      52,990    12,132   One every two cycles
3      65,201    13,389   One every two cycles
=====  ========  =======  ================================

Depth 1 lies nearest the target of about 48,000 cells, so it is the built depth and the default of both
``l1d`` and the flow. The hold cells that layout adds come on top (see `Outline and utilization`_).

The planned size was an estimate of 48,000 cells. At RTL freeze (commit 9a7f6ad) the depth-1
netlist had 41,532 cells. Each of two later changes alone moved it little: the synthesis that keeps every
register's name gave 41,118 cells, and the register-only fill FIFO gate enable 42,638. Together
(commit 2cc70ae) they give 44,962 cells with 10,943 flops. The difference between these figures
is not explained yet, beyond ABC's mapping, which moved by about 800 cells for a one-gate variant
of the enable. Layout then adds cells, counted on the timing-stage database of run closure-int.

The RTL changed once more after freeze, for release 2.0: it takes in ECO 1's ``CLEAR_COUNTERS``
(``COMMAND`` bit 2), because release 1.2 released that change as an ECO on release 1.1's layout
(review row R54) and the new base must carry it. In trial t20a the sign-off counts 42,159 cells
in its netlist, with 10,943 flops, as it did for ECO 1's patched copy. The drop of about 2,800
cells against commit 2cc70ae was not examined beyond ABC's mapping.

For release 3.0 the RTL takes in ECO 2's ``STORE_BUFFER_EMPTY`` (``STATUS`` bit 3, see
`Store-buffer status`_), because release 2.1 released that change as an ECO on release 2.0's
layout (review rows R69 to R71) and the new base must carry it; the bench case that ECO 2 added
(``test=store_buffer``) is part of the bench. Any further RTL change of release 3.0 is a power
change, listed below with the power report that gives its reason. Each takes a share of release
2.1's standard-cell power on the sustained workload, as broken down in the record of release 2.1's
power in the project's runs, and none changes a value that the interface defines.

=====================================================  ===================================
Change                                                 Share in release 2.1's report
=====================================================  ===================================
Outbound request queue entries and miss status         788 free-running flops, 0.68 mW at
registers each behind a clock gate, opened only for    their clock pins and 0.82 mW in all
the slot that writes the entry
Fill data selected per tile, only in the tiles that    0.50 mW on the macros' write-data nets
a beat serves
=====================================================  ===================================

A third change, the FIFO's output held at 0 while the FIFO is empty, was tried in trials t30c and
t30d and taken out again, because the routed trials showed no saving from it: the copies of
``fill_data`` drew as much with it as without (record of the release 3.0 trials).

===============================================  =======
Cells after the timing stage, run closure-int    Count
===============================================  =======
Synthesized netlist with scan flops              44,962
Buffers and resized logic from repair            3,901
Clock gate copies, leaf and tree buffers         1,445
Hold delay cells                                 7,840
Tap cells                                        5,761
Macros                                           10
===============================================  =======

From release 2.0 the layout also holds the 703 cells of the spare clusters (see `Spare cells`_),
which serve no function until a metal-only ECO wires them in.

As built, the block takes back-to-back full-line stores at one every three cycles. At depth 2 or
more the rate is one every two cycles, when the L2 returns each request credit in the cycle after
its beat.

Power and IR drop
-----------------

IR drop is judged at the typical corner on the power of the sustained workload, with 3.5 mW per
``fakeram_256x128`` and 1.0 mW per ``fakeregfile_64x64``, 30 mW for the ten macros. The limit is
3% static drop per rail. The IR figures are estimates, because the macros are abstract views.

The sign-off adds the specified power of each macro to whatever its Liberty view gives from
activity. The kit's views carry placeholder internal power (1.345 pJ per clock edge, about 2.3 mW
for a data macro read every cycle), which would count the macros twice. The build therefore writes
run-time copies of the two Liberty files with power removed and timing unchanged, and the sign-off
configuration names those copies. Each macro then counts exactly its specified power. The
sign-off's macro figure still lies about 0.07 mW above the 30 mW, because the switching power of the
nets that the macros' outputs drive is booked to the macros as their drivers. That power is the
standard cells' load, so the standard-cell power is the total less 30 mW.

From release 3.0 the sign-off power, the total at the typical corner on the sustained workload,
must be at most 44.5 mW, 1.7 mW less than release 2.1's 46.20 mW. The GPU carries 120 such caches,
so that saving counts 120 times. The macros' 30 mW is fixed, so the standard cells, with the
0.07 mW on the macros' output nets, may draw at most 14.5 mW. ``make power-breakdown`` breaks any
sign-off run's power down by group, by unit, by threshold voltage and by net.

The power changes of release 3.0 are made where release 2.1's breakdown (run release-2.1, in the
record of release 2.1's power) shows the share that they take. The savings below are the estimates
from that breakdown, before any trial.

=====================================================  ===========  ===============
Change                                                 Share        Expected saving
=====================================================  ===========  ===============
Request queue entries and miss registers behind        0.82 mW      about 0.6 mW
clock gates (the tail entry and the next free
register still open in most load and store slots)
Fill data selected only in the tiles that a beat       0.50 mW      about 0.25 mW
serves (the macros' write-data nets)
Clock-gate copies and leaf groups of up to 28          2.06 mW      about 0.5 mW
Macros clocked one bottom-buffer stage early (the      0.38 mW      about 0.15 mW
hold delay cells on the macros' write-data inputs)
=====================================================  ===========  ===============

On the routed layout of trial t30b the sign-off reads 44.311 mW, 1.885 mW below release 2.1, with
the clock tree (0.75 mW), the registers' clock pins (0.64 mW) and the hold delay cells (0.27 mW)
giving most of the saving (record of the release 3.0 trials).

Two more levers were measured and not taken, because their shares are too small: hold delay
cells on scan inputs, which chains ordered by the tree's leaf groups would remove, draw 0.03 mW,
and the LVT cells' leakage at the typical corner is 0.05 mW.

Protocol models
---------------

The ordering and replay rules of the block are checked by two Murphi models under ``model/``. The
message model follows every message between the LSU, the block and the L2, and takes each pipeline
slot as one step. The pipeline model steps the block one clock edge at a time through edges 0 to 4,
with its tag, valid, class and pseudo-LRU tables, miss registers, store-buffer entries, fill beats,
return register and skid entry, and with only the stalls and bypasses listed in `Ordering rules,
stalls and bypasses`_. Both are built at the smallest size at which requests collide.

You run both with ``make model``, which is not part of CI. It builds the checkers with rumur and
``gcc -O2 -mcx16`` in ``build/model/`` with 4 threads. It fails when a model finds an error, runs
past 300 s, or cannot be built or run. It then builds one variant for each decided rule with that
rule switched off, and fails unless every variant reports its own error. The whole target takes
about 11 minutes, most of it in compiling the 16 checkers.

========  ==========  ===========  ========  ========
Model     State size  States       Time      Result
========  ==========  ===========  ========  ========
messages  471 bits    12,340,216   120 s     no error
pipeline  1,028 bits  6,018,726    110 s     no error
========  ==========  ===========  ========  ========

The times are from one ``make model`` with 4 threads on a shared 15-core machine. A run of the
pipeline model alone took 126 s.

Message model
~~~~~~~~~~~~~

The model holds one line of two 64 B halves, so every request collides, and each half stands for
one L2 beat. The block has a request queue of 2, a store buffer of 2, 2 miss registers, 2 request
credits, a fill FIFO of 2 beats (2 fill credits) and counters that saturate at 3, so
``lsu_req_ready`` falls at a count of 2. The LSU issues at most 4 requests of any kind (load, store,
acquire or release, with any half mask including the empty one, and either scope). Another agent
writes one half of the L2 once, and the core is reset at most once. The cache starts cold or with
either or both halves valid.

It checks the following properties:

* Ownership. A miss register is allocated only when free, a line has at most one installing miss
  register, and every busy store-buffer entry belongs to exactly one store in the queue or the
  outbound queue. A fill beat for an idle miss register, for a half not asked for, or a repeated
  one is an error.
* Data. Every returned half is the load's floor or a value that the L2 wrote after the floor. The
  floor is the newest older store of this unit to that half. An acquire raises it at accept to the
  value that the L2 holds at that moment, and a core reset sets it to the L2's value.
* Order. When a release is granted, every older store has landed in the L2, whatever the scopes.
  Write beats reach the L2 in program order.
* Link and credits. Request and fill credits are conserved while the link is up, and no credit
  count exceeds its grant. An acknowledgment or fill for a request from before the link fell, or
  an acknowledgment that finds its counter at zero, is an error.
* Deadlock. A state in which no rule can fire must be quiet (queues, miss registers, entries and
  L2 empty, credits home, counters at zero). A rule that gives up the remaining reset keeps a reset
  from hiding a deadlock. Every other rule moves a request forward or spends a budget, so no cycle
  of busy states can occur.

It leaves out ways, eviction, the kernel-constant class (so both acquire scopes clear everything),
partial-sector merges and the pipeline timing. The L2 returns a request credit as it takes a
request and acknowledges a store as it writes the last beat, and the block returns a fill credit
as the fill enters the pipeline.

Pipeline model
~~~~~~~~~~~~~~

The model holds one set of 2 ways and 3 lines, so that misses contend for ways and a third line
finds both ways pending. A line has 2 sectors of 2 byte lanes, and each sector travels in its own
beat. There are 3 miss registers, a store buffer of 2, a request queue of 2, a fill FIFO of
2 beats, 2 request credits and an agent counter that saturates at 3. The LSU issues at most 3
requests to this set, chosen from a load of sector 0, of sector 1, of both or of none, a
kernel-constant load of sector 0, a store of byte 0 of sector 0, a store of byte 0 of sector 0 with
all of sector 1, an acquire of either scope and a release. In every cycle ``vrf_rsp_ready`` is free
while a return waits, the L2 may send one fill beat or one acknowledgment, and one lookup may read
bad parity on a way that holds a valid sector. The set starts cold, or with way 0 holding sector 0
of a kernel-constant line and way 1 holding a whole regular line.

It checks the following properties:

* A line never has valid sectors in two ways, and the way of an installing miss register always
  holds its line.
* Every load returns, for each byte of each sector that it touches, the value of the newest older
  store (the L2 has no other writer here). A hit never returns a sector fetched before a later
  acquire of this unit, except kernel-constant data across an agent-scope acquire.
* A missing load always finds a miss register, and no return overflows the skid entry, the fill
  FIFO or the outbound queue.
* No miss register or store-buffer entry leaks and nothing deadlocks. Every state in which all
  inputs leave the block unchanged must be quiet.

Against the block it cuts 4 ways to 2, 64 sets to 1, 4 sectors of 32 bytes to 2 sectors of 2 bytes,
8 miss registers to 3, the fill FIFO from 4 beats to 2, the pseudo-LRU tree to one bit and the
10-bit counters to 2 bits. It leaves out the core reset and the link, which the message model
covers, and store scopes (every store counts on the agent counter). It also leaves out writes by
other agents, and an acquire is checked instead through the acquire count at which each sector was
fetched. Credits are not delayed, and each request credit comes back one cycle after its request.

Decisions
~~~~~~~~~

The models needed the following decisions, and the block follows them. Most are rules of
`Ordering rules, stalls and bypasses`_.

* A fill enters the pipeline only when all its beats are in the fill FIFO, so its beats take
  consecutive slots (rule 13).
* A way is pending while an installing miss register holds it (rule 6).
* A parity error clears its way's valid bits, and that way is the victim if the lookup allocates
  and the way is not pending.
* A tag hit with a missing sector installs into that way with no tag or class write, and its read
  asks for every sector that the load touches.
* Rule 2 counts the loads with a non-empty mask between edges 1 and 2. Loads past edge 2 already
  hold their miss register, and a load with an empty mask needs none.
* A miss register is freed at edge 2 of its last fill beat, and the load's return information
  travels with the slot to edge 4.
* A store-update slot may be chosen once the store's merge read at edge 3 has passed. The block
  requests it at edge 5.
* An acquire and a release each take one slot. A release leaves the queue head when the agent
  counter is zero at the start of the cycle.
* A store-buffer entry retires when its slot has passed edge 2, all its beats have been sent and
  its update slot has passed edge 2. Retirement drops the entry from every waiting request's record
  at the same edge (rule 1).
* The outbound queue sends one request a cycle. A store starts only when the credits cover all its
  remaining beats, so a two-beat store needs at least 2 request credits. With 1 the message model
  deadlocks.
* The pseudo-LRU bits change on load hits and allocations only. The block also counts a miss into
  a matching way as a use.

The block is more conservative than the models in three places. It drops a store with an empty
mask at accept, where the models let it hold an entry until its slot. It keeps a stale miss
register's way pending until the register is freed, where the models free the way for victim
choice as soon as the fill turns stale. And any parity error in a lookup makes the load miss, where
the models let the other ways compare as usual. In each case the block does less than the models
allow: it holds no entry for the empty store, it has fewer ways to choose a victim from, and it
takes no hit from a lookup with an error.

The pipeline model, like the block, registers a new tag at edge 2, writes it into its table at the
next edge even in a stall, and bypasses the last two writes, newest first (rule 3).

The models also assume two things of the L2. It completes every write beat that it received before
the link fell, ahead of any later request, and drops only the responses. It also keeps the order of
all requests from this unit, while the link contract in *Interface of the L1 data cache* asks only
for the order of requests to one line. The message model holds a single line, where the two are
the same.

Counterexamples
~~~~~~~~~~~~~~~

Each row is one variant of ``make model``. It switches off a decided rule and reports the error
named. The trace is the checker's shortest, and each became a case under ``tests/cases/`` that the
bench run ``+test=cases`` replays on the block, with the reference model checking every response and
every L2 request.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Variant
     - Trace and error
     - Case
   * - Store counted at accept
     - A release is accepted, then a store behind it. The store is counted, so the release waits
       for a store that cannot pass it. Deadlock.
     - ``release_behind_release.case``
   * - System release waits for system stores only
     - An agent store, then a system release. The release is granted with the store not yet in the
       L2: "release passes an older store".
     - ``system_release_agent_store.case``
   * - L2 answers requests from before the fall
     - A store's beat reaches the L2, the core is reset, the link rises and the old acknowledgment
       arrives: "acknowledgment for a store from before the link fell".
     - ``reset_old_ack.case``
   * - Store does not mark a fill stale (rule 8)
     - A load of half 1 misses, a store to half 1 follows, the read is served first and its fill
       installs. The next load hits the older data.
     - ``store_stales_fill.case``
   * - Acquire does not mark a fill stale (rule 9)
     - A load of half 1 misses and is served, another agent writes the half, an acquire and a load
       follow, and the old fill installs. The load hits the value from before the acquire.
     - ``acquire_stales_fill.case``
   * - No same-line wait (rule 1)
     - A partial store hits, and a load of that sector hits between the store's merge read and its
       update slot: "load returns wrong data".
     - ``partial_store_wait.case``
   * - Rule 1 waits on every live entry
     - Store X, load X, store X. The load waits on the younger store's entry, which is behind it.
       Deadlock.
     - ``younger_store_entry.case``
   * - Rule 2 without the staged loads
     - With 2 miss registers, three loads of one line back to back. The third issues while the
       second is between edges 1 and 2, and finds no miss register at edge 2.
     - ``staged_load_count.case``
   * - No tag bypass (rule 3)
     - Line Y misses and takes the way of line X at edge 2. A load of X in the next slot reads the
       old tag, takes it as a sector miss and claims the way that Y's miss owns.
     - ``tag_bypass.case``
   * - Bypass of the last tag write only (rule 3)
     - X is in way 0 and way 1 is free. A load of Y reads bad parity on way 0 and takes that way. A
       load of X two slots later reads the set at the edge that writes Y's tag, takes the old tag
       as a sector miss and claims the way that Y's miss owns.
     - ``tag_bypass_two_slots.case``
   * - Update only when every touched sector is valid (rule 4)
     - A store of byte 0 of sector 0 (valid) and all of sector 1 (invalid) skips its update, and a
       load of sector 0 hits the old byte.
     - ``update_per_sector.case``
   * - Pending ways not skipped (rule 6)
     - Two misses to different lines in a cold set both choose way 0.
     - ``pending_way.case``
   * - Regular install keeps class 1
     - A regular fill of sector 1 of a constant line, an agent acquire, and a load of sector 1 hits
       data fetched before the acquire.
     - ``regular_fill_class.case``
   * - Parity error misses the whole lookup
     - X is in way 0 and Y in way 1. A load of X reads bad parity on way 1, misses and installs X in
       way 1 as well: "a line lives in one way".
     - ``parity_other_way.case``

The two cases with a parity error flip one tag bit of a chosen way in a single read (case command
``flip``). Each starts with a system-scope acquire, so that its lines take the ways of the empty
set in order. Because the block misses the whole lookup on any parity error, the load of X in
``parity_other_way.case`` must miss and fetch into way 0, which still holds its tag. The index also
holds two cases that come from the design review rather than the models
(``release_orders_stores.case`` and ``acquire_during_fill.case``).

Two further runs were made by hand. With only the fill's way check (rule 7) off, the pipeline model
finds no error. With the tag bypass and the way check both off, and the ownership invariant
removed, a line lives in two ways. Either guard alone keeps the data right, and the bypass also
keeps the way of every installing miss register holding its line, so both stay in the design. At
the full size of 3 miss registers and 3 requests rule 2 cannot fail, so its variant runs with 2 miss
registers.
