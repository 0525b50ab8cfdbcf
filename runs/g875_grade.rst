.. ===========================================================================
.. g875_grade.rst : layout runs of the 875 MHz grade
.. ===========================================================================

=============================================
875 MHz grade: layout runs p875-1 to p875-19
=============================================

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

4 Not checked in release 2.0
============================

At release 2.0 the testbench's items were open (``signoff/pending``): run
``arbitration_bits`` failed at 1,142 ps by its own prediction of the service
cycle, coverage and mutants needed it, and gate-level run ``core_reset``
failed on a short core reset, which section 5 closes. r25's
database was not re-timed at 1,142 ps (review row G875-01), and the hold
cells of the classes other than scan inputs were not traced to a cause.
The flow's timer reads the worst path 27.3 ps below sign-off, so the
routed margin by the flow's own figures is thin.


5 The grade's own RTL, runs p875-8 to p875-17
=============================================

From run p875-8 on, the grade is the C0 RTL with the reset handshake of
``grade/g875_reset_rtl.patch`` (``make g875-sources``), which adds 8
registers (8,697 in synthesis against C0's 8,689 at the same constraints,
23,432 cells against 23,428), and from p875-12 on the register file also
keeps its read data through a core reset (23,421 cells). The flow and
judge points are release 2.0's. The runs are listed in the following
table, with setup at SS and hold at FF by the flow's own timer, in ps,
overflow at the grade's measure and at the kit's 25% M7 reserve, and the
port registers' worst arrival from their mean by ``make clock-report``.

======== ============================= ======== ======= ========= ========== =============== ===================
Run      Change                        Placed   Tree    Global    Routed     Overflow,       Port registers, SS /
                                       setup    setup   route     setup /    grade / kit     TT / FF
                                                                  hold
======== ============================= ======== ======= ========= ========== =============== ===================
p875-8   release 2.0's flow on the     -38.7    +10.2   -6.3      +41.5 /    2 / 0           after the tree
         handshake RTL                                            +18.0                      +77.5 / +57.4 /
                                                                                             +47.1; routed
                                                                                             +46.1 / +33.1 /
                                                                                             +26.3: fails
p875-10  hold chains moved onto the    -38.7    +10.2   -6.3      +46.3 /    2 / 0           as p875-8: fails
         short branches                                           +18.0
p875-11  feed drivers resized after    -38.7    +6.7    not run   not run    ..              after the tree
         the SRAM leaves                                                                     +22.6 / +22.8 /
                                                                                             +23.6
p875-12  as p875-11, read data kept    -51.8    +44.1   +26.0     +41.8 /    2 / ..          after the tree
         (the RTL of p875-12 on)                                  +17.6                      +61.0; routed
                                                                                             +21.0 / +24.2 /
                                                                                             +25.3
p875-15  p875-13 to p875-15: leaf      -51.8    +40.4   not run   not run    ..              after the tree
         moved or split (taken out)                                                          +46.0 to +48.8
p875-17  feed resizing, spare flops    -51.8    +35.3   +17.7     +26.8 /    0 / 1           after the tree
         on full leaves within 25 um,                             +17.6                      +61.2; routed
         hold chains moved: kept                                                             +20.0 / +23.3 /
                                                                                             +24.5
======== ============================= ======== ======= ========= ========== =============== ===================

Runs p875-8 to p875-11 and p875-13 to p875-16 were made in build folders
of their own (``make g875-final-def G875_DIR=...``, 8 threads), p875-12
and p875-17 in ``build/g875``. p875-8 rebuilt ``build/g875``'s first
layout of the handshake RTL byte for byte, p875-10 was made twice from make
with the same final DEF, and p875-16 is p875-17's flow stopped after the
tree. Every routed run ended detailed routing with no violation.

5.1 Clock tree
--------------

