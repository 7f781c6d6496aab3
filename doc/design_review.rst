Design review of the L1 data cache
==================================

Each row is a fault shown in the plan by a concrete case, with the fix now in the design and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Store beats left the cycle after accept. A store accepted behind a waiting release reached
       the L2 before the release's earlier store was acknowledged, and a store behind a load miss
       to the same line reached the L2 before the load's read, so the load returned the younger
       store's bytes.
     - serious
     - A store's beats enter the outbound queue at edge 2 of its own slot, and the queue sends
       every L2 request in slot order.
     - Bench run test=ordering: store, release, store with the first acknowledgment held, for three
       scope patterns. Bench run test=loads: a store behind a load miss to the same line with fills
       withheld. Bench run test=cases (``release_orders_stores.case``). The reference model checks
       every L2 request.
   * - R2
     - A load waiting at the queue head for a same-line store matched a younger store's entry,
       which could only retire through a slot behind the load. The cache deadlocked.
     - serious
     - Each request records at accept which store-buffer entries are live and waits only for
       those (rule 1).
     - Bench run test=loads: a load of X held one slot by a fill beat while a store to X is
       accepted, and store X, load X, store X with request credits withheld for 20 cycles. Pipeline
       model and bench run test=cases (``younger_store_entry.case``).
   * - R3
     - A ninth miss, or a ninth load to a line being filled, found no free miss register and no
       stall.
     - serious
     - A load issues only if a miss register is free after counting the loads with a non-empty
       mask in the tag stage (rule 2).
     - Bench run test=loads: 9 and 16 misses to distinct lines and to one line with fills withheld.
       Pipeline model and bench run test=cases (``staged_load_count.case``).
   * - R4
     - A release could pass a store that was still waiting for credits and not yet counted, and
       the 10-bit counters could wrap.
     - serious
     - A store is counted before it can wait for credits (now when it leaves the queue head, see
       R32). ``lsu_req_ready`` is low while the agent counter is 1,019 or more. A store with an
       empty mask is dropped at accept and is not counted.
     - Bench run test=ordering: a release right behind a store with request credits at zero, and
       1,030 stores with acknowledgments withheld. Bench run test=stores: stores with an empty mask
       hold no release. Message model.
   * - R5
     - A registered ``vrf_rsp_ready`` cannot drive a valid/ready output correctly. With one skid
       entry, the slot in the data stage lost its macro output during a stall, since the kit's
       model drives X when the macro is not enabled.
     - serious
     - The raw ready enables the return and skid registers, and only the stall is registered. A
       stalled slot repeats its macro reads and changes state only at the edge at which it
       advances. The project writes its own models of both macros.
     - Bench run test=backpressure: ``vrf_rsp_ready`` low at random, 100-cycle drops in a hit
       stream, and stalls of 1 and 3 cycles aligned with each stage of a hit, a miss and an acquire,
       with the reference model checking every line. Bench run test=workload with random ready
       drops.
   * - R6
     - A core reset alone left the L2 holding credits, fills and acknowledgments for a block that
       had forgotten them. Request credits were lost, fill credits doubled, and stale fills and
       acknowledgments arrived.
     - serious
     - Output ``l2_link_up`` and the L2 link contract. While the link is down the L2 sends
       nothing, drops this unit's fills and acknowledgments and zeroes its credits, and the block
       ignores inbound traffic. Extended by R36.
     - Bench run test=resets: core reset alone in mid-traffic with junk on the inbound link while it
       is down and the L2 model following the contract, then a full-line store and a miss that
       complete. Bench run test=cases (``reset_old_ack.case``).
   * - R7
     - The APB and core toggle handshakes lost or invented a command when only one side was reset,
       and an APB read could hang during a core reset.
     - serious
     - The handshakes are four-phase, so a reset can only move them to idle. Each reset is
       synchronized into the other domain and clears both halves of every handshake. An APB access to a core register during a core reset completes with
       ``apb_pslverr``. Each reset's minimum length covers the synchronizers of both domains.
     - Bench run test=resets: each reset alone and both together at minimum length, and core
       registers during a core reset. Bench run test=handshake: core, APB and both resets in every
       core cycle of a ``STATUS`` snapshot and an ``INVALIDATE`` command, and in every third cycle
       of a ``CLEAR_ERRORS`` command. Bench run test=apb.
   * - R8
     - A synchronous reset did not reach flops behind clock gates, so valid bits kept their
       power-up values.
     - serious
     - The synchronized reset is part of every clock gate's enable.
     - Four-state run (``make fourstate``): no control output is unknown after any reset. Bench run
       test=resets first runs unreset with junk on the inputs, then resets. Sign-off gatesim on
       the synthesized and the routed netlist of run release-1.1, from random start states and all
       ones: every run passes.
   * - R9
     - Victim choice took a way that an outstanding miss had claimed, so concurrent misses to one
       set kept only the last install.
     - serious
     - A way is pending while an installing miss register holds it and is left out of victim
       choice. With all four ways pending the miss is return-only (rule 6).
     - Bench run test=loads: four concurrent misses to one warm set, each line hit afterwards.
       Pipeline model and bench run test=cases (``pending_way.case``).
   * - R10
     - Back-to-back fill beats needed the fill bus for one beat's return and the next beat's write
       at the same edge.
     - serious
     - Each tile has a 256-bit fill register loaded at the beat's edge 3, and the return register
       takes its sector from it.
     - Bench run test=loads: two-beat fills back to back, followed at once by hits. Bench test
       fill_buffer, in the run test=fill_buffer,return_only,reset_requests: the fill buffer held
       full by a return stall and drained with beats arriving in every cycle that credits allow.
   * - R11
     - A transient tag parity error installed the line in a second way, so two ways could later
       hit.
     - serious
     - A parity error clears that way's valid bits. The miss fetches into a way that still
       matches with good parity, else the faulty way is the victim. Parity is checked only on
       ways with a valid sector.
     - Bench run test=parity: the tag macro model flips one read bit, then one stored bit. Pipeline
       model and bench run test=cases (``parity_other_way.case``).
   * - R12
     - About 1,190 fill and write-through wires cross the two eastern macro columns, where only
       M6 runs horizontally over the macros. A global route of a reduced netlist overflowed there
       by 112 with a stock-like grid and by 1,105 with a grid dense enough for IR, at the
       platform's 25% track reserve.
     - serious
     - The bands above and below the macro columns are kept free of cells, and the only M6 power
       metal over a macro column is the band pairs and the two feed-row bundles (R47 to R51). The
       global route stage prints the crossings against the tracks of
       every cut, and the first global route is judged at the eastern columns. The fallback turns the eastern tiles'
       macros after a routing trial of one turned macro.
     - Flow run ``make groute``: the crossings against the tracks of every cut at the data macro
       columns, and the overflow report.
   * - R13
     - Sign-off adds the specified macro power to the placeholder internal power of the kit's
       Liberty views, so IR was judged on about twice the specified macro power.
     - serious
     - The build writes run-time copies of both Liberty views with power removed and timing
       unchanged, and the sign-off configuration names them. The wrappers gate idle macro
       clocks.
     - The build writes the power-stripped copies (``make kit``). Sign-off power check on the
       routed block of run release-1.1 (46.5 mW on the workload, 30.1 mW of it in the macros).
   * - R14
     - A return stall that repeated a slot's edge-2 updates could give one load two miss
       registers.
     - medium
     - Covered by R5, since state changes only at the advancing edge.
     - As R5. Bench run test=backpressure aligns stalls with each stage of a miss.
   * - R15
     - A fill setting valid and an acquire clearing valid could land on one edge.
     - medium
     - A fill sets valid at edge 2 of its last beat's slot (rule 12).
     - Bench run test=ordering: an acquire in each of 15 slots around both beats of a two-beat fill,
       for agent and system scope and for a kernel-constant fill. Bench run test=cases
       (``acquire_during_fill.case``).
   * - R16
     - The configuration synchronizers give default values for a few cycles after a core reset
       while the LSU port is open.
     - medium
     - ``lsu_req_ready`` stays low until they have refilled.
     - Bench run test=resets: a load and a store waiting at the end of a core reset with
       ``CTRL.NO_ALLOCATE`` set, taken at the first ready edge.
   * - R17
     - Outputs toggle in shift, and a ``scan_en`` held at 1 by the flow leaves gated registers
       untimed.
     - medium
     - The integration notes require the neighbors in test mode during shift and a core reset
       after it. The flow leaves ``scan_en`` free and sign-off holds it by case analysis.
     - Floorplan check (``make check-floorplan``) traces all 16 chains in the placed database.
       Scan shift simulation through every chain of the final netlist (``make scan-shift``), run
       release-1.1.
   * - R18
     - A system-scope release did not wait for agent-scope stores.
     - not a fault
     - Held at first because agent-scope stores go to memory that only this agent shares.
       Replaced by R34, so both scopes now wait for every store.
     - As R34.
   * - R19
     - With one store-buffer entry, one store every three cycles needs ``lsu_req_ready`` raised
       before a possible return stall is known.
     - minor
     - Ready is raised one edge early only when the entry will certainly retire at the next edge:
       every touched sector fully masked, no stall at the write edge and the last beat going out.
       The rate is specified without contention.
     - Bench run test=workload: cycles per full-line store at depth 1 (figure
       ``store_cycles_per_line``). Depth 2 is not yet covered, since the bench is built at depth 1.
   * - R20
     - The cell limit (96,000) is twice the 48,000 estimate.
     - not changed
     - The limit is a ceiling, because synthesis settings alone move the count by half. The
       estimate is tracked against every synthesis and the sizing parameter.
     - Cell count of every ``make synth``. The first synthesis of the final RTL is in the
       specification, section Sizing parameter.
   * - R21
     - A regular sector fill into a kernel-constant line left regular data in a line that an
       agent acquire keeps.
     - serious
     - A regular install sets the line's class to 0, a kernel-constant miss sets it to 1 only
       when it allocates the line, and an agent acquire marks stale every fill that is not a
       kernel-constant fill.
     - Bench run test=ordering: a constant load allocates X, a regular load fills another sector of
       X, an agent acquire, and a load of that sector misses. Bench run test=loads repeats this in
       every odd set. Pipeline model and bench run test=cases (``regular_fill_class.case``).
   * - R22
     - Two partial stores in flight shared one merge register per tile, so one store's update
       wrote the other's line.
     - serious
     - The merged sector is written back into the store's own entry, which keeps its original
       mask for the beats.
     - Bench run test=stores: two partial-store hits to different lines with fill beats between
       their read and update slots.
   * - R23
     - A return-only secondary miss could still allocate a way and evict a valid line.
     - minor
     - A return-only fill allocates no way (rule 5).
     - Pipeline model. Bench run test=loads: 9 and 16 misses to one line with fills withheld.
       Bench test return_only, in the run test=fill_buffer,return_only,reset_requests: in twelve
       full sets a miss takes each way in turn with 1, 3 or 7 return-only misses to its line
       behind it, and then each of the set's three other lines hits alone in 4 cycles with its
       data.
   * - R24
     - A release does not wait for outstanding load misses.
     - not changed
     - The issuing wave waits for its loads' data before it sends a release, and the block orders
       stores only. The specification states this.
     - Specification, rule 10. The message model covers stores only.
   * - R25
     - The stated store rate needs enough request credits to cover the credit turnaround.
     - minor
     - The link contract grants at least 4 request credits.
     - Bench run test=workload: the L2 model grants exactly 4 credits in the store-rate measurement.
       Bench run test=random (seed 1) grants between 4 and 15.
   * - R26
     - The throughput goal is exactly one hit a cycle, so a measuring window that includes
       pipeline fill and drain fails it.
     - minor
     - The testbench measures between the first and last return of a sustained hit stream and
       prints the window that it used.
     - Bench run test=workload: figure ``load_hit_gbps``.
   * - R27
     - The position of the feed array was not fixed. Where the strip got one feed row, a sheet
       model gave 6.3% drop with a stock-like grid, and a grid that passed everywhere took 24% of
       M6 and caused R12.
     - serious
     - The array is fixed so that every column has two feed rows. M7 carries most of the grid's
       metal, and over the macro columns M6 carries only the band pairs and a bundle of two pairs
       along each feed row (R47).
     - The flow writes the feed points at the power grid stage (``make pdn``). The sign-off IR check
       on the routed block of run closure-2 read 12.2% on VDD and 13.6% on VSS, which R47 answers.
   * - R28
     - Hold cells were missing from the area estimate. About 1,300 macro inputs and the scan
       shift paths need about 5,000 to 6,500 delay cells.
     - minor
     - The area budget carries about 700 um2 of layout cells beyond the synthesized count.
     - Cell counts after hold repair in layout. Met in run release-1.1, whose final database is
       closure-14's: 5,042 delay cells and 127 hold buffers (5,169). Run release-1 (release 1.0)
       ended with 12,281 delay cells and 7,852 hold buffers, most of them added at global route, where the east half of
       the H-tree arrives late on routed wires. From commit eb2ecd7 the bulk repair sizes each
       delay cell to its endpoint's deficit and shares one among close loads of a net; run
       closure-9 ends with 4,822 delay cells and 4,313 hold buffers (9,135), of which 4,258 hold
       buffers come from the first routed ECO round's repair with its 15 ps margin. From commit
       8467b6e that round uses the sized delay cells at a 10 ps margin, and from commit 152b82f
       the global route draws its critical nets, the clock nets among them, to the upper layers:
       run closure-13 ends with 5,042 delay cells and 124 hold buffers (5,166), and the signed-off run
       closure-14 with 5,042 and 127 (5,169). Met. Release 2.0 (trial t20a and run release-2.0)
       ends with 5,494 delay cells and 167 hold buffers (5,661), within the range, besides the 74
       delay cells of the spare clusters. Release 3.0 clocks the macros one bottom-buffer stage
       early, which cut the delay cells on macro inputs from 1,197 to 410 in trial t30b while those
       on register inputs rose from 2,461 to 2,794 and those on scan inputs fell from 1,846 to
       1,571. Its trials end with 4,490 to 4,906 delay cells, below the old range, so the range
       for release 3.0 is derived again from t30b's split: about 400 on macro inputs, 2,800 on
       register inputs and 1,600 on scan inputs, 4,100 to 5,500 with 15% either way (record of
       the release 3.0 trials). Run release-3.0 ends with 4,585 delay cells and 267 hold buffers
       (4,852), within that range. Met.
   * - R29
     - A period of exactly 1000/0.85 ps (1176.47 ps) fails the specified 1.1764 ns.
     - minor
     - The constraints use 1176.4 ps.
     - Sign-off run ``signoff run --early`` on the placed database, which checks the constraints.
   * - R30
     - Mirrored left to right, each macro had its read-data pins at the LSU end and its
       write-data pins at the VRF end.
     - minor
     - The west macro of each tile is placed R180 and the east one MX, so read data leaves near
       the VRF edge.
     - Floorplan check (``make check-floorplan``), which holds the orientations and must fail on a
       turned macro (``make check-floorplan-bad``).
   * - R31
     - The fill path to the far tile is 350 to 430 um long, not 300 um, about 650 ps.
     - minor
     - Budget corrected. About 480 ps of slack remain.
     - Sign-off timing of run release-1.1 on the routed block at SS: from
       ``u_l2_link.pop_select`` to tile 0's fill registers +393.8 ps, and to the write data of
       ``u_bank0.u_sram_lo`` +152.6 ps (the least over all macros is +144.6 ps, at
       ``u_bank1.u_sram_hi``). Met. Run release-1 (release 1.0) had +166.5 and -60.6 ps.
   * - R32
     - Stores were counted at accept. A store accepted behind a release waiting at the queue head
       raised the agent counter, but it could only issue after the release, which waited for the
       counter to reach zero. The cache deadlocked.
     - serious
     - A store is counted at the edge after it leaves the queue head for its slot, and the release
       grant is withheld while that count is on its way in, so a release at the head sees exactly
       the older stores (rule 10).
     - Bench run test=ordering: store, release, store with the first acknowledgment 30 cycles late,
       the second store accepted while the release waits. Message model and bench run test=cases
       (``release_behind_release.case``).
   * - R33
     - A partial store across a valid and an invalid sector of a hit line skipped its whole
       update because one touched sector was invalid, and the valid sector kept stale data.
     - serious
     - A store-update slot writes every merged sector that is still valid in the matching way,
       sector by sector (rule 4).
     - Bench run test=stores: partial store across a valid and an invalid sector, then loads of both
       sectors. Pipeline model and bench run test=cases (``update_per_sector.case``).
   * - R34
     - A system-scope release waited only for system-scope stores, so it could pass earlier
       agent-scope stores not yet acknowledged. A reader in the same agent that synchronizes at
       system scope then saw stale data.
     - serious
     - Both scopes wait for the agent counter, which counts every store. The system counter
       serves the status register and the acknowledgment check.
     - Bench run test=ordering: agent store, system release, system store with the first
       acknowledgment held, checking that the system store waits. Message model and bench run
       test=cases (``system_release_agent_store.case``).
   * - R35
     - A load with an empty mask that missed asked the L2 for no sector, got no fill beat, never
       returned and held its miss register forever.
     - serious
     - A load with an empty mask is a hit whatever the tag state. It returns its ID with
       undefined data and uses no miss register, way or L2 request.
     - Bench run test=loads: eight loads with an empty mask, to an absent line and to a present one,
       each returned without an L2 read.
   * - R36
     - L2 responses and fill credits from before a core reset survived it. A late fill landed on
       a miss register reused by a new load, and the L2 held more fill credits than the fill
       FIFO has room for.
     - serious
     - Link contract. While the link is down the L2 zeroes the fill credits that it holds, and it
       discards every response to a request received before the link fell, even one produced
       after the link rises.
     - Bench run test=resets: core resets in mid-traffic with fills and acknowledgments outstanding,
       the L2 model checking that exactly 4 fill credits come back one a cycle, then misses that
       complete. Bench run test=cases (``reset_old_ack.case``).
   * - R37
     - ``lsu_req_ready`` was forced low from the first stage of the core reset synchronizer, which
       may be metastable.
     - serious
     - Reset synchronizers have three stages. The first drives only the second,
       ``lsu_req_ready`` is forced low from the second and the logic is reset from the third.
     - Bench run test=resets: core resets at random points of traffic, and requests waiting at the
       end of a core reset. Bench test reset_requests, in the run
       test=fill_buffer,return_only,reset_requests: a core reset 0 to 23 cycles into a stream of
       loads, stores or both, with a request offered in every cycle before, during and after it.
       The first request after the reset must be taken at the first ready edge and served, and
       every run checks that no request is taken from the second edge of a core reset until three
       edges after it ends. Sign-off crossings check of run rtl-freeze (8 of 8 crossing items).
   * - R38
     - In run rtl-freeze, setup missed by 64.4 ps at the clock-gating checks of the four fill FIFO
       entries (``u_l2_link.g_fill_entry[i].u_gate.u_icg/ENA``). Their enable came from
       ``l2_fill_valid`` behind the 640 ps east input delay, and the gates sit early in the clock
       tree.
     - serious
     - The gate of the entry at the write pointer is open whenever the link is up and the FIFO is
       not full, from registers only, and the write pointer still moves only with a beat. That
       entry holds nothing then, because the L2 sends a beat only against one of the 4 fill
       credits, and a credit goes out only after its entry has been read.
     - Bench test fill_buffer, in the run test=fill_buffer,return_only,reset_requests: fill
       beats in every cycle that credits allow while the FIFO goes from full to not full, and
       the RTL check that no beat arrives while the FIFO is full, in every bench run. Setup at the
       gate enables is to be shown by the next routed run.
   * - R39
     - Clock trees, T1. The port budget table gave the time left inside from the mean arrival
       alone. An input captured at 0.95 x 375 ps at SS loses 45 ps to the tree's spread and the
       derate, and an output launched at 1.05 x 419 ps loses 39 ps.
     - minor
     - The specification's Timing budgets give the time left after spread and derate.
     - The sign-off slack check on the routed block, both modes, every corner.
   * - R40
     - Clock trees, T2. The specification gave no minimum port delay. With the SDC's minimum of 0,
       each input needs about 47 ps plus the flop's hold time at SS, on 1,719 inputs.
     - serious
     - The Timing budgets state the minimum of 0 and the resulting hold need. The timing stage
       adds delay cells at the inputs, and the routed ECO stage repairs hold on extracted wires.
     - The sign-off slack check, hold at SS, TT and FF.
   * - R41
     - Clock trees, T3. The skew limit of 58.8 ps at the port registers holds at SS, TT and FF,
       but the specification gave figures for SS at placement only.
     - minor
     - ``scripts/clock_report.tcl`` reports insertion and skew over all sinks and over the port
       registers at each corner with one corner loaded, on the routed block.
     - The sign-off clocks check, and the clock report of the next routed run.
   * - R42
     - Clock trees, T4. H-tree nodes placed on the strip's center line land on macros in several
       columns, and the legalizer moves them 5 to 13 um, so the column taps are no longer at equal
       wire length.
     - minor
     - None in the topology. A move of 13 um costs about 6 ps at SS, within the measured spread of
       the sinks (36 ps from the mean at placement). Taps with no sinks are not built.
     - The clock report of the routed block and the sign-off clocks check.
   * - R43
     - Clock trees, T5. The fill FIFO entry at the write pointer is clocked in every cycle in which
       the FIFO has room, 516 flops, whether or not a beat arrives.
     - minor
     - Kept. The register-only enable removes a port from the clock-gate enable whatever the tree,
       and the power of the extra clocking is counted in the sign-off power figure.
     - The sign-off power and IR checks on the workload.
   * - R44
     - Clock trees, T6. The specification gave no clock slew figure, while long trunk segments
       (110 um) and H-tree wires (96 um) at 19.3 ohm/um approach 60 ps on a distributed wire alone.
     - minor
     - The clock-pin slew limit is 60 ps at TT. The routed run reports the slew at every clock
       pin, and a repeater is added to any segment over the limit.
     - The sign-off clocks check, slew at TT.
   * - R45
     - Clock trees, T7. The insertion arithmetic in the specification did not add up with its own
       rates (410 to 500 ps for a stated 400 ps).
     - minor
     - The Clock trees section gives the delay of each level as measured instead.
     - The clock report of the routed block.
   * - R46
     - Clock trees, T8. A gate of 576 registers becomes 36 or more gate copies, and the
       specification did not say how a netlist with copies is compared with the synthesized one.
     - minor
     - The final netlist is compared with the synthesized netlist register by register, and each
       register's clock is proved to be the same function of ``core_clk``, the enable and the test
       enable, whichever copy drives it.
     - The sign-off equiv and rtl checks on the final netlist.
   * - R47
     - Power grid, G1. The only static-drop figures were those of the grid without bundles (12.2% on
       VDD and 13.6% on VSS), and nothing showed that the bundles bring VSS down by a factor of 4.5.
     - serious
     - The specification gives the sign-off IR figures of both grids on one routed database and
       the power that they rest on. The figure of a full run with the bundles is still to come.
     - Sign-off power and IR checks on the routed database of run release-1, as built and with the
       grid redrawn: 12.2% and 14.0%, then 1.97% and 2.78%. Run release-1.1, built with the
       bundles: 1.96% and 2.75% at 46.5 mW.
   * - R48
     - Power grid, G2. Between the bundles a data macro's middle is fed through its M5 straps
       alone. With 0.12 um straps, about 0.36 um of M5 for each net over a macro, the review's
       estimate gave 21 to 24 mV on that span alone, the whole limit.
     - serious
     - Not changed. The sign-off figure, which includes that span, is 1.97% on VDD, with its worst
       point on a data macro. The specification gives the M5 straps, and names widening them (up to
       0.408 um) as the next step if the margin shrinks.
     - As R47.
   * - R49
     - Power grid, G3. VSS has 14 feed points against 16 for VDD, and its farthest points lie
       50 um from a VSS feed column at the west end and 36 um at the east end.
     - medium
     - Not changed, because the feed-point array is the integration team's. The VSS figure is given
       on its own (2.78%, worst point at the west end).
     - As R47.
   * - R50
     - Power grid, G4. About 74 of the M6 pin slots of the east edge lie at the heights of the
       M6 power straps, which end about 1.4 to 5 um inside the die's east edge, so a pin there must
       leave M6 within that distance.
     - medium
     - Not changed. The logic pairs and band pairs reached the east end in every routed run so
       far, and the bundles add 5.6 um of height.
     - Detailed route of run grid-2pair (8 threads): no router marker, and the sign-off routing
       check alone on that database passes (opens, shorts, pins inside the die). DRC and the
       rest of sign-off were not run on it.
   * - R51
     - Power grid, G5. The crossing budget passed bundles of three pairs, which overflowed, so it
       could not tell a pass from a fail. It left out the band pairs, the spacing beside a power
       strap, the M2 rails and the route's own reserve.
     - medium
     - The table counts 1,351 M6, 212 M4 and 245 M2 tracks, the specification gives the reserve by
       layer, and it says that only the global route decides the budget, with the crossings of the
       runs with two and three pairs.
     - Global route of runs grid-2pair (no overflow, 1,151 nets on M6 at x 265 to 303 um) and
       grid-3pair (overflow 73).
   * - R52
     - Power grid, G6. Widths, pitches, offsets and net order of the straps, the coordinate frame
       and the runs behind the trials were missing, so the statement on feed columns over macros
       could not be checked.
     - minor
     - The specification gives a table of every grid layer in die coordinates, the feed columns
       that land over macros, and the runs.
     - Read against the routed database of run release-1 with the grid redrawn.
   * - R53
     - Clock trees, port-register delay in the routed ECO stage. A south input register moved from
       60 to 20 ps before the mean needs about 40 ps more hold on its input at SS, and so does a
       scan link from an undelayed neighbor on the same leaf. The paragraph said only that the
       changed nets were routed, claimed that the port budgets then held at every register, and
       gave no figure at FF, no fanout of the new buffers and no per-register limit.
     - medium
     - The specification states that each round repairs hold at SS and FF on every path, scan
       inputs included, after the buffers go in; gives the depth (ten to twelve cells), the fanout
       of a ``BUFx2`` (16), the per-register limit at every corner and the mean taken again each
       round; and says why the reset synchronizer's first stage may move apart from the second.
       The claim about the port budgets is withdrawn.
     - Trial eco-trial: sign-off's clocks check (no port register over the limit at SS, TT or
       FF) and hold met at every corner in both modes on its final database.
   * - R54
     - ECO 1, ``COMMAND`` bit 2 (``CLEAR_COUNTERS``), worked through the requirements and the
       specification alone, without the RTL or the bench. The first text said the counter of a load
       in the clear's own cycle "reads 1", though a later read also sees later loads. It did not
       say that at most one load is counted in a cycle, gave no order between the clears and a
       held ``INVALIDATE`` in one write, and said "since reset" without naming the core reset. The
       older statement that an APB reset may be as short as 2 APB cycles breaks "at most once",
       since the core half could capture the held request word again.
     - medium
     - The specification and the interface give the rule once each: the counter of a load counted
       in the clear's cycle restarts at 1 and the other at 0, at most one load is counted a cycle,
       both clears come in the cycle after the snapshot cycle and no later than the invalidate slot,
       and the counters count since the last core reset or clear. The APB reset's own need is given
       as about 37 ns in ``func``, within the specified 50 ns. A write cut short by a reset may have
       carried out its clears without its ``INVALIDATE``. An APB access phase that outlasts an APB
       reset is still not described.
     - Bench run test=apb on the patched copy (``make eco1-bench``): a clear swept over 18 offsets
       in a stream of hits and misses, the exact clear cycle found over 26 offsets through the
       parity log of a ``0x6`` write, a ``0x7`` write with all three effects checked, and a ``0x4``
       write refused during a core reset. The case fails on release 1.1's RTL, where bit 2 is
       ignored. Run release-1.2: test=apb passed in the ECO's sign-off, in the bench and at gate
       level on the ECO's final netlist. From release 2.0 the change and its case are in the RTL
       and the bench themselves (``make bench``), and test=apb passed in run release-2.0's
       sign-off, at RTL and at gate level.
   * - R55
     - The sign-off's mutants check leaves one control mutant alive: ``u_tag_pipe.load_hits[31]``
       stuck at 0. No bench run counts 2\ :sup:`31` loads, so bit 31 never rises.
     - minor
     - No test kills it. A directed case would have to start the counter near its wrap, and the
       bench can reach the counter only through loads and APB reads: the sign-off's bench rules
       forbid a reference into the design (no force or deposit), ``LOAD_HITS`` is read-only, and
       ``CLEAR_COUNTERS`` (ECO 1) only zeroes it. Counting up to bit 31 at one load a cycle takes
       2\ :sup:`31` cycles, hours of simulation against the 40 s that all bench runs share. The
       mutant stays listed.
     - Sign-off mutants check of runs closure-14, release-1.1 and release-1.2 (19 of 20 control
       mutants). On the patched copy of ECO 1 the draw differs, and all 20 control mutants were
       caught (trial and run release-1.2).
   * - R56
     - Release 2.0 builds the clock trees again on a new placement that holds spare sinks, and
       nothing bounds its port-register arrival. A mean 10 ps later at FF than release 1.2's
       240.1 ps leaves the top, balanced to release 1.2, 10 ps short on inputs whose hold margin is
       +8.7 ps (south) and +8.8 ps (east), while the block's own sign-off still passes.
     - serious
     - The mean arrival at the port registers of both clocks stays within 5 ps of release 1.2's at
       SS, TT and FF. Where it cannot, the integration notes tell the top to rebalance and give the
       new figures, and the promise is limited to the physical interface.
     - Run release-2.0: the sign-off's mean arrival at the port registers against release 1.2's
       at SS, TT and FF, in its release record. Trial t20a read ``core_clk`` 6.3, 5.6 and 5.3 ps
       late, so the flow's last stage makes the trunk's second repeater SLVT (commit 82355e0).
   * - R57
     - The spare mix had no hold delay cell. A fix in which a spare flop samples a flop 15 um away
       on another leaf (arrivals spread 225 to 282 ps at FF) misses hold at FF, and a metal-only
       change cannot add the delay cells (17 to 41 ps each) that the flow uses.
     - serious
     - Every cluster holds two hold delay cells, ``HB1xp67`` and ``HB4xp67``, and an ECO prefers a
       spare flop on the same leaf as its source.
     - The spares check counts both in each of the 37 clusters (runs t20a and release-2.0). Hold at FF of a
       used spare is left to ECO 2's sign-off.
   * - R58
     - Spares kept off the chains fail the floorplan check's scan coverage (every scan flop in a
       chain), and a used spare flop would need two new shift links that only spare cells could
       repair for hold.
     - serious
     - Spares go in after global placement and before scan stitching, and the spare flops are
       stitched like every other flop, so their links get the flow's shift hold repair. A used
       spare flop changes only its ``D`` and its output's loads.
     - Run release-2.0: the floorplan check (every scan flop on a chain) and the scan shift
       simulation through all 16 chains, the 74 spare flops among them. ECO 2's layout is not
       built yet.
   * - R59
     - A spares check that demands every spare input tied and every output unloaded fails on
       every correct metal-only ECO, so release 2.1 could never come from a passing run.
     - serious
     - An ECO writes the list of the spares it uses. The check holds the unlisted ones to the
       rules and confirms that every listed one changed.
     - The spares check on release 2.0's layout with the empty list, and its bad twin
       (``make check-spares-bad``: a spare inverter wired to a spare ``NAND2x1`` and left off the
       list fails as "unused spares"), both in run release-2.0's own checks.
   * - R60
     - A spare flop cannot hang on a leaf before the tree exists, an ECO's reconnection of a
       dont_touch spare may be refused, a bound on rerouted nets "from the patch's size" means
       nothing when no cell is added, a 25 by 30 um grid gives 27.5 um to the farthest cell, not
       20, and the rule that every cell serves the function needs the spares' reason.
     - minor
     - Spare flops hang on the clock root before the tree, an ECO clears dont_touch on the spares
       it uses (the check's bad twin had to, since OpenROAD refuses to connect a pin on a
       dont_touch net), the bound is derived from the spares used and the nets changed, the
       distance rule is 30 um Manhattan, and the specification gives the spares' reason.
     - The spares check in run release-2.0 (each spare flop clocked from its port through
       buffers, the 30 um rule). The bound on rerouted nets waits for ECO 2's goals.
   * - R61
     - The specification gave neither the 5 ps rule of R56 nor release 1.2's mean arrivals, and
       the sign-off bounds only the spread around the block's own mean (58.8 ps at SS). A release
       2.0 15 ps later at FF with every port register within 40 ps of its own mean passes sign-off.
     - serious
     - The specification's clock figures give release 1.2's means at SS, TT and FF for both clocks
       and the 5 ps rule, and each release record compares its sign-off means with them.
     - The specification's clock figures; the release record of run release-2.0.
   * - R62
     - The middle row of each channel's clusters lies on the H-tree's spine (y = 47.1 um). Two
       cluster centers fall within 1 um of a tree node (60.6 um against a tap at 59.9 um, 311.4 um
       against a node at 311.6 um), so legalizing the spares first could push tree buffers off
       their places.
     - minor
     - None in the flow. The tree buffers are placed after the spares and legalized with them.
     - Trial t20a against run release-1.2 at the tree stage: the 31 H-tree nodes moved by at most
       0.65 um, and the mean ``core_clk`` arrival at the port registers (placement parasitics,
       SS) moved by 1.3 ps.
   * - R63
     - "Every input tied" fails on all 74 spare flops, whose clock, scan-enable and scan-in pins
       are connected by design.
     - minor
     - The specification and the check give the rule pin by pin: a spare flop's ``D`` is tied, its
       clock comes from its clock port through buffers and inverter pairs, ``SE`` is on
       ``scan_en``, and its output feeds only its chain link.
     - The spares check on release 2.0's layout (74 of 74 flops pass).
   * - R64
     - "Every standard cell within 30 um of a cluster" would fail on taps and fill in the bands of
       rows above and below a macro column, about 41.6 um from the nearest cluster.
     - minor
     - None needed: the floorplan cuts every row over the data macro columns, bands included, so
       no cell stands there. The check counts every cell but the macros, taps and fill included.
     - The spares check in run release-2.0, over every cell but the macros.
   * - R65
     - Counts in the specification were stale for release 2.0: 731 flops per core chain, not
       "fewer than 730"; chain parity given only for release 1.2; 52 ``apb_clk`` sinks; no row for
       the spares among the cells that layout adds; 1.1% of the placed cells, not 1.2%.
     - minor
     - The specification states release 2.0's flop and chain counts and parity, adds the spares to
       the cells that layout adds, and gives their share from the run.
     - Read against trial t20a's stitching log and final database.
   * - R66
     - Two errors in the derivation of the cluster grid: a 25 by 30 um pitch over a channel of
       about 40 by 94 um gives 2 by 4 clusters, not 4 by 4, and the farthest row point of a 2 by 3
       grid lies 25.6 um from its center, not 26.
     - minor
     - The specification gives the channels' measured size, 2 by 4 (49 clusters in all) for the
       plain pitch, and the farthest point per grid.
     - Trial t20a's placement log, where the spare script prints each channel's size and
       grid.
   * - R67
     - Nothing keeps the spares in place after insertion. The tree, hold repair (about 7,800 delay
       cells) and the routed ECO rounds legalize around them, so a cluster could spread past the
       30 um rule late in the flow.
     - minor
     - None in the flow: the spares check measures the distance on the final layout, where it
       counts.
     - The spares check on the final layout of run release-2.0.
   * - R68
     - ECO 2's recipe, read against release 2.0's plan: a spare flop "on the same leaf as the
       register it samples" adds a cycle before the status snapshot, no spare flop shares a leaf
       with a gated register, and the new net is at least 154 um long across three macro columns,
       not about 100 um.
     - minor
     - ECO 2 samples the store buffer through gates alone, in the snapshot cycle with every other
       field, and uses no spare flop. Its long input takes three spare buffers across the macro
       columns.
     - The specification's store-buffer status (no register in the bit's path); ECO 2's trial
       record (spares used, the routed net).
   * - R69
     - ECO 2's first text, read against the requirements and the rest of the specification: the
       retire edge that decides bit 3 was not settled (a beat "sent" could mean loaded into the
       output register or transferred, and "update done" differed between sections), the
       snapshot edge was given but not the capture edge, the interface claimed edge-exact cases
       that no port shows, and the acknowledge's edge against the snapshot load was not given.
     - serious
     - The specification's store-buffer status defines the live state by edge: live from the
       accepting edge, retired at the first edge by which the last beat is in the link's output
       register and the cache work has ended at its data-stage edge. It gives both snapshot
       edges. The APB handshake gives the snapshot cycle and the acknowledge's edge. The
       interface gives the port-level rule and says that a store near the read can show either
       way.
     - Bench run test=store_buffer (ECO 2's bench patch): stores placed at 13 offsets around the
       read, each edge case reached. The second text was not reviewed again.
   * - R70
     - The interface's drain procedure (bit 3 at 1 and both counters at 0) shows neither loads,
       misses nor fills, misses a store held at the LSU port, and passes after a core reset that
       dropped the stores or after a stray acknowledgment zeroed the counter. Software cannot tell
       release 2.1 from 2.0 by ``ID``, and on 2.0 the poll never ends.
     - serious
     - The interface says what the procedure shows (every store has reached the L2 and the
       cache), names what it does not, asks for no store at the port, bit 3, the agent counter and
       ``ACK_ERROR`` in one read, warns of a core reset, and tells software to know the release or
       give the poll a time-out. Unlisted bits read 0.
     - None: ``ID`` stays as released, since a new value would change logic in the APB domain
       beyond the ECO.
   * - R71
     - Smaller faults of ECO 2's first text: the rule only at depth 1 in the interface, no value
       after a core reset or in shift, "a core-register read" taken to include ``COMMAND``, the
       system counter named where only the agent counter counts every store, the rule given
       twice in different words, and style (clauses joined by colons and semicolons, the paragraph
       placed ahead of the store rate).
     - minor
     - The interface gives the rule for any depth, the value after reset, and the four registers
       that are read by snapshot. The exact rule stands once, in the specification, under its own
       heading after the store rate.
     - Read against the second text.
   * - R72
     - The insertion aim of about 300 ps breaks the port-register rule. At depth 1 at least 3,400
       of the 11,017 sinks are port registers held near 375 ps at SS, and a 300 ps mean would put
       the rest near 255 ps, about 145 ps of skew at SS and 70 ps at FF. The fill register to
       return register path (one mux) would then fail hold at FF on all 1,024 bits. The east-end
       sinks are also at least 355 um from the west clock pin, about 320 ps of buffered wire.
     - serious
     - The aim is withdrawn. Every port register stays at release 1.2's arrival and the tree stays
       balanced around it. Clock power comes from gating coverage, leaf load and buffer sizes.
     - Trial t30b's sign-off means against release 1.2's and trials t30c and t30d's readings in
       the last stage (record of the release 3.0 trials). Open: no trial meets the 5 ps rule yet,
       and release 3.0's run is not made.
   * - R73
     - A power enable tied to 1 by a mutant is release 2.1's logic, so no bench can catch it, and
       the locked bench cannot be extended.
     - serious
     - Each such survivor is listed with a proof that the mutated RTL equals the unmutated one at
       the ports, and the mutant bars still hold.
     - Sign-off mutants (bars held, one survivor: ``|t_sectors`` stuck at 1 in ``mshr_write``).
       ``make prove-mshr-fields`` proves that mutant equal to the tag pipeline at its ports by
       induction (PROOF PASS in 3 minutes on main), and ``make prove-mshr-fields-bad`` fails on a
       mutant that differs and on a wrong clock-gate model; both run in CI.
   * - R74
     - Store-slice enables per 32 B sector change a sent L2 beat. A first store with mask bytes 0
       to 31 loads slice 0 alone, and the half-0 beat then carries slice 1's stale data in bits
       [511:256] where release 2.1 sent the store's payload. An enable on the return register
       changes ``vrf_rsp_data`` while its valid is low.
     - minor
     - A power change may alter only what the interface leaves undefined. No store-slice or return
       register enable is made in release 3.0: the store slices' data draw about 0.17 mW, and the
       return register's contents are defined at the port.
     - Locked bench; the specification's power changes, none of which changes a port value.
   * - R75
     - Useful skew on the macro clocks was bounded by the read paths' margin, which gains from it,
       while the paths into the macro and its clock-gate enable lose it.
     - minor
     - The macros are clocked one bottom-buffer stage early, sized against their 50 ps hold time
       at FF, and the paths into the macros and the gate enables must meet setup at SS with it.
     - Trial t30b's sign-off (setup +26.1 ps at SS, hold +10.0 ps at FF, worst on a macro input)
       and its hold cells on macro inputs, 410 against release 2.1's 1,197 (record of the release
       3.0 trials).
   * - R76
     - The macro power does not add up: 8 x 3.5 + 2 x 1.0 = 30.00 mW, while the sign-off books
       30.07 mW to the macros.
     - minor
     - Traced in release 2.1's report: the 0.0735 mW is switching power on the nets that the
       macros' outputs drive, booked to them as drivers. The standard-cell figure is the total
       less 30 mW.
     - The record of release 2.1's power.
   * - R77
     - Chains are stitched after global placement, before clock leaves exist, and a placed trial
       has neither tree nor hold cells, so it cannot judge chain order or clock changes.
     - minor
     - Clock changes are judged after hold repair and kept only on a routed trial. Chain order
       was not changed: the hold cells on scan inputs draw 0.03 mW in release 2.1.
     - Trials t30b to t30d: hold-cell counts after hold repair and on the routed layout, against
       release 2.1's.
   * - R78
     - The larger leaf groups and the macros' earlier clock change the tree's loads, and nothing
       held the mean ``core_clk`` arrival at the port registers to release 1.2's (within 5 ps at
       SS, TT and FF).
     - serious
     - Each trial measures the means after the tree and on the routed layout. The last stage
       trims the tree's flavors to land nearest targets taken from release 2.1 (commits 23b2ad3
       and 1fea614).
     - Trials t30b to t30g (record of the release 3.0 trials). On t30d the best choice stayed
       8.6 ps late at FF, since the upper tree's wires carried more coupling there than in t30b,
       and with a spacing rule on them (t30e) the tree came out about 40 ps early. Two more trunk
       repeaters as a designed delay (t30f) brought the best pair of trunk flavors to 4.8 ps from
       the targets. From commit 1fea614 the last stage trims by flavors on nine knobs above the
       column taps (trunk, delay repeaters and H-tree levels), since one cell's flavor moves SS
       2.5 to 6.6 times as much as FF. Run release-3.0: the stage lands 1.7 ps from the targets,
       and sign-off's clocks check reads ``core_clk`` +0.7, -0.8 and -1.2 ps and ``apb_clk``
       +0.4, +0.2 and +0.2 ps from release 1.2's means at SS, TT and FF. Met.
   * - R79
     - The macros' earlier clock came without the time it takes from the paths into the macros and
       the macro gates' enables at SS, or from hold on the macros' outputs at FF, and an AND on the
       fill FIFO's one-hot select stood before its 512-bit fan-out on the longest fill path.
     - minor
     - The FIFO's output gating is taken out, since trial t30c showed no saving from it. The
       trials give the slack of the paths into the macros.
     - Trial t30b's sign-off slack; record of the release 3.0 trials.
   * - R80
     - The specification still said that every sink is nine cells from the pin, that 33 joints
       link 34 clock nets, that flops behind a gate are reset, and gave no ID in the miss
       registers, no fields of a queue entry, no run for the sink count and no slew figure for
       the larger groups.
     - minor
     - The specification gives the 3.0 structure (registers nine cells from the pin, macros
       eight), 50 joints for 51 clock nets, the reset rule of gated data registers, the fields and
       the counts with their run.
     - Read against the specification; the slew of the larger groups in the trial record.
   * - R81
     - The power section gave shares for savings, left out the flow changes, booked the write-data
       hold cells to two changes, and did not say that a queue entry and a miss register open in
       most slots, hits included.
     - minor
     - The specification gives the expected saving of each change, the flow's among them, with the
       hold cells booked to the macros' earlier clock alone and the open slots stated. The power
       limit reads as the total at TT on the sustained workload.
     - The specification's power section; the trial record's breakdowns.
   * - R82
     - The APB registers are moved once after global placement, and legalization could push them
       east again; the message printed an absolute position.
     - minor
     - None beyond the move: the trials' ``apb_clk`` means are measured after the tree and at
       sign-off. The message gives the distance from the core's edge.
     - Trials t30c and t30d: ``apb_clk`` mean after the tree (96.2 and 99.4 ps at SS against
       release 2.1's 93.1 ps). Open: neither sign-off reached the clocks check.
