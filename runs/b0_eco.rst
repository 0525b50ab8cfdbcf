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
carry (the age bit older0, the credit registers' outputs, the fill's
grant and request). The whole substitution is then checked against the
resynthesized B0 netlist. Each stage's patch (eco/b0_conflict_patch.v,
eco/b0_fill_patch.v) is mapped onto the spare cell types, and
eco/spare_patch.tcl binds every patch cell to an unused placed spare, the
timed gates first and on the line between their driver and loads, spare
flops only on ungated leaves. Only the changed nets are routed. Nothing is
placed, moved or resized, and the spare flops keep their clock and scan
connections.

2 First attempt
===============

The first B0 RTL compared the delivery buffers' occupancies in the
arbitrate cycle and masked only a pipeline whose bank pair overlapped the
starved fill's. On spare cells, 10 to 50 um apart at one cell of each type
per group, the overlap test took 7 or 8 levels of x1 cells. On the routed
block of run r6 (rebuilt from commit 68c10ae), with the stage scripts of
that first attempt, which the present ones replaced, the flow's report on
the ECO layout read:

.. code-block:: text

   after rule 1   setup -55.5 ps at u_apb.counter[1][31] (event counter)
                  arbitrate stage +36.2 ps
   after rule 2   setup -729.1 ps, arbitrate stage -672.0 ps

Both comparisons were therefore registered in the B0 RTL (specification,
section 9, and interface specification, section 7.4): the occupancy
comparison of the cycle before, and a starved beat that takes the banks of
both pipelines for one cycle. Each rule then reaches the grant through one
or two spare gates.

3 Spare flops on gated leaves
=============================

Of the spare flops of the run the stages were developed on (r11), 66 of 91
sat on leaves behind clock gates, which the flow's choice counted as clock
leaves. Such a flop clocks only while its gate is open, so the stages take
only flops whose clock reaches clk through buffers, and the simulation
check fails any other.

4 Results
=========

On the A0 block of the whole run r23 (record r23_whole_signoff) the two
stages took 38 spare cells: 5 scan flops (the registered occupancy
comparison and the 3-bit wait count), 10 INV, 8 NAND2, 5 NOR2, 4 OAI22,
3 AOI22 and 3 XOR2, all in the doubled grid above the bank row's centre.
Sign-off's frozen check found 0 cells added, removed, resized or moved and
69 nets rerouted; setup stays at A0's +71.6 ps (the same path), hold at
+17.0 ps, and the flow's timer gives the arbitrate stage 170.7 ps (A0
233.0 ps), 70.7 ps over the reserve. The stages took about 70 s. The ECO
netlist matched the B0 synthesis on 11,996 points over 1,024 random
patterns, and sign-off's equiv and rtl checks proved it against the B0 RTL.

5 Open
======

The project's own equivalence job (make b0-equiv) ends undecided (exit 2)
on the routed B0 netlist, where A0's passes: its hints come from the A0
synthesis, and the B0 netlist's last step is a different synthesis. Sign-
off's equiv and rtl checks prove every register, output and macro input of
B0.
