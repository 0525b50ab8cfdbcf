.. ===========================================================================
.. b0_eco.rst : B0 stepping by metal-only ECO on the routed A0 block
.. ===========================================================================

================================================
B0: metal-only ECO stages on the routed A0 block
================================================

1 Method
========

B0 is made by two scripted stages on the routed A0 database, one for each
rule (make b0-eco, tools/eco.mk). The A0 netlist is flat and keeps only its
registers' names, so the nets that the rules change are found by function:
eco/match_nets.py simulates the A0 netlist from the Liberty functions on
random register values and matches each net against the function it must
carry (the age bit older0, the occupancy and credit registers' outputs, the
fill's grant and request). The whole substitution is then checked against
the resynthesized B0 netlist. Each stage's patch (eco/b0_conflict_patch.v,
eco/b0_fill_patch.v) is mapped onto the spare cell types, and
eco/spare_patch.tcl binds every patch cell to an unused placed spare:
first the cells that the stage anchors to points of the block, then the
other timed gates on the line between their driver and loads, and spare
flops only on ungated leaves. Only the changed nets are routed. Nothing is
placed, moved or resized, and the spare flops keep their clock and scan
connections.

2 Conflict rule: three attempts
===============================

The requirement grants, on a bank conflict, the pipeline whose delivery
buffer holds fewer packets. The occupancy registers sit about 40 um from
the loads of the age net, and the spare groups around them lie 13 to 26 um
apart with one cell of each type. The attempts are listed in the following
table; the arbitrate stage is the flow's timer's slack to the bank inputs,
and sign-off ran its corners, parasitics and slack checks on each layout
except the first.

======= ================================= ===== ========== ============ =============
Attempt Comparison                        Block Arbitrate  Worst setup  Sign-off
                                                (flow)     (flow)       setup
======= ================================= ===== ========== ============ =============
1       In the arbitrate cycle, with the  r6    +36.2 ps   -55.5 ps     not run
        first rule-2 version                    after      (event
                                                rule 1     counter)
1.0     Registered, the counts of the     r23   +170.7 ps  +58.1 ps     +71.6 ps
        cycle before (release 1.0)                         (A0 path)
2       Registered, the occupancy         r23   +167.1 ps  -111.4 ps    -81.8 ps
        registers' D nets                                  (comparison  (2 endpoints)
                                                           flop)
3       In the arbitrate cycle, anchored  r24   +108.7 ps  +39.7 ps     see record
        and with two winner gates                          (event       r24_whole_
                                                           counter)     signoff
======= ================================= ===== ========== ============ =============

Attempt 1 (release 1.0's development) compared the counts in the arbitrate
cycle and masked only the pipeline whose pair overlapped a starved fill's.
After its rule-1 stage the arbitrate stage kept +36.2 ps, an APB event
counter missed by 55.5 ps, and the overlap test of rule 2 took the stage to
-672.0 ps. Release 1.0 then registered the comparison of the cycle before
(design review B0-05).

Attempt 2 registered the comparison of the occupancies' next values, the D
nets of the occupancy registers, so that the flops hold in each cycle the
comparison of the packets held in that cycle, and the grant keeps one spare
gate. The D nets arrive late, since a cluster's ready input (a 500 ps port
budget) decides the next count. Three spare levels after them were 195 ps
where 85 ps were left:

.. code-block:: text

   u_deliver0 D net (OA211x2)        1403.8 ps
   spare_97_XOR2x1_6/Y       +69.1  1472.9
   spare_97_INVx1_7/Y        +59.3  1532.2
   spare_39_AOI22x1_4/Y      +65.4  1597.6
   spare_40_SDFHx1_1/D              1600.1   required 1488.7   slack -111.4

Sign-off's slack check on that layout (corners, parasitics and slack only):

.. code-block:: text

   fail setup/func/SS: -0.081829 ns (at least 0), c0_pkt_ready to
        spare_40_SDFHx1_1/D; 2 of 19925 endpoints miss, by 0.1617 ns in all

