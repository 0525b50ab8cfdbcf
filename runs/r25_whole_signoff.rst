.. ===========================================================================
.. r25_whole_signoff.rst : whole sign-off of release 1.2 from a clean checkout
.. ===========================================================================

===============================================================
Run r25: whole sign-off of the three steppings, commit 40d8051
===============================================================

1 Run
=====

``make signoff`` ran on a clean clone of commit 40d8051 with an empty build
folder. It built A0 from synthesis to GDS on 8 threads, ran the sign-off
command and the block's own checks on it, and ran the B0 ECO stages on A0's
routed block. B0's sign-off and own checks then ran beside the C0 ECO stage
on B0's routed block and C0's sign-off and own checks, each sign-off on 7
threads. It took 93 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF PASS bachata_ifu_c0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   A0 sign-off 0, A0 checks 0, B0 ECO 0, B0 sign-off 0, B0 checks 0,
   C0 ECO 0, C0 sign-off 0, C0 checks 0

All three verdicts include the record check against ``runs/signoff.csv``.
Its C0 rows were written with ``--record`` on a development build of the
same C0 sources and scripts before this run (commit 40d8051); the A0 and B0
rows are those of release 1.1 and did not move.

2 A0 and B0 against release 1.1
===============================

The A0 and B0 inputs are those of release 1.1. The final DEF of A0 and of
B0 is byte-identical to run r24's, and so are the C0 final DEF, netlist and
SPEF to those of the development build on which the C0 rows of
``runs/signoff.csv`` were recorded. The A0 and B0 figures below therefore
equal r24's, and C0's equal the recorded ones.

3 Figures
=========

The main figures of the three steppings are listed in the following table.
Sign-off's figures come from this run; the arbitrate stage is the flow's
timer's.

=================================== ================ ================ ================
Figure                              A0               B0               C0
=================================== ================ ================ ================
Setup at SS                         +71.6 ps         +53.2 ps         +48.6 ps
Hold at FF                          +17.0 ps         +17.0 ps         +17.0 ps
Arbitrate stage, flow's timer       233.0 ps         108.7 ps         83.0 ps
Worst setup, flow's timer           +58.1 ps         +39.7 ps         +30.2 ps
Port registers from the mean, SS    22.8 ps          23.1 ps          23.2 ps
Clock-pin slew at TT                37.8 ps          37.8 ps          37.8 ps
Static IR drop, VDD                 0.67%            0.67%            0.67%
Power at the workload, TT           121.6 mW         121.6 mW         121.6 mW
Wire length                         707,353 um       708,219 um       709,598 um
Synthesized cells                   23,255           23,075           23,106
Placed cells                        40,438           40,438           40,438
Coverage, lines and branches        551/551, 248/248 558/558, 252/252 566/566, 258/258
Mutants, all and control            30/30, 16/20     29/30, 16/20     30/30, 16/20
Frozen against A0                   ..               0 changes        0 changes
=================================== ================ ================ ================

C0's worst setup path runs from ``u_deliver0.occupancy[1]`` through B0's
comparator, the reconnected "equal or rule off" gate and the new event
winner to ``u_apb.counter[0][31]`` (record c0_eco, section 2). The C0 stage
used 32 spare cells: 2 scan flops (``ARBITRATION``), 11 INV, 9 NAND2, 5
NOR2, 2 OAI22, 1 AOI22, 1 XOR2 and 1 BUFx2. It reconnected B0's event
winner and grant winner and returned B0's equality NOR2 to its tie.

The block's own checks passed on the three steppings: 16 of 16 scan chains
shift 8,777 flops, no control output is unknown after reset, 0% SLVT,
spares at 3.39% of the cell area with 18.81 um of worst reach and 93 spare
flops on working leaves and chains, 45.86% utilization, no M7 shape on a
reserved track, and the clock report. C0's spare flops are still all on
their leaves and chains, since the stage only changes their D and QN nets.

The own equivalence job of C0 (make c0-equiv) decided in both proofs, the
C0 synthesized netlist against the C0 RTL and the routed C0 netlist against
the C0 synthesized netlist (EQUIVALENT, exit 0, both), and
its bad input ended NOT-EQUIVALENT (exit 1). B0's job gave the same as in
r24.

