.. ===========================================================================
.. r21_spare_flops.rst : spare flops on working clock leaves
.. ===========================================================================

=============================================
Runs r8 to r21: spare flops on working leaves
=============================================

1 Failing lines
===============

Run r6 passed sign-off, but the block's own spare check failed. Run r7 had
hung every spare flop on a working leaf and then broke sign-off's clock-pin
slew on the east edge.

.. code-block:: text

   r6   FAIL spares 105 of 178 spare flops off the clock leaves (buffer pairs
                    of their own)
   r7a  fail slew/func/TT: 60.441 ps (at most 60), spare_86_SDFHx1_1/CLK

2 Cause
=======

Every spare group carried a flop, wherever it stood. Along the east edge
the registers are almost all port registers, whose leaves take no spare
flop, so the nearest leaf that could take one lay 100 to 137 um away. A
flop so far from its leaf either needs a clock wire of its own (r6) or
loads a working leaf with a long wire (r7).

Run r10 showed a second cause. The groups' flops were decided from the
first, rough placement, and global placement then moved the registers: one
spare flop ended 86 um from the nearest working register.

3 Fix
=====

A spare flop serves an ECO only near logic that can change, so only groups
near working logic carry one. After global placement, a group keeps its
flop where a working clk register off the port paths lies within 20 um;
the others keep their logic cells and leave the chain. The area target is
met with the groups that remain (specification, section 8.5). After the
tree, each flop hangs on the leaf whose nearest register is nearest it,
preferring a leaf free of port registers within 15 um, at most two a leaf,
and a leaf that took some is upsized while its estimated slew exceeds
60 ps. No chain starts or ends on a spare flop.

4 Before and after
==================

The figures of r6 and of the run that was taken, r21, are listed in the
following table.

==================================== =============== ===============
Figure                               r6              r21
==================================== =============== ===============
Spare groups                         178             205
Spare flops                          178             93
Spare flops on buffer pairs of their 105             0
own
Spare flops on leaves of port        0               13
registers
Spare area, share of cell area       3.32%           3.39%
Farthest point from a group          19.52 um        18.81 um
Clock-pin slew at TT (sign-off)      57.4 ps         37.8 ps
==================================== =============== ===============

.. code-block:: text

   r21  PASS spares 203.1 um2 of spares, 3.39% of 5998.9 um2 of cells, target 3%
        PASS spares farthest point of the die from a group: 18.81 um
        PASS spares 93 spare flops on clock leaves that also clock working flops
        PASS spares 93 spare flops between scan stages, shifting on scan_en

5 Not checked
=============

The B0 stepping needs five spare flops near the arbiter. Whether the ones
that remain there suffice is shown only by the ECO stages.