Attempt 3 compares the two occupancy registers in the arbitrate cycle, the
rule as the RTL states it, with the comparator beside the age comparison
(four levels of spare cells from the registers' QN) and meeting it in the
winner gate. Its first layout left the arbitrate stage at +90.6 ps but the
event counters at -14.6 ps: the comparison reached the winner 44 ps after
the age complement, and the winner drove all four moved loads, 20 um away.
The counters' carry chains, which take the conflict events at their start,
had 29.5 ps behind the age. The placements that followed are listed below,
each judged on the flow's timer after stage 1 on run r23's A0 block, whose
layout r24 repeats up to the keep-outs. They were stage scripts of the
working tree; only the last is kept in eco/, and attempt 2's patch and
stage script were not kept either. The sign-off figures of attempts 2 and
3 come from sign-off's corners, parasitics and slack checks on those B0
layouts, and attempt 3's equal those of the whole run r24.

============================================================ ============= ==========
Placement of the comparator and winner                       Worst setup   Arbitrate
============================================================ ============= ==========
Timed gates from the winner and the registers (first layout) -14.6 ps      +90.6 ps
Timed gates from the winner alone                            -59.2 ps      +46.1 ps
Comparator packed by the registers                           -144.8 ps     -24.2 ps
Two winner gates, by the loads' fan-out                      -82.7 ps      +20.5 ps
Cells by logic depth along the line to the loads             -245.5 ps     -128.8 ps
Anchors: first levels by the registers, last level midway    -27.6 ps      +87.1 ps
Both winner gates in one group (AOI22 and OAI22)             +6.8 ps       +117.4 ps
Event winner beside the comparator, grant winner via a       +40.4 ps      +109.5 ps
buffer by its loads
============================================================ ============= ==========

Packing and depth-ordered placement failed for the same reason: with one
cell of a type in a group, the third XOR or the second AOI22 spilled to a
group 20 to 30 um off the line, and a register's QN or the last comparator
level then drove that wire. The fix that held is the anchors together with
the two winner gates: the winner can be an AOI22 or, since lt | (eq &
older) equals (lt | eq) & (lt | older), an OAI22, so the event counters'
winner sits in the comparator's last group and the grant winner, which has
over 100 ps to spare, takes the comparison through a spare buffer. On the
whole B0 (both stages) the flow's timer reads +39.7 ps at
u_apb.counter[0][31] and +108.7 ps on the arbitrate stage. Sign-off on
the whole run r24 (record r24_whole_signoff) gives:

.. code-block:: text

   slack 0.053219 ns (at least 0), u_pipe0.h_seq[1]$_DFFE_PP_/QN to
         u_apb.counter[0][31]$_DFFE_PP_/D
   figures: setup_slack_ns=0.053219 hold_slack_ns=0.017004

3 Spare flops on gated leaves
=============================

Of the spare flops of the run the stages were developed on (r11), 66 of 91
sat on leaves behind clock gates, which the flow's choice counted as clock
leaves. Such a flop clocks only while its gate is open, so the stages take
only flops whose clock reaches clk through buffers, and the simulation
check fails any other. Stage 1 counts them on the A0 block it starts from:
on the layout of runs r23 and r24, 26 of the 93 spare flops are on ungated
leaves and 67 behind a clock gate.

4 Results
=========

On the A0 block of the whole run r24 (record r24_whole_signoff) the two
stages took 39 spare cells: 3 scan flops (the 3-bit wait count), 8 INV,
7 NAND2, 7 NOR2, 6 XOR2, 4 OAI22, 3 AOI22 and 1 BUFx2, all in the doubled
grid above the bank row's centre. Sign-off's frozen check found 0 cells
added, removed, resized or moved and 66 nets rerouted. Setup is +53.2 ps at
sign-off (A0 +71.6 ps), on the path from ``u_pipe0.h_seq[1]`` through the
age comparison and the event counters' winner to ``u_apb.counter[0][31]``,
and hold +17.0 ps. The flow's timer gives the arbitrate stage 108.7 ps (A0
233.0 ps), 8.7 ps over the reserve that A0 kept for B0. The stages took
about a minute. The ECO netlist matched the B0 synthesis on 11,994 points
over 1,024 random patterns, and sign-off's equiv and rtl checks and the
own proof (section 5) proved it against the B0 RTL.

5 Equivalence
=============

The project's own equivalence job (make b0-equiv) runs in two proofs: the
B0 synthesized netlist against the B0 RTL, with the B0 synthesis steps as
hints, then the routed B0 netlist against that synthesized netlist, with
the spare flops named after its registers. A single proof of the RTL
against the routed netlist ended undecided (exit 2 after 12 min 44 s on
release 1.0's B0), because the B0 synthesis steps lead to the B0 netlist
and not to the routed one, which A0's synthesis and the ECO made. On
release 1.0's B0 the two proofs decided in 115 s; make b0-equiv-bad, the
routed netlist with its first input buffer turned into an inverter, ends
not equivalent (exit 1). The netlist with one age load put back on its A0
net ends undecided (exit 2) in the second proof, which fails the target but
gives no counterexample.
