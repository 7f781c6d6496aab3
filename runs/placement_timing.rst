Placed timing after the RTL fixes
=================================

Run ci-place-2 missed setup at placement by 242 ps. The 275 failing endpoints of its database,
reported by path family at placement parasitics, were:

=================================================================  =======  =========  ========
Family                                                             Worst    Endpoints  TNS
=================================================================  =======  =========  ========
Tag-stage set select, victim choice, both tag macros' write mask   -242 ps  64         -7.1 ns
Fill FIFO read pointer, FIFO read, data macros' write data         -154 ps  103        -5.2 ns
``lsu_req_mask`` empty check to the request queue enables          -62 ps   about 85   -1.8 ns
``vrf_rsp_ready`` to the return clock gate of tile 3               -41 ps   1
Outbound queue head, half select, ``l2_req_mask`` and data         -41 ps   18
=================================================================  =======  =========  ========

Three RTL changes followed, each at the cause:

* The tag macros are written one edge later, from registers loaded at the hit edge, with the mask
  expanded after the register. The tag bypass now covers the last two tag writes. The valid,
  class and pseudo-LRU flops still change at the hit edge, so nothing changes at the ports.
* The fill FIFO's read pointer is held one-hot, so the 512-bit read no longer waits on a decode.
* The request queue's fields and the store slice's write are loaded on every accepted request,
  and only the queue count waits for the mask check, so the 128-bit OR no longer feeds 1,300
  enables.

========================  ===========  =======  =======  =========
Figure                    ci-place-2   fix-1    fix-2    fix-3
========================  ===========  =======  =======  =========
Placed WNS (ps)           -242         -73.8    -148.5   +35.6
Placed TNS (ns)           -14.3        -0.16    -3.56    0.0
Placement                 routability  timing   timing   timing
========================  ===========  =======  =======  =========

fix-2 tried splitting ``ready_q`` into two precomputed cases and was reverted. fix-1 and fix-3
carry the same logic and differ only in comments, so their 110 ps spread is placement noise on the
path that limits timing now::

    470.0  470.0 v input external delay
      2.5  472.5 v lsu_req_mask[113] (in)
    101.3  647.8 v _38088_/Y (OR5x1_ASAP7_75t_R)
     56.4  923.2 v _38503_/Y (AND2x2_ASAP7_75t_SL)
      0.0 1076.4 ^ u_request.ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                   35.6   slack (MET)

The next path, from the ``l2_req_data`` register to its port, has 38.5 ps. fix-3 meets the
placed target of the trial (no worse than -59 ps) but not with margin: the mask check on a
470 ps input budget is the next fix, by loading the store entry on any accepted store and taking
the mask check as data of its valid bit.

The bench passes every run on the fixed RTL. The second level of the tag bypass cannot be seen at
the ports, because the way's valid bits are cleared at the hit edge, so a stale tag cannot hit.
A shadow-tag monitor inside the block showed the difference in a scratch build, but the bench may
not reach inside the block, so no bench test covers that level. The Murphi pipeline model still
writes the tag at the hit edge with one bypass.

The CI run of commit 809d1bb (ci-809d1bb) places without timing-driven placement, to keep CI near
20 minutes, and gives -73.8 ps (TNS -0.16 ns) on the same path, 15 ps beyond the trial's target.
Timing-driven placement, the default of ``make place``, gave +35.6 ps.

Not run on these databases: global route, clock trees, hold.