p875-8's tree clocked the port registers of ``u_pipe1.lookup_tag`` up to
77.5 ps after their mean. Timed in the router on its own tree database,
their leaf hung below a BUFx5 feed, ``clkbuf_6_5__f``, that drove eight
register leaves and the four SRAM clock leaves of banks 10 to 13, with
155 ps of slew and 99 ps in its stage. The SRAM leaves had moved that
feed's registers by 2.4, 7.1, 9.4 and 16.3 ps, against a limit of 3 ps that
ranks after slew and arrival when a feed is chosen, and the leaf resizing
then upsized every leaf below the feed, which loaded it further. With
``CLOCK_FEED_RESIZE`` the driver of each such feed takes the size that
restores its registers' arrival, parents first, before the leaves are
resized (p875-11: 22.6 ps after the tree on p875-8's netlist).

.. code-block:: text

   p875-11  feed clknet_6_5__f_clk_root11501 moved 48.3 ps by its SRAM leaves,
            driver clkbuf_6_5__f_clk_root11501 from BUFx5 to BUFx12f, +14.4 ps left

On the RTL of p875-12 on, the placement differs, and one leaf of
``u_pipe1.lookup_tag`` (``clkbuf_leaf_89``) drives registers in two groups
75 um apart and bank 11's SRAM leaf, behind a feed that spans 134 um. The
clock report on the tree's database reads it 61 ps from the mean, and the
tree step's own estimate 38 ps. Moving the leaf to another net (p875-13,
p875-14) or splitting it (p875-15) gained 14 ps at most and was taken out.
The routed and extracted block reads the same registers within 30 ps at
every corner (p875-12 and p875-17), which is the figure that the
specification's target and sign-off's clocks check judge. The judge point
after the tree is therefore not met on this RTL, and the layout was kept
on its routed figure. The cause of the gap between the tree's estimate and
extraction on these long clock wires was not traced.
``SPARE_FULL_LEAF_REACH`` hangs a spare flop whose nearest leaf with room
lies beyond 25 um on the nearest full leaf: in p875-12 a spare flop of bank
11's channel hung on a leaf 100 um away, with 82.1 ps of clock slew at TT
after the tree against the limit of 60.

5.2 Hold on the late paths (review row G875-06)
-----------------------------------------------

On p875-8, sign-off's worst setup paths were the delivery buffer's clock
gate enables (+51.4 ps), which carry no hold cell. The next were the enable
registers of the port inputs, each an AO32 mux behind a chain of three or
four hold cells (167 to 222 ps) that only the data port's own branch
needed: ``l2_fill_paddr[15]`` has 54.9 ps of hold with the chain and about
-10 ps without it. With ``HOLD_BRANCH_SETUP`` the flow's routed hold step
then moves each chain ahead of an endpoint with under 100 ps of setup onto
the gate input that the worst hold path enters, gives a second short input
of the same gate a cell of its own where it needs one, and routes the new
nets incrementally.

.. code-block:: text

   p875-10  Hold: 3 cells ahead of u_miss.port_paddr[15]$_DFFE_PP_/D, setup 52.3 ps, moved to _39467_/B1
   p875-10  Hold: 18 chains moved off late endpoints, 51 cells on their short branches, 0 route violations left
   p875-17  Hold: 40 chains moved off late endpoints, 40 cells on their short branches, 0 route violations left

The endpoints' figures at sign-off are listed in the following table.

==================================== ============= ============= ============= =============
Endpoint                             Setup p875-8  Setup p875-10 Hold p875-8   Hold p875-10
==================================== ============= ============= ============= =============
``u_miss.port_paddr[15]/D``          +58.4         +212.5        +54.9         +53.5
``u_miss.port_paddr[22]/D``          +59.4         +216.5        +52.3         +50.6
``u_ftq.port_target0[5]/D``          +78.4         +280.9        +54.0         +21.7
Worst of the block                   +51.4         +51.4         +17.0         +17.0
==================================== ============= ============= ============= =============

The ``u_deliver1.pkt_data`` endpoints keep their one hold cell, which sits
behind a single-input buffer, where a move gains nothing.

5.3 Flow's timer against sign-off
---------------------------------

On p875-8, the flow read the worst port path 16.9 ps below sign-off and the
clock gate enable 5.1 ps below. Compared stage by stage, 10.4 ps of the
first comes from the reference pin of the port budgets, which the
constraints take as the register nearest the mean arrival: the flow picks
it once after the tree on estimated wires and keeps it in every later
SDC, and sign-off picks it again on the routed, extracted block at each
corner, where the flow's pin arrives 10.4 ps later. The rest, 6.2 and
4.7 ps, comes from extraction: the flow's gives these nets about 8% more
capacitance, with resistance within 2%.

.. code-block:: text

   net2828 (rebuffer2844/Y)  flow 9.33 fF, 3293 ohm    sign-off 8.53 fF, 3355 ohm

Derates, uncertainty and CRPR are the same in both, and no SRAM lies on
either path. Not traced: why the two extractions split capacitance
differently, sign-off's copy of the clock gate's Liberty, the hold side,
and p875-7's own 27.3 ps, whose database was replaced.

5.4 Overflow
------------

p875-8's last global route ended 2 tracks over at the grade's measure, on
M2 and M4 in one gcell column under bank 7's lower-left corner, where long
crossbar wires run east and west below a full M6, and none at the kit's
25% M7 reserve. p875-17's ends with none at the grade's measure and 1 track
over at the kit's reserve, so the figure moves within the router's spread
either way. The lever that the map points at, a keep-out under the bank
corner, is the one that broke the port-register spread in r16, r18 and
p875-3, and no layout change was made for it.

