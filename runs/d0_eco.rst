.. ===========================================================================
.. d0_eco.rst : D0 stepping by metal-only ECO on the routed C0 block
.. ===========================================================================

===============================================
D0: metal-only ECO stage on the routed C0 block
===============================================

1 Method
========

D0 is one scripted stage on the routed C0 database (make d0-eco, rules in
eco/d0.mk and tools/d0.mk, script eco/d0_stage.tcl). Its RTL is C0's with
eco/d0_rtl.patch, the register file's reset handshake, which adds ten
registers: ``flush``, ``flush_owned``, ``flush_wanted``, ``request_stale``
and ``u_sync_flushed`` on ``clk``, and ``flushed``, ``deferred`` and
``u_sync_flush`` on ``pclk``.

eco/match_d0.py finds by simulation, in C0's routed netlist, the register
outputs and input buffers that the patch reads, and the pins whose C0 nets
carry a function that D0 changes. Each candidate pin is moved to the patch
output of the same polarity, and a pin goes back to its C0 net while that
lowers the number of C0 next-state functions that differ from the D0
synthesized netlist. The pins of a buffer or inverter whose loads all move
are replaced by its input pin. The simulation draws 2,048 patterns, half of
them with the register file's registers leaning low or high, and must end
with every C0 register equal to D0 and every new register's next state
equal to D0's.

The functions and the pins that move are listed in the following table.

=========================== ====================================== ====
C0 function                 D0 net                                 Pins
=========================== ====================================== ====
``core_in_reset`` (APB)     ``core_blocked``, both polarities      6
Setup phase                 ``take`` with the orphan access phase  2
                            that ends with an error, both
                            polarities
Immediate error             Immediate error or orphan              3
Core register (index 6)     Core register or orphan                3
APB reset at the two        ``service_block`` (the APB reset, core 2
service gates               reset, ``request_stale``, ``flush``,
                            ``flush_wanted``)
Read data hold term         The service gate's net, which then     3
                            carries D0's not-service term
Read data core reset        The tie cell of the nearest spare      6
                            group
``acknowledge`` data input  ``acknowledge_next``                   1
=========================== ====================================== ====

The read data's hold term in C0 is an AND2 of the not-service term with
the synchronized core reset. MODE keeps using it, so its one MODE load
goes back to the AND2, while the two buffers and the inverter that carry it
to the 32 read data bits move to the service gate's net. The core reset
terms in the read data's OR4 decodes go to a tie cell.

eco/d0_handshake_patch.v, mapped onto the spare types (make d0-patch),
holds the ten flops and the gates. The service gates and the
acknowledgement's next state are hand-drawn cells named ``timed_*``,
placed first and nearest their loads: B0 and C0 took the NAND2, NOR2 and
INV spares by the APB slave, so most of them are AOI22 and OAI22 with
paired or joined inputs. The flops that feed them take their spares
first.

The four ``pclk`` registers are spare flops on ``clk`` leaves. The stage
moves each one's clock pin by metal to the leaf of the nearest ``pclk``
flop in chain 15, joins the next scan input of its ``clk`` chain to its own
scan input, and links it into chain 15 after that flop, through the hold
buffers of the chain where there are some. The record
``reclocked.txt`` beside the stage's spare record lists each move.

2 Attempts
==========

The attempts were judged by the flow's timer after the stage, at the slow
corner. Attempts 1 and 2 were built for the register file of
eco/d0_rtl.patch before commit 27b94b9, which added ``deferred``, the
orphan access phase, the acknowledgement's clear by the handshake's
answer and the core reset in the service term. The later ones are built
for the patch as it stands.

======= ============================================================= ========== ===========
Attempt Change                                                        Worst      Endpoint
                                                                      setup
======= ============================================================= ========== ===========
1       All 68 read data hold pins moved one by one to the service    -415.2 ps  snapshot
        gate's net; service gating synthesized freely                            write
2       Hold pins replaced by their two buffers and inverter; service +30.2 ps   arbiter
        gates hand-drawn as NOR2, NOR2, NAND2                                    (C0 path)
3       Patch for the new RTL; service block as NOR2, NAND2, NOR2,    -191.8 ps  ARBITRATION
        INV, taken 40 to 60 um east, where NOR2 and NAND2 were free              bit 0
