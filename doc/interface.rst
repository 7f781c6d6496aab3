Interface of the L1 data cache
==============================

The cache talks to four neighbors. The load-store unit (LSU) sends requests on the south edge, the
vector register file (VRF) takes load data on the north edge, the L2 is reached over a credit-based
link on the east edge, and configuration comes over APB on the west edge. This page gives every
port and register and the outcome wherever two requests can meet on one address or resource. It is
written so that you can build a checking model of the block from it alone.

All times below count rising edges of the port's clock. A transfer takes place at an edge where
its valid and ready are both high. "Accepted at edge n" means that the request was sampled with
`lsu_req_valid` and `lsu_req_ready` high at edge n.

Parameters
----------

=======================  =======  =====================================================
Parameter                Default  Meaning
=======================  =======  =====================================================
``STORE_BUFFER_DEPTH``   1        Store-buffer entries, 1 to 3. Moves area and the store rate.
=======================  =======  =====================================================

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==================================================================
Port             Dir  Width  Description
===============  ===  =====  ==================================================================
``core_clk``     in   1      Core clock, 850 MHz in functional mode, 100 MHz in scan shift.
``core_rst_n``   in   1      Core reset, active low, asynchronous to ``core_clk``.
``apb_clk``      in   1      APB clock, 100 MHz, asynchronous to ``core_clk``. May stop between APB transfers once the APB domain has left reset.
``apb_rst_n``    in   1      APB reset, active low, asynchronous to ``apb_clk``.
``scan_en``      in   1      Scan shift enable. Hold at 0 in functional operation.
``scan_in``      in   16     Scan chain inputs. Chain 15 is clocked by ``apb_clk``.
``scan_out``     out  16     Scan chain outputs, each gated by ``scan_en``. Low while ``scan_en`` is 0.
===============  ===  =====  ==================================================================