.. code-block:: text

   p875-17, M7 reserve 0     Total  8004375  1237734  15.46%   0 / 0 / 0
   p875-17, M7 reserve 25%   Total  7584160  1239221  16.34%   1 / 0 / 1

6 Kept layout, p875-17
======================

Sign-off of p875-17 (``signoff run signoff/bachata_ifu_875.toml -j 4``,
a development build of commit 9351c17's inputs) passed 28 checks, the
bench, coverage, mutants and gate-level simulation among them, and failed
only the record check, since ``runs/signoff.csv`` still held p875-7's
figures (excepted endpoints 824, recorded as 816: the handshake's eight
new crossing flops). Its figures are listed below. The same sign-off with ``--record`` on the
same build then gave SIGNOFF PASS (28 checks, the record check not
applicable while it writes) and renewed ``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=23397 die_area_um2=68731 core_area_um2=66351
   cell_area_um2=6017.5 wire_length_um=7.0879e+05 power_mw=133.15
   period_ns=1.142 setup_slack_ns=0.033445 hold_slack_ns=0.017082
   timed_endpoints=41224 exceptions=20 excepted_endpoints=824
   SIGNOFF FAIL bachata_ifu_875 (not signed off): 28 passed; failed: record
   with --record: SIGNOFF PASS bachata_ifu_875: 28 passed; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

========================================= ==================== ====================
Figure                                    p875-7               p875-17
========================================= ==================== ====================
Setup at SS, sign-off                     +31.0 ps             +33.4 ps
Hold at FF, sign-off                      +17.0 ps             +17.1 ps
Worst setup, flow's timer                 +3.7 ps              +26.8 ps
Arbitrate stage, flow's timer             197.8 ps             157.4 ps
Placed cells (SLVT check)                 38,162               37,651
Hold cells                                6,260                6,053
SLVT share of cells                       6.41%                3.42%
Port registers from the mean, SS and TT   23.6 and 14.9 ps     20.0 and 23.3 ps
Static drop, worst rail                   0.70%                0.79%
Power at the workload, TT                 133.2 mW             133.2 mW
========================================= ==================== ====================

The worst setup path at sign-off runs from ``c0_pkt_ready`` to
``u_deliver0.pkt_data[196]`` (17 cells, 8 SLVT and 4 LVT), and it ends in
two HB1 hold cells (57 ps) behind a one-input inverter, which the routed
hold step leaves in place (section 5.2). The hold cells by class are scan
inputs 3,511, SRAM inputs 736, functional 1,150 and input ports 720
(p875-7: 3,949, 491, 1,127 and 766). The own checks of ``make
signoff-checks-875`` all passed on p875-17, with the reset sweep on the
final netlist at 1,142 and 1,250 ps (about 200 s a run) among them.

Its picture is ``images/p875_17_route_small.png``, drawn by
``flow/route_picture.tcl`` from the final DEF and reduced by ImageMagick's
``convert``.

7 Not checked
=============

The judge point after the clock tree fails on the grade's RTL: the clock
report reads a port register 61 ps from the mean on the tree's estimated
wires, and 20.0 ps on the routed block, and the gap between the two was
not traced (section 5.1). The worst path's hold cells were not moved
(section 6). Why the flow's and sign-off's extractions split capacitance
differently was not traced (section 5.3). p875-17 was made in a
development build, and the clean whole run of all four levels on its
commit has not been made.

8 The mended register file, runs p875-18 and p875-19
=====================================================

From p875-18 on, the grade's register file is D0's (``eco/d0_rtl.patch``,
interface specification, sections 8.1 and 8.2): an access that finds the
toggles out of phase after a reset waits in its access phase, and the core
side services nothing after an APB reset until it has seen the cleared
request toggle (p875-18). From p875-19 on, the acknowledgement is also
cleared by the handshake's answer rather than by the core reset, a core
reset within an APB reset gets its handshake, and an access phase whose
setup phase was not taken ends with ``apb_pslverr`` (review rows RST-17 to
RST-21). Synthesis counts 8,699 registers (C0 8,689, p875-17 8,697) and
23,296 cells. The flow and its settings are p875-17's. The runs are listed
in the following table, with the flow's setup at SS and hold at FF in ps.

======== ============================= ======== ========= ========= ========== ===========
Run      RTL                           Placed   Tree      Global    Routed     Overflow,
                                       setup    setup /   route     setup /    grade
                                                hold      setup /   hold
                                                          hold
======== ============================= ======== ========= ========= ========== ===========
p875-18  access-phase start,           -114.9   +2.2 /    +20.9 /   +47.0 /    1
         request_stale                          +5.6      +6.2      +12.9
p875-19  and the three review fixes    -42.6    +25.9 /   +8.7 /    +23.3 /    1
         (kept)                                 +7.6      +8.6      +18.1
======== ============================= ======== ========= ========= ========== ===========

Both were made in ``build/g875`` (8 threads, about 10 minutes each).
p875-18's sign-off passed its first 20 checks, slack among them, and was
stopped when the review's faults changed the RTL. Both end global routing
1 track over at the grade's measure, on one M4 gcell edge (p875-19 at
(122.0, 43.3) um), and detailed routing with no violation. At the kit's
25% M7 reserve, global routing of p875-19's tree database (``make g875-grt
G875_DIR=build/g875-kit M7_ADJUSTMENT=0.25``, whose synthesis and tree
database were byte-identical to p875-19's) ends 3 tracks over on 3 edges,
around (122.0, 51.3) um, the same corner under bank 7.

