.. ===========================================================================
.. r2_second_pass.rst : second layout pass on the DELIVERY_DEPTH 6 netlist
.. ===========================================================================

==============================================
Run r2: second layout pass, DELIVERY_DEPTH 6
==============================================

1 Run
=====

The netlist of the RTL at commit c5e4232 (``DELIVERY_DEPTH`` 6, 22,802
synthesized cells) was taken from floorplan to GDS with the fixes that run
r1 called for, in the flow of commit b0e2020. Sign-off's ``slack``,
``electrical``, ``placement``, ``macros``, ``grid`` and ``routing`` checks and
the block's own checks were run on the result. The pictures are
``images/r2_place.png`` and ``images/r2_route.png``.

2 Fixes
=======

The causes found in r1 and the fixes are listed in the following table.

================================ ==============================================
r1 finding                       Fix in r2
================================ ==============================================
Spares 2.39% of final cell area  Sized at 3% x 1.45 of the placed area, since the
                                 area grew 1.32 times from placement to the end
Spare reach 23.9 um over a macro Groups split over two rows to fit the channels,
                                 and added at the die's farthest points
44 spare flops on own leaves     Spare clock pins kept off the tree and hung on
                                 a nearby working register's leaf, two a leaf
``c1_pkt_ready`` unbuffered      Timing-driven placement had removed its port
                                 buffer; a hook restores one at every switching
                                 port and marks the port buffers dont-touch
Overflow 1,165 tracks on M6      M6 is the only horizontal layer over the bank
                                 row and the straps take 7.7% of it; its extra
                                 reserve is removed and global route runs longer
Root 19 um east of the centre    The centre fell in a 2.18 um gap between bank
                                 pairs; the gap is 5.4 um and the root's site is
                                 blocked from the floorplan on
Hold +3.8 ps at sign-off         Repair hold margin raised from 15 to 25 ps
================================ ==============================================

Hanging every spare flop on the nearest leaf driver was tried first. It put
22 spare flops on one leaf, whose slew reached 700 ps and failed the
``u_miss`` arbitrate and fill paths, so each leaf now takes at most two.

3 Results
=========

The figures of each stage are listed in the following table. Setup is at the
slow corner and hold at the fast corner. Cells exclude taps, fill and
macros, and include the 1,584 spare cells.

=============================== ========= ======= ========= ========== ======= ========
Stage                           Setup ps  TNS ps  Hold ps   Overflow   DRC     Cells
=============================== ========= ======= ========= ========== ======= ========
Placement, ideal clocks         +4.8      0       ..        ..         ..      29,370
Clock tree and repair           +24.3     0       +17.7     ..         ..      40,167
Global route and repair         +36.6     0       +15.9     4 tracks   ..      42,584
Final, extracted                +56.8     0       +12.0     ..         0       42,584
Sign-off slack check            +62.5     ..      +9.7      ..         ..      ..
=============================== ========= ======= ========= ========== ======= ========

The four overflowing tracks lie on M3, M4 and M7, none on M6, and every edge
has real tracks free; detailed routing ended with no violation. The
arbitrate stage had 81.9 ps after the tree, 119.0 ps after global route and
200.8 ps at the end, against the 100 ps B0 reserve. The sign-off groups
placement (4 of 4), grid (7 of 7), macros (11 of 11), electrical (13 of 13),
slack (36 of 36) and routing (5 of 5) passed. The own checks all passed:
16 of 16 chains shift, no control output is unknown after reset, 0% SLVT,
spares at 3.29% of the cell area with 19.58 um of worst reach and every
spare flop on a shared leaf and a chain, 46.02% utilization, and no M7 shape
on a reserved track.

4 Open
======

The 25 ps hold margin took 8,669 hold buffers at the tree step, 7,028 of
them on scan-input paths. The SRAM clock leaves arrive on average 56 ps
after the registers' mean at the slow corner, up to 127 ps, which the hold
buffers absorb. 125 of the 176 spare flops sit on gated leaves, because the
tree has only 66 ungated ones. Global route still ends 4 tracks over the
flow's reserve. The whole sign-off was not run on r2: its netlist named
some instances like nets, which the Verilog reader refuses (run r3).
