.. ===========================================================================
.. r24_whole_signoff.rst : whole sign-off of release 1.1 from a clean checkout
.. ===========================================================================

=========================================================
Run r24: whole sign-off of both steppings, commit 71a3daa
=========================================================

1 Run
=====

``make signoff`` ran on a clean clone of commit 71a3daa with an empty build
folder, on 8 threads. It built A0 from synthesis to GDS, ran the sign-off
command and the block's own checks on it, ran the B0 ECO stages on A0's
routed block, and signed off B0 with the same checks, the own equivalence
proof and the layer comparison. It took 84 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   A0 sign-off 0, A0 checks 0, B0 ECO 0, B0 sign-off 0, B0 checks 0

Both verdicts include the record check against ``runs/signoff.csv``. Its B0
rows were renewed with ``--record`` on a build of commit cb77642 before this
run (commit 71a3daa), because the conflict rule moved B0's setup slack from
71.6 to 53.2 ps; the A0 rows did not move.

2 A0 layout against release 1.0
===============================

The flow now deletes the eight soft keep-outs of the bank channels' mouths
before the final block is written (a hook before the final report). Against
run r23 (release 1.0, the same flow otherwise), the synthesized netlist and
the databases of placement, clock tree, global route and detailed route
(``5_route.odb``) are byte-identical, and so are the final netlist and SPEF.
The final DEF differs only by its BLOCKAGES section (8 soft keep-outs in
r23, none in r24), so the routed nets and the wire length (707,353 um after
the routed hold repair, by the router's report) are unchanged.

3 Figures
=========

The main figures of the two steppings are listed in the following table.
Sign-off's figures come from this run; the arbitrate stage is the flow's
timer's.

=================================== ================== ==================
Figure                              A0                 B0
=================================== ================== ==================
Setup at SS                         +71.6 ps           +53.2 ps
Hold at FF                          +17.0 ps           +17.0 ps
Arbitrate stage, flow's timer       233.0 ps           108.7 ps
Port registers from the mean, SS    22.8 ps            23.1 ps
Clock-pin slew at TT                37.8 ps            37.8 ps
Static IR drop, VDD                 0.67%              0.67%
Power at the workload, TT           121.6 mW           121.6 mW
Wire length                         707,353 um         708,219 um
Placed cells                        40,438             40,438
Coverage, lines and branches        551/551, 248/248   558/558, 252/252
Mutants, all and control            30/30, 16/20       29/30, 16/20
Frozen (B0 against A0)              ..                 0 cells added,
                                                       removed, resized
                                                       or moved; 66 nets
                                                       rerouted
=================================== ================== ==================

B0's worst setup path runs from ``u_pipe0.h_seq[1]`` through the age
comparison and the event counters' winner gate to ``u_apb.counter[0][31]``
(record b0_eco, section 2). The B0 ECO stages used 39 spare cells: 3 scan
flops (the wait count), 8 INV, 7 NAND2, 7 NOR2, 6 XOR2, 4 OAI22, 3 AOI22 and
1 BUFx2. The first stage counted 26 of the 93 spare flops on ungated clock
leaves and 67 behind a clock gate.

The block's own checks passed on both steppings: 16 of 16 scan chains
shift 8,777 flops, no control output is unknown after reset, 0% SLVT,
spares at 3.39% of the cell area with 18.81 um of worst reach and 93 spare
flops on working leaves and chains, 45.86% utilization, no M7 shape on a
reserved track, and the clock report (port registers +22.8 ps at SS in A0,
+23.1 ps in B0; 37.8 ps of clock-pin slew at TT, SRAM pins included).

The own equivalence proof of the routed B0 netlist (make b0-equiv) decided
in both of its proofs (EQUIVALENT, exit 0), and its bad input, the routed
netlist with an input buffer turned into an inverter, ended NOT-EQUIVALENT
(exit 1).

4 Layer comparison
==================

make layer-compare compared the two GDS in 190 s on 4 threads. It found 43
layers, all in the kit's layer map, no change below M1 and none on M1, and
0 of 193,740 placements of cells with base layers differing. The table it
wrote, shortened to the changed layers and a few others:

.. code-block:: text

   Layer             L/D     Shapes A0  Shapes B0  XOR shapes  XOR um2  Verdict
   Gate drawing      7/0     13837      13837      0           0.0000   same
   Active drawing    11/0    405037     405037     0           0.0000   same
   LISD drawing      17/0    2418191    2418191    0           0.0000   same
   V0 drawing        18/0    4475207    4475207    0           0.0000   same
   M1 drawing        19/0    584743     584743     0           0.0000   same
   M2 drawing        20/0    193870     193960     207         1.4420   changed, M1 and up
   V1 drawing        21/0    4085722    4085747    159         0.0515   changed, M1 and up
   M3 drawing        30/0    136933     137025     192         4.3500   changed, M1 and up
   M4 drawing        40/0    106382     106472     137         9.1964   changed, M1 and up
   M5 drawing        50/0    39928      39994      90          10.0298  changed, M1 and up
   M6 drawing        60/0    28491      28504      23          3.6321   changed, M1 and up
   M7 drawing        70/0    12043      12044      3           0.2878   changed, M1 and up
   SDT drawing       88/0    2717730    2717730    0           0.0000   same

Layer 31/0, on which release 1.0's GDS carried the keep-outs, is gone from
both GDS, and the comparison ran without a named exception.

5 Release
=========

``signoff run --release`` then ran on the same build for each configuration,
on 6 threads each. The one row of ``signoff/pending`` (the global-route
overflow) is the flow's own item, which the release bars do not judge.

.. code-block:: text

   --release  SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults
              SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable:
                           antenna, rebuilt, levels, faults

Continuous integration (``.ci/run``) passed on a clean clone of the same
commit in 17 minutes 5 seconds.

6 Views
=======

make views and make views-b0 wrote the hand-off views of both steppings
from this run's layouts, and the views check read each back: 9 views each,
1,173 pins in the abstract, the netlist and both timing models, every loaded
net annotated in both SPEF files, and both SDC views (functional and shift)
self-contained, with 4,676 port delays on 1,169 ports and 2 clocks as the
constraints give them. views-check-bad failed on its five damaged views in
both steppings, as it must.

=========================================== =========== ===========
Figure (10 fF load)                         A0          B0
=========================================== =========== ===========
clk to c0_pkt_valid at SS                   639.4 ps    640.0 ps
clk to c0_pkt_valid at FF                   334.8 ps    335.2 ps
bp_valid setup and hold at SS               68.7, 143.3 68.5, 143.4
=========================================== =========== ===========

7 Picture
=========

.. image:: images/r24_route.png

The routed A0 block of this run (``make route-picture``, reduced to 800 px
wide by ImageMagick's ``convert``). It equals run r21's picture, since the
layout is the same and the keep-outs were not drawn. B0 differs from it in
66 routed nets.
