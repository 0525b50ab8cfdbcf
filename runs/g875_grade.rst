.. ===========================================================================
.. g875_grade.rst : layout runs of the 875 MHz grade
.. ===========================================================================

============================================
875 MHz grade: layout runs p875-1 to p875-7
============================================

1 Method
========

The grade is the C0 RTL (``make c0-sources``) synthesized with
``constraints/func_875.sdc`` and laid out with ``flow/config_875.mk`` in
``build/g875`` (``make g875-final-def``; ``make g875-grt`` stops after
global routing). Each run started from synthesis on 8 threads and took
about 10 minutes to GDS. The budget of specification section 12 was
written after the first placement, which ran as a check of the set-up,
and before any later stage was judged. Timing below is the flow's own
report at SS (5% OCV, 40 ps uncertainty) and hold at FF. Overflow is that
of the last global route, from the router's final congestion table.

2 Runs
======

The runs are listed in the following table. Each changed what the one
before it showed, and nothing else.

======= ================================ ======== ======== ======== ========= ======================
Run     Change                           Placed   Tree     Global   Overflow  Routed
                                         setup    setup    route    (tracks)
======= ================================ ======== ======== ======== ========= ======================
p875-1  first layout: 1,142 ps, RVT      +3.3     +46.0    +37.2    8         not routed
        first with LVT and SLVT for
        repair, the block's core
p875-2  M7 keeps no global-route         +3.3     +46.0    +14.5    2         not routed
        reserve
p875-3  keep-out over the channels'      +30.3    +32.1    +41.6    0         +57.6 / +17.2, port
        lowest 2 um                                                           register 62.9 ps from
                                                                              the mean at SS: not kept
p875-4  flops, hold cells and fill       ..       ..       ..       2         stopped at fill (no LVT
        kept RVT                                                              filler)
p875-5  fillers in every flavour,        +4.4     +1.6     +26.2    2         +37.9 / +17.1; 10,124
        decaps RVT                                                            hold cells on scan
                                                                              inputs
p875-6  scan reordering passes the       +4.4     -0.5     +9.8     0         +4.2 / +17.7; 17 pins
        inverter pairs on scan hops                                           over the slew limit at
                                                                              sign-off
p875-7  routed slew repair, test         +4.4     -0.5     +9.8     0         +3.7 / +17.7, kept
        controls' case analysis lifted
======= ================================ ======== ======== ======== ========= ======================

2.1 Overflow
------------

The first global route ended 8 tracks over on 8 edges, all but one
vertical, 1.2 to 1.8 um above the bank row's lower edge in the channel of
banks 10 and 11. There the crossbar's first gates gather the read data of
banks 8 to 15, and every bank's wires leave southward.

.. code-block:: text

   p875-1  Vertical congestion, capacity 17 usage 18, (252.51, 43.89) to
           (253.08, 44.46)
   p875-1  Total  7584081  1207354  15.92%   1 / 3 / 8
   p875-3  Total  8004268  1211065  15.13%   0 / 0 / 0

Two changes, each derived from that map, took it to none (p875-3). M7
keeps no reserve in the global router, as M6 keeps none: no cell pin lies
on M7 and the grid puts only via stacks there. This changes the measure of
overflow, not the demand, and the router's density figure stayed at 121%
of what detailed routing can fill in the tightest area. The soft keep-out
under each channel's mouth then also covered the channel's lowest 2 um.

The keep-out is the lever that broke the port-register spread of the
800 MHz block (runs r16 and r18), and so it did here. In p875-3 the tree
left the leaf of ``u_ftq.port_frame[13]`` 86.9 ps from the mean, and the
routed block had that register 62.9 ps from the mean at SS against the
limit of 30 ps, so p875-3 was not kept. Runs p875-4 and p875-5 have the
same keep-out and M7 setting. Their placements differ from p875-3's
because repair may no longer change a flop's flavour, and their trees
keep every port register within 30 ps. The global routes of p875-4 and
p875-5 end 2 tracks over, on two horizontal edges: one at the mouth of
the root channel under bank 7's corner, (181.26, 42.18), and one under
banks 5 and 6, (149.34, 34.20). With the kit's 25% reserve on M7 the
placement of p875-5 also ends 2 tracks over. Run p875-6 has the same
placement as p875-5 and a different tree and repair (section 2.3), and
its global route ends with none. Detailed routing finishes every run with
no violation. At the kit's 25% reserve on M7, the placement and tree of
the kept layout, p875-7, end 4 tracks over (2 at most on one horizontal
edge), so the grade's figure of none holds only by its own measure
(review row G875-04), and the item stays in ``signoff/pending`` with both
figures.

.. code-block:: text

   p875-7, M7 reserve 0     Total  8004109  1227746  15.34%   0 / 0 / 0
   p875-7, M7 reserve 25%   Total  7583871  1228508  16.20%   2 / 0 / 4

2.2 Flavours
------------

