First placement and global route
================================

The first runs took the full netlist through floorplan, grid, scan swap, placement and a global
route on the trial core of 389.988 by 96.930 um (die 392.148 by 99.090 um), with the tiles in the
order 0, 2, control, 1, 3 and the data macros facing their channels. The layout picture of
ci-place-2 is ``placed_trial.png`` beside this record.

Eastern macro columns
---------------------

The plan asked for the first global route of the real netlist to be judged at the two eastern
macro columns before anything else, and for a turned-macro floorplan if they overflowed. They did
not. The router reported no overflow on any layer in trial-d2 and in ci-place-2::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              462427        199087           43.05%             0 /  0 /  0
    M4              720957        272907           37.85%             0 /  0 /  0
    M6              900993        441498           49.00%             0 /  0 /  0
    Total          4459283       1581553           35.47%             0 /  0 /  0

The nets that cross each macro column on a horizontal layer, counted from the route guides of
ci-place-2, against the tracks of the cut (``reports/7_column_crossings.rpt``):

===============  ===========  ===========  =============  =========
Column x (um)    M2           M4           M6             All nets
===============  ===========  ===========  =============  =========
265.4 to 302.8   163 of 359   242 of 269   1,217 of 1514  1,622
342.4 to 361.1   144 of 359   209 of 269     967 of 1514  1,320
===============  ===========  ===========  =============  =========

The demand is higher than the plan's 1,190 (the column between tiles 1 and 3 carries 1,622), and
M4 reaches 90% there, but M6 keeps 20% in reserve. The turned-macro trial was therefore not
needed, and the floorplan stays as planned. The grid departs from the plan in one point: M5 and
M7 both run north to south on this kit, so M5 cannot join M7 over a macro through stacked vias,
and without M6 over the columns the grid fell apart into islands between them. One VDD and VSS M6
pair now runs in each cell-free routing band and crosses every column, at a cost of about 36 of
the 1,514 M6 tracks of a cut.

Scan enable in the functional constraints
-----------------------------------------

ci-place-1 missed setup by 606 ps. Its worst path ran from ``scan_en`` with 45% of the period as
input delay through six fanout buffers to the scan-enable pins of the fill buffer at the east
end::

    529.4  529.4 ^ input external delay
    ...
    163.7 1678.5 ^ fanout6076/Y (BUFx2_ASAP7_75t_L)
      5.2 1683.7 ^ u_l2_link.g_fill_entry[1].data_q[474]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                 -606.4   slack (VIOLATED)

``scan_en`` changes only with the clocks stopped or at the shift rate, and sign-off holds it low in
the functional mode. The functional constraints now hold it low for the flow too, and the shift
constraints keep its own timing. ci-place-2 then placed at -242 ps.

Remaining setup misses
----------------------

The worst path of ci-place-2 is in the RTL. It runs from the registered set select of the tag
stage through the victim choice into the write mask of both tag macros, whose 128 mask pins cost
500 ps of buffering::

      0.0 u_tag_pipe.t_set_select[8]$_SDFFCE_PP0N_/CLK
    826.0 v _39847_/Y (NAND2x1_ASAP7_75t_R)   u_tag_pipe.tag_write_mask[32]
     33.1 1333.5 ^ u_tag_pipe.u_tag_sram1.u_sram/wmask_in[14] (fakeregfile_64x64)
                 -242.1   slack (VIOLATED)

The run of the earlier netlist at depth 2 (trial-d2, with ``scan_en`` still free) also showed
``lsu_req_mask`` through an OR reduction to the store-buffer entry enables of all four tiles, and
the outbound queue head of the L2 link to the store-slice enables across the strip, about
-715 ps. Timing-driven placement (trial-d2-td) gained about 550 ps over routability-driven
placement on that netlist.

========================  ===========  ===========  ===========
Figure                    ci-place-1   ci-place-2   trial-d2
========================  ===========  ===========  ===========
Depth                     1            1            2
Placed WNS (ps)           -606         -242         -844
Placed TNS (ns)           -1,451       -14.3        -1,503
Global-route WNS (ps)     not run      -456         -878
Overflow                  not run      0            0
Utilization               52.4%        52.4%        56.7%
========================  ===========  ===========  ===========

Not run: timing repair after placement, clock-tree synthesis, hold at the fast corner, and IR.