4       AOI22 and OAI22 with joined inputs in four levels, APB reset  -158.7 ps  ARBITRATION
        buffered for the patch                                                   bit 0
5       Service flops take their spares first, by the gates' loads    -254.3 ps  ARBITRATION
                                                                                 bit 0
6       Three levels (NAND of the true resets, NAND of the flops'     -158.6 ps  acknowledge
        QN, NOR, NAND with ``request_stale``), flops holding the
        value so that QN is the enable
7       Acknowledgement's mux and clear hand-drawn and timed          -81.0 ps   ARBITRATION
                                                                                 bit 0
8       NAND roles on AOI22 with paired inputs, which lie nearer      -1.0 ps    ARBITRATION
                                                                                 bit 0
9       ``service_open`` on a NOR2, and ``flush``'s QN buffered for   +21.0 ps   ARBITRATION
        the untimed gates                                                        bit 0
10      As 9, with the match's corner fixed (section 3) and the two   -101.9 ps  flush_owned
        patch outputs that no pin took dropped: the untimed next
        state of ``flush_owned`` ran through six gates 30 to 60 um
        apart
11      Patch inputs given 500 ps in eco/d0_patch.sdc, so that the    -14.1 ps   ARBITRATION
        flops' next states take fewer levels                                     bit 0
12      Acknowledgement's mux as request ^ (``service_block`` &       +2.0 ps    ARBITRATION
        (request ^ acknowledgement)), so that ``service_block``                  bit 0
        drives 3 pins
13      Buffers beside the flops of ``flush_wanted``,                 +25.9 ps   ARBITRATION
        ``request_stale`` and ``deferred`` and the APB side's reset,             bit 0
        after sign-off's slew check found 17 pins over 320 ps at SS
14      Buffer beside ``u_sync_flush``'s second stage, whose QN ran   +27.7 ps   ARBITRATION
        100 um east (325 ps of slew at SS) (kept)                                bit 0
======= ============================================================= ========== ===========

In attempt 1 the service gate, an AO221x1, drove 39 loads:

.. code-block:: text

   spare_117_NAND2x1_2/Y                        1153.4 ps
   _30858_/Y (AO221x1, 39 loads, 575 ps slew)   1506.8
   u_apb.snapshot[1][16]$_DFFE_PP_/D            1961.8   required 1546.6   slack -415.2

The critical path of attempts 3 to 12 runs from the service flops through
the service block into C0's own ARBITRATION patch, seven gates from
``spare_94_NOR2x1_3/B`` to the flop of bit 0. In attempt 3 the flop of the
core side's APB reset drove 8 loads at 577 ps of slew, and in attempt 4
``flush_wanted`` sat at (209.7, 73.8) um, 100 um south of its gates. Free
flops on ungated ``clk`` leaves are few by the APB slave (7 within 40 um of
it), so the later attempts shortened the logic instead. Attempt 12, by the
flow's timer:

.. code-block:: text

   spare_39_SDFHx1_1/QN   (flush_wanted)          616.9 ps
   spare_96_AOI22x1_4/Y   (NAND of the QNs)       787.9
   spare_41_AOI22x1_4/Y   (enable)                886.6
   spare_95_AOI22x1_4/Y   (service_block)        1027.7
   spare_101_SDFHx1_1/D   (ARBITRATION bit 0)     slack +2.0

Attempts 13 and 14 answer sign-off's slew check, which the flow's report
does not make: the flops' weak QN ran to gates up to 100 um away.

3 Equivalence
=============

The routed netlist of attempt 9 was refused by the routed-against-
synthesized proof (exit 1, ``apb_prdata[0]``, frame 62), although 2,048
random patterns agreed. A random search with the register file's registers
leaning high found the state: ``pending`` and ``apb_pready`` both set in a
setup phase of a STATUS read, where ``_30778_/A1`` must keep C0's
``~core_in_reset``. The match draw now leans a quarter of its patterns high
and a quarter low, and keeps that pin.

The D0 synthesis maps ``u_miss.port_valid`` as a plain flop, where A0's
mapped it with its reset in the logic, so the two instance names differ in
their suffix alone. eco/equiv_align.py gives the routed copy the golden's
name, and keeps the spare tie cells that now hold the read data's former
reset pins low, which the job would otherwise take off as spares.