In p875-3, repair had swapped 108 flops to LVT or SLVT, among them the
launching flop of the worst arbitrate path, and put 60 hold cells and
3,530 fill and decap cells in SLVT. The grade's settings now bar LVT and
SLVT scan flops from repair, and limit hold delay cells and decaps to RVT
(review row G875-05). Limiting the fill to RVT as well stopped the filler
placement (p875-4, ``DPL-0050 No fillers found for LVTN``), since a gap
beside an LVT or SLVT cell needs a filler of its implant. Fillers have no
devices and come in every flavour in p875-5.

2.3 Scan hops
-------------

Run p875-5 put 11,598 cells on hold, 10,124 of them on scan inputs, against
9,123 and 5,570 in the 800 MHz block (r21). Its tree step reordered one
chain of sixteen along the clock leaves.

.. code-block:: text

   p875-5  Scan: 1 chains reordered along the clock leaves, hops between
           leaves 20 before and 10 after
   r25     Scan: 13 chains reordered along the clock leaves, hops between
           leaves 4260 before and 1048 after

The reordering walks each chain from its scan input through the buffers
that repair put on the scan nets. At 1,142 ps the repair at placement also
buffered scan hops with pairs of inverters (``rebuffer1876``, an INVx1
behind ``port_buffer_40`` on chain 0), where the walk stopped, so every
chain but one kept its order by location, with thousands of hops between
leaves. With ``SCAN_HOP_INVERTERS`` set, the walk searches every branch of
buffers and inverters and takes a flop only behind an even count of
inverters (``flow/scan_restitch.tcl``; the 800 MHz block does not set it).
Run p875-6 reordered all sixteen chains, from 7,389 hops between leaves to
2,144, and its routed repair added 2,234 hold cells against 4,165.

2.4 Slew
--------

Sign-off failed the slew of p875-6 on 17 pins, up to 363 ps against the
320 ps limit, the worst the test enables of the clock gates behind an
inverter that drives 19 of them from the north centre to the south band.

.. code-block:: text

   p875-6  fail slew/func/SS: 17 pins over; worst
           u_deliver0.u_out_gate.u_cell/SE 0.363 ns (at most 0.32)

The repairs of the flow time the functional mode, where case analysis
holds ``test_mode`` and ``scan_en``, so the timer gives those nets no
transition and no slew repair saw them. In p875-5 a buffer of the load
and slew repair split the same net, for a cause that was not traced. With ``ROUTED_SLEW_REPAIR`` the routed block is
extracted and its slew and load repaired with no margin and the test
controls' case analysis lifted, before the routed hold repair. In p875-7
it added one buffer, and sign-off's electrical check passed.

3 Kept layout, p875-7
=====================

Sign-off of p875-7 (``signoff run --record``, commit 7ec47a1's settings)
gave SIGNOFF OPEN with 24 checks passed. Its figures are listed in the
following table.

.. code-block:: text

   figures: synth_cells=23404 die_area_um2=68731 core_area_um2=66351
   cell_area_um2=6041.3 wire_length_um=7.0339e+05 power_mw=133.24
   period_ns=1.142 setup_slack_ns=0.030981 hold_slack_ns=0.017032
   SIGNOFF OPEN bachata_ifu_875 (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim

========================================= ==================== ====================
Figure                                    A0 (r25)             p875-7
========================================= ==================== ====================
Setup at SS, sign-off                     +71.6 ps at 1,250 ps +31.0 ps at 1,142 ps
Hold at FF, sign-off                      +17.0 ps             +17.0 ps
Worst setup, flow's timer                 +58.1 ps             +3.7 ps
Arbitrate stage, flow's timer             233.0 ps             197.8 ps
Placed cells                              40,438               38,162
Hold cells                                9,123                6,260
SLVT, LVT share of cells                  0%, 10.0%            6.41%, 6.58%
Port registers from the mean, SS          22.8 ps              23.6 ps
Static drop, worst rail                   0.67%                0.70%
Power at the workload, TT                 121.6 mW             133.2 mW
Leakage, TT                               3.10 mW              3.13 mW
========================================= ==================== ====================

The own checks (``make signoff-checks-875``) all passed on p875-7: 16 of
16 chains shift 8,773 flops, no control output is unknown after reset,
SLVT 6.41% of 38,162 cells, spares 3.49% with a worst reach of 18.72 um
and 84 spare flops on working leaves and the chains, utilization 45.90%,
no shape on a reserved M7 track, port registers within 23.6 ps of the
mean, and the views of the grade read back with their bad input failing.
Its picture is ``images/p875_7_route_small.png``, drawn by
``flow/route_picture.tcl`` from the final DEF and reduced by ImageMagick's
``convert``.

4 Not checked
=============

The testbench's items are open (``signoff/pending``): run
``arbitration_bits`` fails at 1,142 ps by its own prediction of the service
cycle, coverage and mutants need it, and gate-level run ``core_reset``
fails on a short-reset case that the testbench does not model. r25's
database was not re-timed at 1,142 ps (review row G875-01), and the hold
cells of the classes other than scan inputs were not traced to a cause.
The flow's timer reads the worst path 27.3 ps below sign-off, so the
routed margin by the flow's own figures is thin.
