.. ===========================================================================
.. r1_first_route.rst : first clock tree, route and GDS
.. ===========================================================================

=========================================
Run r1: first clock tree, route and GDS
=========================================

1 Run
=====

The p1 netlist (``DELIVERY_DEPTH`` 4) was taken on through the clock tree,
repair at the slow and fast corners, global and detailed routing, fill and
GDS with the flow scripts of commit 660c86e. Sign-off's ``slack``,
``electrical`` and ``clocks`` checks were then run on the routed DEF, with
parasitics extracted by the command. The picture is ``images/r1_route.png``.

2 Results
=========

The figures of each stage are listed in the following table. Setup is at the
slow corner and hold at the fast corner.

=============================== ========= ======= ========= =====================
Stage                           Setup ps  TNS ps  Hold ps   Other
=============================== ========= ======= ========= =====================
Placement, ideal clocks         +22.0     0       ..        ..
Clock tree and repair           +71.0     0       +14.8     5,978 hold buffers
Global route                    +45.2     0       +15.0     overflow 1,165 tracks
Detailed route                  ..        ..      ..        0 violations
Final, extracted                +97.3     0       +7.3      37,412 cells
Sign-off slack check            +97.3     ..      +3.8      36 of 36 items pass
=============================== ========= ======= ========= =====================

The sign-off lines read as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   12 of 13 items passed (c1_pkt_ready has no port buffer)
   setup_slack_func_SS_ns 0.0973   hold_slack_func_FF_ns 0.0038
   clock_latency_ns 0.423   clock_skew_ns 0.050   port_skew_ns 0.017

The clock tree's own figures were 434 to 448 ps of insertion at the slow
corner and 13.7 ps of skew. Each of the 24 SRAM clock pins sits on a leaf of
its own, within -6.5 to +8 ps of the register mean at both corners. The
arbitrate stage ended 119.5 ps over the 100 ps B0 reserve.

3 Findings and fixes
====================

The global-route overflow lay on M6 over the bank row, where M6 is the only
horizontal layer left beside the supply straps. It exceeded only the flow's
25% reserve, and detailed routing converged to no violation, but the next
run must start detailed routing with no overflow. The root buffer was
legalized 19 um east of the die's centre. ``c1_pkt_ready`` drove logic with
no port buffer from placement on. Hold at the fast corner kept only 3.8 ps
after extraction. The own checks found the spares at 2.39% of the final
cell area (they were sized against the area before scan and repair), 23.9
um from the farthest point over a tag macro, and 44 spare flops on clock
leaves of their own. Each of these went into the next layout pass.

4 Not checked
=============

IR drop, DRC, LVS and equivalence of the routed netlist were not run in r1.
