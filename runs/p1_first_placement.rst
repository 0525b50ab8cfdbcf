.. ===========================================================================
.. p1_first_placement.rst : first placement of the whole block
.. ===========================================================================

=========================================
Run p1: first placement at 800 MHz
=========================================

1 Run
=====

The first synthesized netlist of the complete RTL (``DELIVERY_DEPTH`` 4,
21,134 cells of which 7,555 flops and 24 macros) was taken through floorplan,
power grid, scan swap, spare cells, chain stitching and global and detailed
placement, with the flow scripts of commit 129d78a. Timing is from the
``func`` constraints at the slow corner with ideal clocks, scan flops, clock
gates, 5% derates and 40 ps of setup uncertainty. The picture is
``images/p1_place.png``.

2 Results
=========

The floorplan and placement figures are listed in the following table.

========================================= ===================
Figure                                    p1
========================================= ===================
Core outline                              359.4 x 179.8 um
Die outline                               363.7 x 184.1 um
Utilization at floorplan, spares included 46.15%
Placed cells (no taps, fill or spares)    25,870
Placed-to-synthesized ratio               1.225
Spare groups                              112 (3.09% of cell area at floorplan)
Scan chains                               16 (15 on clk, 1 on pclk)
Worst setup slack                         +22.0 ps
Total negative slack                      0
========================================= ===================

The worst slack of each stage, from the placement report, is given in the
following table.

======================= ========= ==============================================
Stage                   Slack ps  Endpoint
======================= ========= ==============================================
Input ports             22.0      u_deliver0.pkt_data[75] (from c0_pkt_ready)
Tag compare             42.0      u_apb.counter[3][15]
Fill data to banks      91.8      g_bank[15] wd_in[19]
Output ports            139.5     ord_valid[0]
Issue to tags           245.8     g_way[0] tag macro ce_in
Arbitrate to banks      272.9     g_bank[15] ce_in
Data and crossbar       599.3     u_pipe0.r_data[86]
======================= ========= ==============================================

3 Findings
==========

Placed timing met the 5% window (no worse than -62 ps) with margin, so no RTL
path had to be cut at this point. The longest path runs from
``c0_pkt_ready`` through the delivery buffer's pop and bypass selection into
the packet output register, 500 ps of it outside the block. The arbitrate
stage has 173 ps over the 100 ps B0 reserve at placement.

Logic gathers in the north and south centre, and the bank channels stay
nearly empty. The spare grid doubled "around the arbiter" could not find
arbiter cells by name, because the arbiter is flattened into its
neighbours, so the doubled grid sits above the bank row's centre instead.
The synthesized count is far below the estimate of 50,000 cells (section
8 of the specification); the depth was set from it afterwards.

4 Not checked
=============

Clock tree, routing, IR drop and DRC were not run in p1.