LSU request (south edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==============================================================
Port                 Dir  Width  Description
===================  ===  =====  ==============================================================
``lsu_req_valid``    in   1      Request valid. Must stay high with stable payload until accepted.
``lsu_req_ready``    out  1      Request ready, driven from a register. Does not depend on ``lsu_req_valid``.
``lsu_req_op``       in   3      Operation, see the table below.
``lsu_req_scope``    in   1      0 agent, 1 system. Read for store, acquire and release.
``lsu_req_id``       in   8      Load tag, returned on ``vrf_rsp_id``.
``lsu_req_addr``     in   33     Line address, physical address bits [39:7].
``lsu_req_mask``     in   128    Byte enables. Bit b covers byte b of the line.
``lsu_req_data``     in   1024   Store data. Byte b is bits [8b+7:8b].
===================  ===  =====  ==============================================================

=====  =======================  ============================================================
Code   Operation                Effect
=====  =======================  ============================================================
0      load                     Returns the line on the VRF port.
1      kernel-constant load     As a load. A line that it allocates is marked kernel-constant.
2      store                    Writes the masked bytes through to the L2 and into hit sectors.
3      acquire                  Invalidates lines (see `Acquire and release`_). No response.
4      release                  Waits for earlier stores (see `Acquire and release`_). No response.
5-7    reserved                 Accepted and dropped. No effect and no response.
=====  =======================  ============================================================

The set index is address bits [12:7] (``lsu_req_addr[5:0]``) and the tag is bits [39:13]
(``lsu_req_addr[32:6]``). Byte b of a line lies in sector b / 32.

VRF response (north edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==============================================================
Port                 Dir  Width  Description
===================  ===  =====  ==============================================================
``vrf_rsp_valid``    out  1      Response valid, driven from a register.
``vrf_rsp_ready``    in   1      Response ready. May fall at any edge and stay low for any time.
``vrf_rsp_id``       out  8      The load's ``lsu_req_id``.
``vrf_rsp_data``     out  1024   The line. Bytes outside the load's mask are undefined.
===================  ===  =====  ==============================================================

A response stays valid with stable ID and data until it is taken.

L2 link (east edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ============================================================
Port                   Dir  Width  Description
=====================  ===  =====  ============================================================
``l2_req_valid``       out  1      A request beat. Sent only with a credit in hand. No ready.
``l2_req_credit``      in   1      One request credit returned, a pulse.
``l2_req_op``          out  1      0 read, 1 write.
``l2_req_addr``        out  33     Line address.
``l2_req_sectors``     out  4      Read: sectors asked for. 0 on a write.
``l2_req_mshr``        out  3      Read: miss register that takes the fill. 0 on a write.
``l2_req_half``        out  1      Write: the 64 B half of the line that this beat carries.
``l2_req_last``        out  1      Write: last beat of the store.
``l2_req_scope``       out  1      Write: the store's scope.
``l2_req_data``        out  512    Write data. Byte c is byte 64 * half + c of the line.
``l2_req_mask``        out  64     Write byte mask, same byte order.
``l2_fill_valid``      in   1      A fill beat. Always taken, since it is sent against a credit.
``l2_fill_credit``     out  1      One fill credit returned, a pulse.
``l2_fill_mshr``       in   3      Miss register that the beat belongs to.
``l2_fill_half``       in   1      Half of the line that the beat carries (sectors 2h and 2h+1).
``l2_fill_data``       in   512    Fill data, same byte order as write data.
``l2_ack_valid``       in   1      One store acknowledgment. Always taken.
``l2_ack_scope``       in   1      The acknowledged store's scope.
``l2_link_up``         out  1      Link state, driven from a register. See `L2 link contract`_.
=====================  ===  =====  ============================================================

APB (west edge, ``apb_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================================
Port               Dir  Width  Description
=================  ===  =====  ==================================================================
``apb_psel``       in   1      APB select.
``apb_penable``    in   1      APB access phase.
``apb_pwrite``     in   1      1 write, 0 read.
``apb_paddr``      in   12     Byte address. Bits [1:0] are ignored.
``apb_pwdata``     in   32     Write data.
``apb_prdata``     out  32     Read data, valid in the cycle with ``apb_pready`` high.
``apb_pready``     out  1      Access done. Low for wait states on core registers.
``apb_pslverr``    out  1      Error, valid with ``apb_pready``.
=================  ===  =====  ==================================================================

Normal operation
----------------

Loads
~~~~~

A load hits when a way of its set holds its tag with good parity and every sector that its mask
touches is valid. A hit is returned on the VRF port in order with other hits. Without contention
the response is valid right after edge n + 4 for a load accepted at edge n, so the load-hit latency
is 4 cycles. With ``vrf_rsp_ready`` held high the block sustains one load hit per cycle, that is
128 B at 850 MHz or 108.8 GB/s.

Any other load is a miss. It takes one of eight miss registers and sends one L2 read that asks for
every sector that its mask touches. The whole response comes from the fill, and it follows the
fill's last beat. A miss allocates a way for its line (an invalid way first, else the pseudo-LRU
way) unless allocation is off (register ``CTRL``), every way of the set is already claimed by an
outstanding miss, or another miss register is already fetching the line. In those cases the fill
only returns data. Responses of misses and hits can leave in any order, so match them by
``vrf_rsp_id``. The block returns the ID unchanged and does not check that IDs are unique.

A load with an empty mask hits whatever the tag state. It returns its ID with undefined data and
uses no miss register, way or L2 request.

A kernel-constant load behaves as a load. A line that it allocates is marked kernel-constant. A
regular load's fill that installs into a kernel-constant line marks the line regular again.

Stores
~~~~~~

A store sends one write beat for each 64 B half that its mask touches, half 0 first, in
consecutive cycles once the block holds a credit for each beat. The last beat has
``l2_req_last`` high. The L2 answers each store with exactly one acknowledgment. A store with an
empty mask sends nothing, is not counted and has no other effect.

Every sector of the store's line that is valid in the cache and touched by the mask is updated in
place, sector by sector. A sector that is not valid stays invalid. A store never allocates a line.
A store to a line that an outstanding miss is fetching stops that fill from installing, and the
miss still returns its data to its load.

With ``STORE_BUFFER_DEPTH`` of 1 the block accepts back-to-back full-line stores at one every three
cycles. With 2 or more it accepts one every two cycles, the rate of the L2 link, when the L2 returns
each request credit in the cycle after its beat, for stores to different lines. A store to the line
of a store still in the store buffer waits for it, so full-line stores to one line run at about one
every three cycles.

L2 requests leave in the order in which their requests entered the pipeline. Requests enter the
pipeline in the order that they were accepted, so L2 requests follow the LSU's order.

Acquire and release
~~~~~~~~~~~~~~~~~~~

An agent-scope acquire invalidates every line that is not kernel-constant. A system-scope acquire
invalidates every line. Every load accepted after the acquire misses on the invalidated lines,
and a fill requested before the acquire returns its data to its load without installing it
(a kernel-constant fill is kept by an agent-scope acquire).

A release holds every request accepted after it until every store accepted before it has been
acknowledged by the L2. This holds for both scopes, because a reader in the same agent may
synchronize at system scope. A release does not wait for earlier loads, since the issuing wave
waits for its own loads' data before it sends a release.

The block counts stores in two 10-bit counters. The agent counter counts every store that has
entered the pipeline and is not yet acknowledged, and it alone gates releases. The system counter
counts system-scope stores and serves the status register and the acknowledgment check. An
acknowledgment decrements the agent counter and, for system scope, the system counter. An
acknowledgment that finds its counter at zero leaves it at zero and sets ``STATUS.ACK_ERROR``.
``lsu_req_ready`` is held low before the agent counter can pass 1,023, so no counter wraps.

Request acceptance
~~~~~~~~~~~~~~~~~~

``lsu_req_ready`` is high when the request queue (2 entries) and the store buffer can each take
one more request, whatever its operation. It is low while the core domain is in reset and for a
few cycles after (see `Resets`_), and while the unacknowledged stores are near the counter limit.
It can also be low for one cycle after a store with an empty mask, since ready is decided before
the mask is checked.

Requests that meet
------------------

==========================================================  =====================================
Case                                                        Outcome
==========================================================  =====================================
Load to line X after a store to X                           The load returns the store's bytes.
Store to X after a load miss to X                           The load returns the bytes from before the store. The L2 sees the read first.
Two stores to X                                             The L2 and the cache end with the second store's bytes.
Load hit after a load miss (any lines)                      Order of the two responses is free.
Two load hits                                               Responses in acceptance order.
Two load misses to X                                        Each returns the line from its own fill. Only the first fill may install.
Load miss to X, then acquire, then load to X                The second load misses and fetches again. The first fill does not install (kept for a kernel-constant fill and an agent acquire).
Store, release, store                                       The second store reaches the L2 after the first store's acknowledgment.
Release with no earlier store outstanding                   Takes one pipeline slot and no other delay.
Five or more misses to one set                              All return. At most four lines are installed, one per way.
Ninth miss while eight miss registers are busy              Waits at the queue head until a register is free.
Fill beat, store update and queue head in one cycle         Fill beat first, then store update, then the queue head. Ready may fall, nothing is lost.
Acquire and a fill's last beat in one cycle                 The slot order decides. A fill whose last beat entered before the acquire installs and is then cleared.
Tag parity error on a way                                   The lookup misses and the way's sectors become invalid. The miss fetches into a way that still holds the line with good parity, else the faulty way is the victim. The first error's set and lowest faulty way and a count are logged.
==========================================================  =====================================

L2 link contract
----------------

The L2 serves 120 compute units and is not reset with this block, so ``l2_link_up`` carries the
block's reset to the link. ``l2_link_up`` is low while the core domain is in reset and for 16
cycles after it leaves reset.

* The L2 returns request credits as pulses on ``l2_req_credit``. Every request beat, read or write,
  takes one. After reset the block holds none. The L2 grants at least 4 and at most 15. A store is
  sent only once the block holds a credit for each of its beats, so at least 2 are needed for
  progress.
* The block returns fill credits as pulses on ``l2_fill_credit``. When the link rises it returns its
  4 credits one a cycle, and later one for each fill beat that leaves its fill buffer. The L2 sends
  a fill beat only against a credit.
* The L2 sends one fill beat for each half of the line that holds an asked sector, half 0 first. It
  sends the beats of one fill in order and without another fill's beat between them. A beat
  carries both sectors of its half, and only the asked sectors are used.
* The L2 keeps the order of requests to one line. Its fills and acknowledgments may come in any
  order, also for one line. It sends one acknowledgment for each store after its last beat, one
  acknowledgment a cycle at most.
* While ``l2_link_up`` is low, the L2 sends nothing to this unit, drops every fill and
  acknowledgment that it holds for it, and zeroes both the request credits that it may return and
  the fill credits that it holds. It discards every response to a request that it received before
  the link fell, even one produced after the link rises again.
* Inbound traffic that arrives while the link is down is ignored.

Registers
---------

Registers are 32 bits wide, addressed on ``apb_paddr``. An access to any other address completes
with ``apb_pslverr``. APB-domain registers complete in the access cycle. A core-domain register is
read by a snapshot that crosses to the core and back, so its read has wait states. Every
``COMMAND`` write needs the core, also one with no bit set. A read or a command write that needs
the core while the core domain is in reset completes with ``apb_pslverr`` and has no effect. A
write to a read-only register completes without error and has no effect.

========  =================  ======  =======  ===========================================================
Address   Name               Domain  Access   Fields
========  =================  ======  =======  ===========================================================
0x000     ``ID``             APB     RO       [31:0] 0x4C31_4401.
0x004     ``CTRL``           APB     RW       [0] ``NO_ALLOCATE``: load misses return data without installing. Reset 0.
0x008     ``COMMAND``        core    RW       Write [0] ``INVALIDATE`` (as a system-scope acquire, in its own slot), [1] ``CLEAR_ERRORS`` (clears ``ACK_ERROR`` and ``PARITY_LOG``), [2] ``CLEAR_COUNTERS`` (zeroes ``LOAD_HITS`` and ``LOAD_MISSES``, present from release 1.2). The write completes once the core has carried out every bit set. Read returns 0 without error, also during a core reset.
0x010     ``STATUS``         core    RO       [0] ``LINK_UP``, [1] ``ACK_ERROR``, [2] ``PARITY_ERROR`` (a parity error is logged), [3] ``STORE_BUFFER_EMPTY`` (no store held in the store buffer, present from release 2.1, 0 before), [21:12] agent counter, [31:22] system counter.
0x014     ``PARITY_LOG``     core    RO       [5:0] set and [7:6] way of the first error since clear, [15:8] error count, saturating at 255.
0x018     ``LOAD_HITS``      core    RO       [31:0] load hits since the last core reset or ``CLEAR_COUNTERS``, wrapping.
0x01C     ``LOAD_MISSES``    core    RO       [31:0] load misses since the last core reset or ``CLEAR_COUNTERS``, wrapping.
========  =================  ======  =======  ===========================================================

Bits that the table does not list read 0. A read of ``STATUS``, ``PARITY_LOG``, ``LOAD_HITS`` or
``LOAD_MISSES`` returns every field as it stood in one core cycle, the snapshot cycle, which ends
3 to 4 core cycles after the APB side raises its request.

``STORE_BUFFER_EMPTY`` reads 0 while any store-buffer entry holds a store (the block has one
entry). A store with a non-empty byte mask holds its entry from its accept until its last write
beat is on ``l2_req_*`` and its write into the cache is done. A store with an empty mask holds
none. The bit reads 1 after a core reset. Because the sampled cycle is known only to within the
synchronizer's uncertainty, a store accepted or retiring near the read can show either way. Bit 3
does not show loads, misses or fills in flight, and stores whose beats have left are counted by the
agent counter until the L2 acknowledges them.

To see that every store has reached the L2 and the cache, issue no store from before the first
read until the last, and read ``STATUS`` until one read returns bit 3 at 1, the agent counter at 0
and ``ACK_ERROR`` at 0. A core reset between reads gives the same result with the stores dropped.
Release 2.0 and earlier read bit 3 as 0, and ``ID`` is the same in all releases, so software must
know the release from elsewhere or give the poll a time-out.

``CLEAR_COUNTERS`` takes effect at one core clock edge. At most one load is counted in a cycle,
and a load counted in the cycle that ends at that edge is counted after the clear, so its counter
restarts at 1 and the other at 0. A write that sets several ``COMMAND`` bits carries them all out
before it completes. Both clears take effect in the same cycle, no later than the ``INVALIDATE``
slot. Before release 1.2, bit 2 is ignored.

``CTRL`` reaches the core through two-flop synchronizers of static bits. Change it only while no
load is in flight if you need a sharp boundary. ``CTRL`` is loaded at the ``apb_clk`` edge that
ends the setup phase, and the core sees the new value 2 to 3 core cycles after that edge.

Resets
------

Each reset is synchronized in its own domain by three flops and acts synchronously. The first stage
feeds only the second. ``lsu_req_ready`` is forced low from the second stage, one cycle before the
logic is reset from the third, so no request is accepted into logic that is entering reset.

======================  =========================================================================
Event                   Effect
======================  =========================================================================
``core_rst_n`` low      The cache, queues, store buffer, miss registers, counters, ``ACK_ERROR``, the parity log and L2 link state clear. Lines are invalid afterwards. ``lsu_req_ready``, ``vrf_rsp_valid``, ``l2_req_valid``, ``l2_fill_credit`` and ``l2_link_up`` are low. ``CTRL`` keeps its value. A core-register access in flight completes with ``apb_pslverr``, unless its acknowledge reached the APB side first.
``apb_rst_n`` low       ``CTRL`` returns to 0 at the first ``apb_clk`` edge at which the synchronized APB reset is asserted, and the core sees 0 within 3 core cycles of that edge. Cache contents and core traffic are not touched. A command or snapshot in flight is dropped on both sides. ``apb_pready`` is low and ``apb_pslverr`` is low. An access whose setup phase falls in the reset completes once the logic leaves reset.
Both low                Both of the above.
======================  =========================================================================

Each reset must be held low for at least 8 cycles of ``core_clk`` and 5 cycles of ``apb_clk``,
whichever is longer (50 ns in functional mode, 80 ns in shift). That covers the three-stage
synchronizers of both domains, so that each domain has cleared its half of every handshake before
either leaves reset.

After ``core_rst_n`` rises, ``lsu_req_ready`` rises within 8 cycles, once the configuration
synchronizers have refilled, and a request can be accepted at that edge. The L2 link rises 16
cycles after the core domain leaves reset. A command write that completed without
``apb_pslverr`` was carried out exactly once. A command write cut short by a reset of either domain
was carried out at most once. Its clears may have been carried out without its ``INVALIDATE``.

Scan
----

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. There are 16 chains of at most
1,200 flops. Chain 15 holds the ``apb_clk`` flops and chains 0 to 14 the ``core_clk`` flops. Each
scan flop inverts, since the kit's scan flop has only an inverted output, so a chain with an odd
number of flops inverts. In release 3.0 chains 0 to 13 hold 730 flops, chain 14 holds 726 and
chain 15 holds 52, so no chain inverts. Chains 0 to 14 invert and chain 15 does not in releases
1.2 to 2.1, and every chain inverts in release 1.1. From release 2.0 the chains include 74 spare
flops, whose ``D`` is tied low. Every output can toggle during shift, so the neighbors must ignore
this block while ``scan_en`` is 1, and a core reset must follow shift before functional traffic.

Each ``scan_out`` bit is the AND of ``scan_en`` and the last flop of its chain. It is therefore 0
in every cycle in which ``scan_en`` is 0, in functional operation and in capture cycles, and
follows the chain while ``scan_en`` is 1. The captured value of the last flop appears once
``scan_en`` has risen, before the first shift edge.
