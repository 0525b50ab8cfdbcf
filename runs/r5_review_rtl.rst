.. ===========================================================================
.. r5_review_rtl.rst : layout of the RTL with the review's fixes
.. ===========================================================================

===================================================
Run r5: the review's RTL through the unchanged flow
===================================================

1 Run
=====

The RTL gained the predictor kill and restart, the ``kill_all`` outputs and a
three-cycle resteer filter (DR-13, DR-14, DR-16, commit 25ca3a3). It was
synthesized and laid out with the flow of run r4, whose clock tree hooks were
unchanged, to see what the new logic and the seven new ports cost before the
tree was reworked.

2 Results
=========

Synthesis gave 23,279 cells (22,778 before) and the synthesized netlist is
equivalent to the RTL. The flow's timer read the following figures.

=================================== ========== ==========
Figure                              r4         r5
=================================== ========== ==========
Setup at placement, ps              ..         +68.1
Setup after routing, ps             +55.0      +55.8
Hold after routing, ps              +14.8      +9.9
Arbitrate stage after routing, ps   +187.4     +271.0
=================================== ========== ==========

Sign-off was run on r5 without the bench, coverage, mutants, gate-level
simulation and power, whose bench had not yet taken the new ports. It gave
these lines.

.. code-block:: text

   PASS  slack   36 of 36 items passed
   PASS  drc     3 of 3 items passed
   FAIL  clocks  14 of 18 items passed
     port_skew/func/SS/clk  0.033222 ns (at most 0.0625),
                            u_miss.port_paddr[3] at 0.423, mean 0.3898
     fail slew/func/TT: 73.98 ps (at most 60), spare_85_SDFHx1_1/CLK;
          11 of 8862 pins over
   FAIL  design  bench/inside: the bench under work reached inside the design

The port-register spread passed at 33.2 ps, against 110.4 ps in r4 on the
same tree hooks, so the spread moved with the placement rather than being
fixed by it. The spare flops' clock slew still failed, and ``ir`` and
``goals`` could not pass without the power run.

The picture is ``images/r5_route.png``, drawn by ``flow/route_picture.tcl``
from r5's final DEF and reduced to 800 pixels wide by ImageMagick's
``convert``.

3 Not checked
=============

The bench, coverage, mutants, gate-level simulation, power and the block's
own checks were not run on r5. Run r6 replaces it.
