.. ===========================================================================
.. r4_grid_rules.rst : power-grid fix for two DRC rules
.. ===========================================================================

==============================================
Run r4: power-grid via stacks within the rules
==============================================

1 Run
=====

Run r3 failed two DRC rules, both in the power grid's M5-to-M8 via stacks.
The stacks under each M8 stripe had about 20 rows of cuts at 0.078 um. Each
left an M6 pad 1.536 um tall, above the 0.64 um of M6.W.2, and a V7 column
of 21 rows, 1.592 um long, past the 1.536 um of M7 that the V6 array laid,
so the end cuts of V7 had no enclosure (V7.M7.EN.1). The grid script now
limits the stacks to eight rows, which gives 0.600 um pads and V6 and V7
columns of equal length. The layout was rebuilt from the floorplan with the
flow of the commit that makes this change. The picture is ``images/r4_route.png``.

2 Results
=========

Sign-off's ``drc``, ``grid`` and ``ir`` checks were run on the rebuilt grid,
with the following lines.

.. code-block:: text

   drc   rule/M6.W.2 and rule/V7.M7.EN.1: no marker (r3: 676 and 104)
         drc_violations 0, deck on 141 of the die's 703 windows
   grid  7 of 7 items passed
   ir    VDD 0.603%, VSS 0.613% (r3: 0.572% and 0.472%), limit 3%

The flow's timer gives setup +55.0 ps at the slow corner and hold +14.8 ps
at the fast corner (r3: +56.8 and +12.0), and the arbitrate stage +187.4 ps,
87.4 ps over the B0 reserve. The floorplan check, the M7 check and the spare
check pass on the rebuilt layout.

Sign-off's ``slack`` and ``clocks`` checks were then run on r4 itself.

.. code-block:: text

   PASS  slack   36 of 36 items passed (setup +75.1 ps, hold +11.8 ps)
   FAIL  clocks  12 of 16 items passed
     fail port_skew/func/TT/clk: 0.070469 ns (at most 0.0625),
          u_ftq.port_frame[1] at 0.3486, mean 0.2782; 50 of 1101 over
     fail port_skew/func/SS/clk: 0.11039 ns (at most 0.0625),
          u_ftq.port_frame[1] at 0.497, mean 0.3866; 50 of 1101 over
     fail slew/func/TT: 74.151 ps (at most 60), spare_120_SDFHx1_1/CLK;
          8 of 8833 pins over

The grid change moved the routing, and the port-register spread grew from
68.0 to 110.4 ps at the slow corner and now fails at the typical corner
too. The pending list carries these figures.

3 Not checked
=============

The drc check ran on an intermediate build whose grid is the same as r4's
but whose spare flops were hung on other leaves. That change made the clock
results worse (port registers up to 107.9 ps from the mean at the slow
corner, 14 spare flop pins at 78.6 ps of slew) and was taken back. The
rest of the whole run has not been run on r4.