4 Layer and wiring comparisons
==============================

make layer-compare-c0 compared the A0 and C0 GDS in 189 s on 4 threads. It
found 43 layers, all in the kit's layer map, no change on M1 or below, and
0 of 193,740 placements of cells with base layers differing:

.. code-block:: text

   Layer             L/D     Shapes A0  Shapes C0  XOR shapes  XOR um2  Verdict
   Gate drawing      7/0     13837      13837      0           0.0000   same
   Active drawing    11/0    405037     405037     0           0.0000   same
   V0 drawing        18/0    4475207    4475207    0           0.0000   same
   M1 drawing        19/0    584743     584743     0           0.0000   same
   M2 drawing        20/0    193870     194044     370         3.7842   changed, M1 and up
   M3 drawing        30/0    136933     137127     350         7.6080   changed, M1 and up
   M4 drawing        40/0    106382     106588     255         23.3785  changed, M1 and up
   M5 drawing        50/0    39928      40070      166         19.9928  changed, M1 and up
   M6 drawing        60/0    28491      28522      41          7.7430   changed, M1 and up
   M7 drawing        70/0    12043      12045      4           0.7729   changed, M1 and up

make wiring-compare-c0 compared the final DEFs of B0 and C0 net by net. No
cell, pin, supply net, row or track differs. 69 nets differ in wiring and
in their connections, 31 of them new in C0 and 2 gone (B0's event winner
output and equality net), all on M2 to M7:

.. code-block:: text

   Layer  Nets changed  B0 um or vias  C0 um or vias
   M1     0             0.0            0.0
   M2     66            67987.7        68084.4
   M3     65            104209.3       104350.0
   M4     50            156689.6       157277.2
   M5     38            108217.4       108628.8
   M6     16            239398.9       239526.6
   M7     3             31716.0        31731.1

5 Release
=========

``signoff run --release`` then ran on the same build for each configuration,
on 4 threads each, the first two beside the end of the whole run. The one
row of ``signoff/pending`` (the global-route overflow) is the flow's own
item, which the release bars do not judge.

.. code-block:: text

   --release  SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults
              SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable:
                           antenna, rebuilt, levels, faults
              SIGNOFF PASS bachata_ifu_c0: 30 passed; not applicable:
                           antenna, rebuilt, levels, faults

Continuous integration (``.ci/run``) passed on a clean clone of commit
af0c00f, whose build inputs differ from 40d8051 only by the C0 rows of
``runs/signoff.csv``, in 25 minutes 1 second, with a sign-off run on the
same machine beside it.

6 Views
=======

make views-c0 wrote the hand-off views of C0 from this run's layout, and the
views check read each back: 9 views, 1,173 pins in the abstract, the netlist
and both timing models, every loaded net annotated in both SPEF files, and
both SDC views (functional and shift) self-contained, with 4,676 port delays
on 1,169 ports and 2 clocks as the constraints give them.
views-check-bad-c0 failed on its five damaged views, as it must.
The A0 and B0 layouts equal r24's, whose views passed the same check.

=========================================== =========== =========== ===========
Figure (10 fF load)                         A0 (r24)    B0 (r24)    C0 (r25)
=========================================== =========== =========== ===========
clk to c0_pkt_valid at SS                   639.4 ps    640.0 ps    640.5 ps
clk to c0_pkt_valid at FF                   334.8 ps    335.2 ps    335.4 ps
bp_valid setup and hold at SS               68.7, 143.3 68.5, 143.4 68.3, 143.7
=========================================== =========== =========== ===========

7 Spare cells left
==================

make eco-capacity counted the spare cells that C0 leaves free, by type and
by band of the block; the table by band is in the integration notes,
section 9. Of 211 groups, these remain: 195 NAND2, 200 NOR2, 207 AOI22, 205
OAI22, 204 XOR2, 192 INV and 209 BUFx2, and 21 spare flops on ungated
leaves, with 67 more behind clock gates. B0's returned NOR2 counts as free.

8 Picture
=========

The area of the arbiter and the APB slave in the C0 GDS, drawn by ``make
eco-picture`` in this run, with the C0 stage's cells marked (red patch
gates, yellow flops, blue B0's reconnected event winner, grey the returned
NOR2):

.. image:: images/r25_c0_area.png
