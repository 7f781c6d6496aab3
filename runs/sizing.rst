Store-buffer depth from the first synthesis
===========================================

The cell estimate of the block is 48,000. The parameter that moves area most is
``STORE_BUFFER_DEPTH``, which the architects accept from 1 to 3. The final RTL of commit a9e3d95
was synthesized flat at the slow corner with LVT, RVT and SLVT cells at each depth, with
``make BUILD=build/size_dN STORE_BUFFER_DEPTH=N synth``.

=====  ======  ======  ======  ======  ===============================
Depth  Cells   Flops   SLVT    Macros  Distance from 48,000
=====  ======  ======  ======  ======  ===============================
1      43,852  10,895  10.9%   10      -4,148
2      52,990  12,132   9.8%   10      +4,990
3      65,201  13,389   9.7%   10      +17,201
=====  ======  ======  ======  ======  ===============================

Depth 1 comes nearest, so the block is built with ``STORE_BUFFER_DEPTH = 1``. No depth comes
within 4,000 cells of the estimate. The design was neither padded nor cut to close the gap.

One entry costs about 1,240 flops and 9,100 cells at depth 2, more than twice the 2,000 cells
that the plan assumed, because each tile's entry needs its own write port muxes from the LSU data,
the merge write-back and the beat read.

With one entry, back-to-back full-line stores run at one per three cycles (bench figure
``store_cycles_per_line`` 3.00, run ``test=workload``). The requirements accept that rate at depth 1.

An earlier synthesis of the RTL as it stood during integration gave 45,021, 58,473 and 65,092
cells for depths 1 to 3, and the same choice.

After the timing fixes of commit 809d1bb, the same synthesis at depth 1 gives 42,351 cells
(9.9% SLVT), in the CI run of that commit.