4 Spare cells
=============

The cells that the stage connects, from its record
(build/d0/flow/results/asap7/bachata_ifu/d0/spares.txt), are listed in the
following table.

======== ====== ===== ==== === ===== ===== ==== ===== =====
Part     SDFHx1 NAND2 NOR2 INV OAI22 AOI22 XOR2 BUFx2 Total
======== ====== ===== ==== === ===== ===== ==== ===== =====
Patch    10     14    15   15  1     6     3    7     71
======== ====== ===== ==== === ===== ===== ==== ===== =====

No B0 or C0 cell changes type or place. C0's ARBITRATION service gate
(``spare_94_NOR2x1_3``) and read data gate (``spare_98_NOR2x1_3``) each
move one input.

The area around the arbiter and the APB slave is drawn in
``images/r29_d0_area.png`` by scripts/eco_picture.py (``make eco-picture
ECO_PICTURE_GDS=build/d0/flow/results/final.gds
ECO_PICTURE_RECORDS=build/d0/flow/results/asap7/bachata_ifu/d0/spares.txt
ECO_PICTURE_AREA="95 40 260 200"``) from the D0 GDS of run r29, with the
stage's 71 cells marked (red gates, yellow flops), and the whole routed
block in ``images/r29_d0_route_small.png`` by flow/route_picture.tcl,
reduced by ImageMagick's ``convert``.

.. image:: images/r29_d0_area.png

5 Sign-off
==========

Sign-off's timing on the kept stage (signoff/bachata_ifu_d0.toml, checks
run so far) gave the figures in the following table. The worst setup path
is C0's, from the arbiter to the conflict counters. The patch's own worst
path is the service block into C0's ARBITRATION patch.

============================================= ============ ============
Figure                                        C0 (r25)     D0
============================================= ============ ============
Worst setup, func, SS                         +48.6 ps     +46.4 ps
Worst setup through the patch, SS             ..           +123.3 ps
Worst hold, func, FF                          +17.0 ps     +16.8 ps
Worst hold into a D0 flop's D, FF             ..           +42.8 ps
Nets routed again by the stage                ..           144
DRC violations after the stage's route        ..           0
============================================= ============ ============

The hold figure into the new flops is the ``u_sync_flush`` pair, both on
``clknet_leaf_0_pclk``. The frozen check passes against A0's final DEF
with the four re-clocked flops listed as exceptions of the clock tree.

The own checks (make signoff-checks-d0) pass: scan shift over 16 chains
and 8,777 flops, the four-state reset check, the clock report, the routed
M7 check, the layer comparison against A0 (no change below M1), the
wiring comparison against C0 (144 nets changed, all routed, on M1 to M7
only), both equivalence proofs and their bad input, and the spare
capacity (1,351 gates and 11 ungated flops left free).

The whole sign-off with ``--record`` (``signoff run
signoff/bachata_ifu_d0.toml -j 6 --record``, commit 076f41b's inputs) gave
SIGNOFF PASS with 29 checks and wrote D0's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv, rtl, gatesim, bench, coverage, mutants, drc, lvs, ir
         coverage: 596 of 600 lines, 274 of 275 branches
         mutants: 29 of 30, and 15 of 20 in control, by the design's bench
         ir: 0.665% (VDD), 0.625% (VSS)
   figures: synth_cells=23111 power_mw=121.58 period_ns=1.25
   setup_slack_ns=0.046389 hold_slack_ns=0.016771
   SIGNOFF PASS bachata_ifu_d0: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   with --release:
   PASS  record       (D0's figures against runs/signoff.csv)
   SIGNOFF PASS bachata_ifu_d0: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The mutants that survive the design's bench, 100, 101, 109 and 111, lie
outside the register file and are the four of A0's list (99, 100, 107 and
109) under the numbers of D0's draw. The four uncovered lines and the one
uncovered branch are the access phase that was never taken, which the
reset sweep reaches. ``signoff run signoff/bachata_ifu_d0.toml --release
-j 8`` on the same build then gave SIGNOFF PASS bachata_ifu_d0 with 30
checks, the record check included.

