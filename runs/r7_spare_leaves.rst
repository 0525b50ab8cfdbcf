.. ===========================================================================
.. r7_spare_leaves.rst : spare flops on working leaves, two tries
.. ===========================================================================

====================================================
Run r7: spare flops on working leaves, not yet taken
====================================================

1 Run
=====

Run r6 passes the sign-off command but fails three of the block's own
checks (``signoff/pending``). Run r7 tried to mend all three on the RTL and
netlist of r6, in two layouts built from the floorplan (r7a and r7b):

- The scan chains are stitched so that no chain starts or ends on a spare
  flop, so no spare flop is a port register (r6's worst port register,
  spare_85, ended a chain 113 um from its leaf).
- The buffer pairs of r6 are gone. A spare flop hangs on the first of its
  six nearest leaves that keeps its estimated slew within 80 ps at the slow
  corner, as the leaf stands or, for a leaf free of port registers, upsized
  up to BUFx24. Estimated slews of long spare wires were 1.8 to 2.7 times
  sign-off's extracted ones in r6, hence 80 ps. With no such leaf, it takes
  the leaf free of port registers that gave the least slew.
- Each SRAM leaf is chosen by slew first (60 ps), then by the shift it
  causes on its feed net, then by its distance from the mean. A BUFx2 leaf
  had given 84.4 ps on an SRAM clock pin in r6, a BUFx8 gives 26.5 ps.
- Leaves of port registers more than 15 ps from the mean are resized.

r7b added a cap of three spare flops on a leaf, because in r7a nine far
spare flops had piled on one upsized leaf along the east edge.

2 Results
=========

Sign-off's ``clocks``, ``slack`` and ``electrical`` checks were run on each
layout. The figures are listed in the following table with those of r6.

=================================== ========== ========== ==========
Figure                              r6         r7a        r7b
=================================== ========== ========== ==========
Port-register spread at SS, ps      58.6       17.0       18.2
Port-register spread at TT, ps      58.8       10.6       11.4
Clock-pin slew at TT, ps            57.4       60.44      63.5
Pins over 60 ps                     0          1          9
Setup at SS, ps                     +56.8      +69.5      +71.7
Hold at FF, ps                      +2.5       +15.5      +15.3
Own spare check, flops off leaves   105        0          ..
Own clock report, SRAM pin slew     84.4       26.9       26.9
Own clock report, ports at SS, ps   -32.2      +35.5      +35.5
=================================== ========== ========== ==========

.. code-block:: text

   r7a  fail slew/func/TT: 60.441 ps (at most 60), spare_86_SDFHx1_1/CLK;
             1 of 8862 pins over
   r7b  fail slew/func/TT: 63.486 ps (at most 60), spare_87_SDFHx1_1/CLK;
             9 of 8862 pins over

The cap of r7b sent 23 far spare flops to the nearest leaf with room and no
estimate, which raised more pins over the limit than it cured.

The pictures are ``images/r7a_route.png`` and ``images/r7b_route.png``,
drawn by ``flow/route_picture.tcl`` from each final DEF and reduced to 800
pixels wide by ImageMagick's ``convert``. The hooks of r7 were not
committed, since neither layout was taken.

3 Decision
==========

Neither layout was taken, because both fail sign-off's clock-pin slew, and
the hooks stay as in r6. Both show that the port-register spread and the
SRAM pin slew are cured by the chain stitching and the slew-first SRAM
leaves, and that the spare flops on working leaves fail only on a handful
of spare groups along the east edge, which lie 100 to 137 um from the
nearest leaf free of port registers. The next try places those groups
nearer a leaf, or gives that edge a working leaf, before the tree is
built. The own check of the port spread at SS still fails in both
(u_pipe1.lookup_tag[31] at +35.5 ps), which needs the port leaves balanced
on extracted wires.

4 Not checked
=============

Only the three sign-off checks above and the block's own clock report were
run on r7a and r7b; r7b's own spare check was not run.