.. code-block:: text

   p875-19, M7 reserve 0     Total  8004334  1247589  15.59%   1 / 0 / 1
   p875-19, M7 reserve 25%   Total  7584049  1247259  16.45%   2 / 1 / 3

9 Kept layout, p875-19
======================

Sign-off of p875-19 (``signoff run signoff/bachata_ifu_875.toml -j 6
--record``, a development build of commit 27b94b9's inputs) gave SIGNOFF
PASS with 28 checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 213 s
   PASS  rtl          6 of 6 items passed, 1002 s
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone
         note: survivor 26 (all): ifu_apb_regs.sv:130: 'apb_psel & apb_penable'
               stuck at 0, in the logic of u_apb.take
   PASS  gatesim      24 of 24 items passed, 1732 s
   figures: synth_cells=23296 cell_area_um2=6046.6 wire_length_um=7.1451e+05
   power_mw=133.21 period_ns=1.142 setup_slack_ns=0.041613
   hold_slack_ns=0.01681 timed_endpoints=41252 excepted_endpoints=824
   SIGNOFF PASS bachata_ifu_875: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Survivor 26 disables the access-phase start of a deferred access, so that
the access ends with ``apb_pslverr``. No bench run had a one-edge APB reset
with both toggles at 1, and run ``reset_handshake`` now has four (commit
3f8a3ae); the run fails on the RTL with that mutant. The release run of
the grade is recorded in ``r29_reset_mend.rst``.

========================================= ==================== ====================
Figure                                    p875-17              p875-19
========================================= ==================== ====================
Setup at SS, sign-off                     +33.4 ps             +41.6 ps
Hold at FF, sign-off                      +17.1 ps             +16.8 ps
Worst setup, flow's timer                 +26.8 ps             +23.3 ps
Placed cells (SLVT check)                 37,651               37,908
Hold cells                                6,053                6,069
SLVT share of cells                       3.42%                3.90%
Port registers from the mean, SS, TT, FF  20.0, 23.3, 24.5 ps  29.1, 12.5, 8.9 ps
Clock-pin slew at TT                      40.8 ps              37.0 ps
Power at the workload, TT                 133.2 mW             133.2 mW
========================================= ==================== ====================

The worst setup path at sign-off runs from ``u_deliver0.g_entry[5].seq_q[0]``
through the kill's age comparison to the enable of the clock gate of
``u_deliver0.g_entry[2]`` (+41.6 ps), and carries no hold cell. The hold
cells by class are scan inputs 3,283, functional 1,552, input ports 736,
SRAM inputs 557 and output ports 1. Every own check of ``make
signoff-checks-875`` passed on p875-19: 16 of 16 chains shift 8,791 flops,
four-state reset, SLVT 3.90% of 37,908 cells, spares 3.47% with 18.81 um
of reach and 92 spare flops on working leaves and chains, utilization
45.92%, no shape on a reserved M7 track, the clock report (the port
registers' worst at SS is 29.1 ps from their mean, against a limit of 30),
the views with their bad inputs, and the reset sweep on the RTL, on its six
bad inputs and on the final netlist at 1,142 and 1,250 ps (101 and 96 s).

Its picture is ``images/p875_19_route_small.png``, drawn by
``flow/route_picture.tcl`` from the final DEF and reduced by ImageMagick's
``convert``.

10 Not checked on p875-19
=========================

The judge point after the clock tree was not measured. The port registers' worst arrival at SS, 0.9 ps
inside its limit, was not improved. p875-19 was made in a development
build, and the clean whole run of all levels on its commit has not been
made.

