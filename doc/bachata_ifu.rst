.. ===========================================================================
.. bachata_ifu.rst : specification of the bachata_ifu fetch unit
.. ===========================================================================

=================================
Bachata-IFU specification
=================================

1 Design
========

Bachata-IFU is the instruction fetch unit of one core of a wide x86 server
processor. It accepts one 64-byte prediction window a cycle, cuts it into
fetch blocks of at most 32 bytes and fetches two blocks a cycle from a 64 KB,
4-way instruction cache. Two fetch pipelines share the data array. Pipeline 0
feeds decode cluster 0 and pipeline 1 feeds decode cluster 1, and an order
stream tells allocation how the two streams merge in program order.

The block is built in ASAP7 for 800 MHz as one level, ``bachata_ifu``, with no
hardened partition. Both pipelines read every data bank, so a partition
boundary would cut the 2,048 read-data wires of the crossbar. The die holds
64 cores and therefore 64 instances, so every square micron and every
microwatt of leakage counts 64 times.

The main figures are listed in the following table.

==================================== =========================================
Figure                               Value
==================================== =========================================
Core clock                           800 MHz at SS, 0.63 V, 100 C
APB clock                            100 MHz, asynchronous
Throughput                           2 blocks a cycle, one to each cluster
Latency, window to first packet      7 cycles (limit 9)
Cache                                64 KB, 4 ways, 64-byte lines, physical
Macros                               16 data banks and 8 tag macros
Standard cells                       About 50,000 (estimate)
Outline                              About 386 x 193 um (estimate, section 8)
==================================== =========================================

The ports, the cycle rules seen at them and the register map are given in the
interface specification. This document describes how the block is built.

2 Units
=======

The units are listed in the following table, hardest first. Each is one RTL
module in its own file.

======================= ======================= ===============================================
Unit                    Module                  Function
======================= ======================= ===============================================
Bank arbiter            ``ifu_bank_arbiter``    Grants each bank once a cycle, stalls the losing
                                                pipeline in the same cycle, places fill writes
Fetch target queue      ``ifu_ftq``             24 windows in flops, block split, sequence
                                                numbers, steering, order stream
Fetch pipeline (two)    ``ifu_fetch_pipe``      Issue skid buffer, tag read and compare, bank
                                                request, data register
Data array              ``ifu_data_array``      16 bank wrappers, address and write
                                                multiplexers, read crossbar
Miss unit               ``ifu_miss_unit``       One outstanding miss, L2 request, fill buffer,
                                                victim choice, tag writes, tag initialization
Delivery buffer (two)   ``ifu_delivery_buffer`` ``DELIVERY_DEPTH`` packets and the packet output
                                                register of one cluster
Redirect unit           ``ifu_redirect``        Three redirect sources, oldest selection, kill
                                                broadcast
Register file           ``ifu_apb_regs``        APB slave in the ``pclk`` domain, mode bits,
                                                counter snapshots
Wrappers                ``ifu_sram_tag``,       The only modules that name kit cells or macros
                        ``ifu_sram_data``,
                        ``ifu_clock_gate``,
                        ``ifu_sync``,
                        ``ifu_reset_sync``
======================= ======================= ===============================================

3 Memories and banking
======================

3.1 Organization
----------------

The cache has 256 sets of four 64-byte lines. The macros are listed in the
following table. All 24 are kit macros whose only timing view is typical, so
every figure below that rests on their timing is an estimate.

======= ====================== ======= ============== ==========================================
Array   Macro                  Count   Size (um)      Use
======= ====================== ======= ============== ==========================================
Tags    ``fakeram7_256x34``    8       8.93 x 42      One per way for each pipeline, one set a row
Data    ``fakeram_256x128``    16      16.72 x 84     One 16-byte chunk a row
======= ====================== ======= ============== ==========================================

Each pipeline has its own copy of the tags, so tag reads never meet and only
the data banks are arbitrated. The tag word and its parity are given in the
interface specification, section 7.1. The tag parity and its error
injection follow the slide "ICache" of "KunMingHu V3 Front-end Architecture
Evolution".

3.2 Physical index
------------------

A way holds 16 KB, so the set index needs two address bits above the 4 KB
page offset. The TLB frame arrives with the window, so the index is taken
from the physical address, set = {frame[1:0], start[11:6]}, and the tag is
frame[33:2]. A virtual index would let two pages whose physical bits 45:14
are equal hit each other's lines (DR-01).

3.3 Bank mapping and conflicts
------------------------------

A bank is selected by {way[1], set[0], chunk[1:0]} and a bank row by
{set[7:1], way[0]}, where the chunk is offset bits 5:4. A block lies in one
half of a line and reads the two chunks of that half, from two banks that
differ only in chunk bit 0. Two blocks in one cycle therefore use the same
two banks or none in common, and they conflict when way bit 1, set bit 0 and
the half are equal, even when their rows are equal. The two blocks of
sequential code are the two halves of one line, or the second half of one
line and the first half of the next, whose set bit 0 differs, so sequential
fetch never conflicts. Two blocks chosen at random conflict in one case of
eight.

The banking and conflict rules are taken from two references. The slide
"2-(pre)fetch" of "KunMingHu V3 Front-end Architecture Evolution" fetches two
blocks in a cycle only where their SRAM accesses do not conflict, banks the
data array and decouples the tag lookup from the data read, which this design
follows with a tag stage ahead of the arbitrate stage. The slides interleave
the tag array as well, and this design copies it per pipeline instead. The
section on I-cache, BTB and PT organization for double fetch in the notes on
"Multiple-Block Ahead Branch Predictors" (ASPLOS 1996) requires a cache that
is either fully double-ported or interleaved for two non-consecutive blocks a
cycle, and the interleaved choice is taken here. The bank bits above are this
design's own. The decoupling of prediction from fetch through a queue follows
the asynchronous lookahead search described in section 4 of the notes on
"Two Level Bulk Preload Branch Prediction", which gives no banking rule.

3.4 Fills
---------

A fill brings one line as two 256-bit beats, one per half, in either order. A
beat writes the two banks of its half in the victim way, in a cycle in which
neither pipeline requests them. After the second beat the new tag is written
into both tag copies in one cycle, in which no tag is read. The victim choice,
the address check of each beat and the handling of blocks that hold a hit on
the victim are given in the interface specification, section 7.3.

4 Pipeline
==========

The stages of one block are listed in the following table. Cycle 0 is the
cycle in which the window is accepted (``bp_valid`` and ``bp_ready`` high).

===== ========== ===========================================================
Cycle Stage      Work
===== ========== ===========================================================
0     Port       Window and frame captured in the port register
1     Queue      Window written to the FTQ, next two blocks split off, issue
                 registers loaded
2     Issue      Tag address driven to the pipeline's four tag macros
3     Tag        Tag outputs checked for parity and compared with the frame,
                 hit and way registered
4     Arbitrate  Bank requests and grants, stall of the loser, bank address,
                 enable and write data driven to the macros
5     Data       Bank outputs through the crossbar into the 256-bit data
                 register
6     Buffer     Packet loaded into the output register when it and the
                 buffer are empty, else written to the buffer
7     Port       ``cN_pkt_valid`` high
===== ========== ===========================================================

The first packet of a window is therefore valid in cycle 7. The third and
fourth blocks of a window issue one cycle later and arrive in cycle 8, which
is within the limit of 9 cycles. The arbitrate stage drives the macro pins
with no register between, because a register in the channels would add a
stage, put the packets of a four-block window at cycle 10 and lengthen the
credit loop to five cycles (DR-10).

The load of the output register straight from the data register is a bypass
of the buffer (DR-04). A pipeline is granted only while its delivery buffer
has room, counting packets already in the data stage, and the credit is
released when the cluster takes the packet from the output register, so a
packet holds its credit for three cycles while the cluster is ready. Every
depth from 3 to 6 sustains one packet a cycle per cluster. Without the bypass a grant was held
for four cycles (data, buffer, dequeue and the registered count), a depth of 3
gave three grants in four cycles and the unit fell to 1.5 blocks a cycle, and
the latency was 8.

The latency figure is defined for windows accepted while the FTQ holds no
unissued block (DR-05). A run of four-block windows outpaces issue, which takes
two blocks a cycle, and leaves a backlog that delays every later window. That
backlog is the predictor running ahead, which is the purpose of the queue, and
it is not counted. Every testbench run reports the longest such latency of
blocks that met no conflict, miss or full buffer as ``latency_cycles``.

5 Arbitration, misses, redirects and ordering
=============================================

This section summarizes the behaviour. The exact rules are given in the
interface specification, sections 5 to 7.

The FTQ issues in order. Block ``k`` issues only if pipeline ``k[0]`` can take
it, and block ``k+1`` issues in the same cycle if the other pipeline can also
take it. Each pipeline has a two-entry skid buffer at issue, so the FTQ sees
only registered readiness and a stall raised in the arbitrate stage never
reaches the issue pointer in the same cycle.

The A0 arbiter gives a contested bank pair to the older block, and the younger
block waits one cycle in its arbitrate register. A block whose delivery
buffer has no room makes no request, so fill beats take every bank that no
block with room requests, and a cluster held back by allocation's merge
cannot hold off the fill that allocation waits for (DR-12). One miss is
outstanding at a time. At allocation the victim's tag is invalidated in both
copies one cycle later, and that write, like every tag write, sends every
block that read the tags before it and has not been granted back to look them
up again. This covers blocks in the tag stage as well as registered hits
(DR-03, DR-15). Holding the beats back instead could deadlock through the
in-order merge in allocation. Each beat carries its line address and is
dropped unless it matches the outstanding miss, and the miss stays busy until
both beats arrive even when its block is killed (DR-09).

A redirect from either cluster or the back end passes a port register, is
applied in the next cycle and is seen on the kill outputs one cycle later. A
back-end redirect empties the whole unit, wins any tie, and sets ``kill_all``
on the kill outputs, because the block it names can lie any distance behind
the youngest (DR-14). A cluster resteer removes the blocks younger than the
one it names, with age counted back from the youngest issued block over 63
numbers, which bounds the blocks that a cluster may hold at
32 - (``DELIVERY_DEPTH`` + 5) (DR-06, DR-17). The kill reaches both clusters,
allocation and the predictor before any block of the new path, whose numbers
are reused (DR-07). Cluster resteers from killed blocks are ignored for three
cycles after a kill (DR-16). The predictor learns from ``bp_kill_*`` which
redirect was applied, and the unit discards windows until the predictor marks
the first window of the new path with ``bp_restart`` (DR-13). The order stream
carries one issue group of one or two blocks per transfer, so it keeps up with
issue (DR-02).

6 Clocks, resets, modes and scan
================================

6.1 Clocks
----------

The clocks are listed in the following table.

======= ====== ========== =========== ==================================
Clock   Port   Functional Shift       Notes
======= ====== ========== =========== ==================================
Core    clk    1.25 ns    10 ns       North edge, root at the die centre
APB     pclk   10 ns      10 ns       East edge, asynchronous to ``clk``
======= ====== ========== =========== ==================================

The uncertainty is 40 ps for setup and 10 ps for hold on both clocks. Timing
is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

6.2 Resets
----------

Every register has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. ``rst_n`` and ``presetn`` are each synchronized by two
flops of their own clock, so the logic enters reset on the second edge after
the pin falls and the clock must run during reset. The effect of each reset
alone is given in the interface specification, section 8.

6.3 Crossings
-------------

The crossings between ``clk`` and ``pclk`` are listed in the following table.
Every crossing path has a ``set_max_delay`` of 1.25 ns, so that held data
settle within one core cycle and well before the two-flop synchronizer passes
the request that qualifies them.

================================== ============ =============================================
Signal                             Direction    Scheme
================================== ============ =============================================
``rst_n``                          pin to clk   Two-flop reset synchronizer
``presetn``                        pin to pclk  Two-flop reset synchronizer
Mode write and snapshot request    pclk to clk  Toggle request through two flops, address
                                                and data held until acknowledged
Acknowledge                        clk to pclk  Toggle through two flops
Mode read data and snapshots       clk to pclk  Held in registers that change only before
                                                the acknowledge toggles
Core in reset                      clk to pclk  Two-flop synchronizer
Reset of the other domain          both         Two-flop synchronizer into each handshake
                                                flop's own domain
Reset handshake request (D0,       clk to pclk  Level through two flops, raised for each
grade)                                          core reset
Reset handshake answer (D0,        pclk to clk  Level through two flops, raised once the
grade)                                          request toggle is cleared
================================== ============ =============================================

The handshake flops are reset by both domains' synchronized resets (DR-08).
That alone does not keep request and acknowledge in phase when one side
resets alone, because each side's reset reaches the other through a
synchronizer of its own, and a short reset can end before the other side
has cleared its flop. In A0, B0 and C0 a core reset shorter than five
``pclk`` cycles or an APB reset seen on one ``pclk`` edge can leave them
out of phase, so that an access is serviced twice or waits for ever
(interface specification, sections 8.1 and 8.2). D0 and the 875 MHz grade
close both cases. A core reset raises the handshake request of the table,
and the core side services nothing until the APB side has cleared its
request toggle and answered. After an APB reset the core side services
nothing until it has seen the cleared request toggle. An access that finds
the toggles out of phase waits in its access phase until they agree.

6.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. Scan is full scan with 16 chains. Chains
0 to 14 hold the ``clk`` registers and chain 15 holds the ``pclk`` registers,
so no chain crosses clocks. At about 6,850 flops (section 8.2) a ``clk``
chain holds about 450 flops. ``scan_en`` selects shift and ``test_mode``
forces every clock gate open.

Clock gates are kit ICG cells behind ``ifu_clock_gate``. They are placed on
the FTQ entries, the delivery buffer entries, the fill buffer and the data
registers. These groups hold about 5,400 of the 6,850 flops and are written
only on a window, packet, beat or grant.

7 Floorplan, power grid and clock tree
======================================

7.1 Regions
-----------

The die is a rectangle of about 2:1 (section 8.1). The floorplan follows the
data flow from the predictor on the north edge to the clusters on the south
edge. The bank row is 84 um high, which leaves about 54 um for each of the
north and south bands. The regions are listed in the following table.

============================ ==================================================
Region                       Contents
============================ ==================================================
North band, centre           Window port registers, FTQ, issue
North band, west and east    Tag macros and compare of pipeline 0 on the west,
                             of pipeline 1 on the east
Middle row                   16 data banks in 8 mirrored pairs, pin edges
                             facing a shared channel that holds the bank
                             drivers and the first crossbar stage, with the
                             arbiter above the row's centre
South band                   Second crossbar stage, data registers, delivery
                             buffers and packet output registers, cluster 0 on
                             the west and cluster 1 on the east
West end                     Miss unit, fill buffer, L2 port registers
East end                     Redirect unit, order queue, APB register file,
                             test ports
============================ ==================================================

Every input and output is registered beside its pin, except the ready inputs,
which enable their output registers directly. The pin edges are listed in the
integration notes, section 4.

7.2 Macros and routing layers
-----------------------------

The macro pins lie on M4 along one vertical edge, and M4 runs horizontally in
ASAP7, so macros keep the orientations N, FN, S or FS and are never rotated.
The two banks of a pair are mirrored so that their pin edges face the channel.
The macros block M1 to M4 only, so the fill data run east from the west end
along M6 over the bank row.

Signals use M1 to M7. Every third M7 track over the die, counted from the west
edge, is reserved for the core's predictor-to-back-end wiring. M7 runs
vertically at a 64 nm pitch, so a 386 um die has about 6,030 M7 tracks, of
which about 2,010 are reserved. The floorplan script creates M7 tracks only on
the other two of every three, and no shape of the block lies on a reserved
track.

7.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the rows and macros, and
an M8 and M9 mesh whose M9 stripes are the supply pins. M7 carries only via
stacks, placed off the reserved tracks. The static drop limit is 3% of the
supply on each rail, about 19 mV at 0.63 V. The analysis takes 3 mW for each
data bank and 1.5 mW for each tag macro, 60 mW in all, so the bank row draws
most of the macro current (about 76 mA of 95 mA at 0.63 V).

7.4 Clock tree
--------------

``clk`` enters at the middle of the north edge and is driven from a root at
the die's centre, so that the paths to the four edges' port registers are of
similar length. Port registers must arrive within 30 ps of the mean register
arrival.

A macro clock pin has 25 fF, the load of about 56 scan flops (0.45 fF each).
Each macro clock pin therefore gets a leaf of its own, balanced to the mean
register arrival, and no port register shares a leaf with a macro (DR-11).
Hung on a finished 15 fF leaf, one macro pin would add about 40 ps to that
leaf. The macro inputs need about 50 ps of hold in the typical view, so flops
that drive them directly would miss hold at FF, and hold buffers are placed on
the 2,560 macro input pins (138 per bank and 44 per tag macro) as needed.
These buffers are counted in the cell and channel budgets.

8 Budgets
=========

8.1 Area and outline
--------------------

The macro area is fixed by the kit.

  16 x 16.72 x 84 + 8 x 8.93 x 42 = 22,472 + 3,000 = 25,470 um2

The standard-cell area is estimated from the flop count of section 8.2.
About 6,850 scan flops of 0.36 um2 (SDFHx1) take about 2,500 um2, and the
other 43,150 cells at a mean of 0.14 um2 take about 6,050 um2. The mean is
above that of simple gates because the 256-bit paths are built from
multiplexers and strong buffers. The estimate is therefore 8,500 um2 for
50,000 cells, and 8,755 um2 with 3% of spare cells.

Utilization counts macros and standard cells over the core area. At 46% the
core area is (25,470 + 8,755) / 0.46 = 74,400 um2, which at 2:1 gives about
386 x 193 um. The floorplan script computes the outline from the synthesized
area, so the first synthesis fixes the figure.

8.2 Cell count and delivery depth
---------------------------------

The flops are estimated by unit in the following table, at a depth of 4.

========================================== ==========
Unit                                       Flops
========================================== ==========
Window port register and FTQ (24 x 66)     1,650
Fetch pipelines, skid to arbitrate         500
Data registers (2 x 273)                   550
Delivery buffers and output registers      2,730
Miss unit, fill buffer, L2 port registers  920
Redirect unit, order queue, kill outputs   140
Register file, counters and snapshots      360
Total                                      6,850
========================================== ==========

The cell estimate is 50,000 placed cells without taps, fill and spares, and
it includes the hold buffers of section 7.4. ``DELIVERY_DEPTH`` (nominally 4,
accepted from 3 to 6) moves the size most. One entry more in both clusters
adds 2 x 273 flops and a leg of the read multiplexer, about 1,100 cells, so
the accepted range spans about 3,300 cells. The depth is set after the first
synthesis to the value whose count, scaled by the placed-to-synthesized ratio
of the first placement, comes nearest to 50,000. Every depth in the range must
meet the throughput, and the testbench is also built at 3 and 6 (make target
``bench-depths``).

The counts measured at the first synthesis and placement are listed in the
following table. The placed count excludes taps, fill and spare cells.

============================== ============ ============ ===================
Build                          Synthesized  Placed       Source
============================== ============ ============ ===================
``DELIVERY_DEPTH`` 4           21,134       25,870       run p1
``DELIVERY_DEPTH`` 6           22,672       27,800 (x)   synthesis, scaled
============================== ============ ============ ===================

(x) The synthesized count scaled by the placed-to-synthesized ratio of run
p1, which is 1.225.

The estimate of 50,000 cells was high by about a factor of two, because the
flop count above came out near 7,500 at depth 4 and the logic between the
flops is shallow. No depth in the accepted range comes near the estimate,
so ``DELIVERY_DEPTH`` is set to 6, the largest, which comes nearest. Logic is
not added to reach a size. The routed block of run r3 holds about 41,000
cells without spares, of which about 8,700 are hold buffers.

8.3 Arbitrate stage and B0 reserve
----------------------------------

The arbitrate stage runs from the tag-stage registers through request, grant
and address selection to the pins of the farthest bank, about 175 um from the
arbiter. Its budget at SS is the period less the setup uncertainty and the
macro setup time (typical view, estimate).

  1,250 - 40 - 50 = 1,160 ps

The path is estimated at about 800 ps, or 840 ps with the 5% OCV derate, which
leaves about 320 ps. A0 must close this stage with at least 100 ps of setup
slack at SS, so that B0 can add the occupancy comparison and the wires to
spare cells (section 9). The path may therefore grow to about
(1,160 - 100) / 1.05 = 1,010 ps before the reserve is spent.

8.4 Threshold voltages
----------------------

SLVT cells may be at most 25% of the cells, because their leakage is paid 64
times over. Synthesis maps to LVT and RVT only, and SLVT enters only by swaps
on failing paths.

8.5 Spare cells
---------------

Spare cells take 3% of the cell area, about 255 um2. A group must lie within
20 um of every point of the die. On a square grid the farthest point is
pitch / 1.41 from a node, so the pitch is at most 28 um, and 24 um is used to
leave room for legalization. In the bank row the groups sit in the pin
channels. The outer edge of a bank lies 16.7 um from its channel, so groups in
a channel are at most 22 um apart vertically. A group holds one NAND2, NOR2,
AOI22, OAI22, XOR2, INV and BUF cell with tied inputs and a tie cell, about
1 um2, so the area target takes about 200 groups, more than the grid's. The
grid is doubled around the arbiter for B0.

A spare flop serves an ECO only near logic that can change, and it must hang
on a clock leaf that already clocks working flops. A group therefore carries
a scan flop only where a working clk register off the port paths lies within
20 um of it after global placement, since leaves of port registers are kept
for the port-register spread. Along the east edge, which holds mostly port
registers, the nearest such leaf lay 100 to 137 um away (run r7), and a
spare flop there broke the 60 ps clock slew. The flop hangs on the leaf
whose nearest register is nearest it, one free of port registers where such
a leaf has a register within 15 um, and joins a scan chain away from the
chain's ends. The area target is met with the flops that remain.

8.6 Hold margin
---------------

The block is handed off with at least 10 ps of hold slack at FF, after
sign-off's extraction. The 10 ps are an allowance, not a measured figure,
for a top that times the block flat and can read hold some picoseconds
worse than the block alone, and for the views' extraction; no top was
timed here. The flow's last hold repair runs on the routed block with its
own extraction, whose hold lay above sign-off's by 2.3 ps (r3), 3.0 ps (r4)
and 4.3 ps (r6) at the same endpoints. That repair therefore keeps

  10 + 4.3, rounded up to 15 ps

of margin. The repairs before it time estimated wires and keep 5 ps, since
the routed repair takes up what routing changes. The SRAM inputs keep 10 ps
more hold uncertainty than the constraints' 10 ps during every repair,
because their timing views are typical only. Other classes of endpoint take
no extra margin: a scan hop between flops of one leaf needs none, and the
scan chains are ordered leaf by leaf once the tree stands.

8.7 Measured figures
--------------------

The figures above are derived from estimates. Their measured values are
listed in the following table with the run that measured them. The records
are in runs/, and the run table there gives each run's commit.

================================== =============== ===============================
Figure                             Derived         Measured
================================== =============== ===============================
Standard-cell area                 8,500 um2       4,120 um2 synthesized, 6,202 um2
                                                   routed (r23)
Placed cells without spares        50,000          23,255 synthesized, 40,438
                                                   routed with spares and hold
                                                   buffers (r23)
DELIVERY_DEPTH chosen              4               6 (section 8.2)
Core outline                       386 x 193 um    364.61 x 181.98 um (r23)
Arbitrate-stage slack at SS        320 ps          233.0 ps routed in A0, 170.7 ps
                                                   in B0 (r23, flow's timer)
SLVT share                         at most 25%     0% (r23)
Spare-cell area                    255 um2         203 um2, 3.39% of the routed
                                                   cell area (r23)
Throughput at depths 3 and 6       2.0 blocks      2.000 and 2.000 (bench-depths,
                                                   commit 8d999c0)
Port-register arrival spread       within 30 ps    22.8 ps at SS after sign-off's
                                                   extraction (r23; 58.6 ps in
                                                   r6)
Hold at FF, hand-off               10 ps           17.0 ps after sign-off's
                                                   extraction (r23)
Static IR drop                     3% per rail     0.67% (r23)
================================== =============== ===============================

9 B0 stepping
=============

9.1 Rules
---------

The B0 stepping changes two arbiter rules. On a bank conflict, the pipeline
whose delivery buffer holds fewer packets is granted, and the older block wins
only a tie. A fill beat that has waited four cycles behind fetch reads takes
its banks ahead of both pipelines. Both steppings are delivered. The rules as
seen at the ports, with their cycles and bounds, are given in the interface
specification, section 7.4.

The arbiter terms of the two rules are listed in the following table. The
counts compared are the occupancy registers of the two delivery buffers
(entries and packet output register), which reach the arbiter as inputs of
their own (``occupancy0``, ``occupancy1``). In A0 the arbiter already takes
them for the room credit, which adds the data stage and the data register.
The conflict rule compares the occupancy registers alone.

======================= ================================================================
Term                    Definition
======================= ================================================================
``first0``              ``occupancy0`` < ``occupancy1``, or ``occupancy0`` =
                        ``occupancy1`` and ``older0``, in the arbitrate cycle;
                        pipeline 0 wins a conflict
``fill_both``           Miss unit output, both halves buffered and not written
``fill_wait_count``     3 bits, incremented in each cycle with ``fill_wait`` (the
                        requested beat is not granted), kept in a cycle with
                        ``fill_grant`` and ``fill_both``, else cleared; cleared
                        synchronously in each cycle of the core reset, since
                        spare flops have no reset pin
``fill_first``          ``fill_wait_count`` bit 2, that is a count of 4; clears the
                        requests of both pipelines
======================= ================================================================

The conflict counters count the pipeline that ``first0`` does not name. Both
pipelines make no request while ``fill_first`` is set, so no conflict arises
and the beat finds its pair free. The count cannot pass 4, because a beat
requested with a count of 4 is always granted. A write with ``fill_both``
keeps the count, so an upper half that the lower half overtook is written in
the next cycle when the count was 4, and otherwise continues the count.

The bounds that follow from the rules are compared with A0 in the following
table. They are derived in the interface specification, section 7.4. A span
is a run of cycles in which a block with room requests, ending in its grant,
and t is the cycle in which a beat is at the pins.

=============================================== ================ ================
Bound                                           A0               B0
=============================================== ================ ================
``FILL_WAIT`` rise between two beat writes      None             4
Latest write of a beat alone, from its request  None             5th cycle, t + 6
Latest write of an overtaken upper half         None             t + 7
Conflicts lost by a block in a span             4                8
Priority cycles in a span                       0                2
Latest grant of a block, in requesting cycles   5th              11th
=============================================== ================ ================

A cluster that is ready in every cycle, behind a pipeline that requests the
fill's banks in every cycle without conflicts, loses one packet cycle to a
line's first beat and three to its second, whose tag write sends the blocks
in the tag stage back to the tags.

9.2 Implementation
------------------

Both changes are made with spare cells and metal alone on the routed A0
database. No cell is placed, moved, resized or swapped in threshold voltage,
and only spare cells are connected, so nothing below M1 changes. A0 prepares
for them in three ways. The occupancy counts are registers next to the
arbiter, so the first change needs only a comparator of two counts and a
change of the grant select. The comparator runs beside the age comparison,
from register outputs, and meets it in the winner gate. The spare flops
already sit on clock leaves and scan chains, so the wait counter of the
second change needs no new clock or scan connection. The second change also
takes ``fill_both`` from the miss unit, the AND of its two pending bits,
which adds one gate and one wire to the arbiter. The spare grid is doubled
around the arbiter, and the stage keeps the reserve of section 8.3.

The comparator takes four levels of x1 spare cells. Its first levels sit by
the occupancy registers, its last level half way to the loads of the age
net, and the winner gate by those loads. The loads whose fan-out reaches the
event counters have a winner gate of their own beside the comparator, since
the counters' carry chains leave them the least time. The run record "B0:
metal-only ECO stages on the routed A0 block", section 2, gives the
attempts and their figures.

Each change is a script on the routed A0 database, with the RTL change kept as
a patch that the build applies to a copy of the frozen RTL. The result is
proved equivalent to the B0 RTL and signed off at the A0 targets by its own
configuration, ``signoff/bachata_ifu_b0.toml``. A layer comparison shows that
B0 is identical to A0 below M1.

9.3 Sources and testbench
-------------------------

The A0 RTL, reference model and testbench stay unchanged. ``make
b0-sources`` copies them to ``build/b0/src`` and applies four patches in
order: the RTL of the conflict rule, the RTL of the fill rule, and the
model and testbench of each rule. A patch that does not apply exactly stops
the build. The B0 design description points its RTL, model and bench at
that copy.

The B0 testbench keeps the twelve A0 runs and adds the run
``arbitration``. Sign-off takes at most twelve runs, so its B0 list leaves
out the second seed of ``random``, which ``make b0-bench`` still runs. No A0
expectation changed. Every A0 conflict case meets two idle buffers, where the
older block still wins, and the A0 cases that check ``FILL_WAIT`` expect 0
for beats whose banks no block with room requests.

In the cases of ``arbitration`` a cluster holds n packets when n packets
wait in its pipeline's delivery buffer and packet output register while its
ready is low, so that its occupancy is n. A window is accepted in cycle 0.
The directed cases are listed in the following table. Each observes only the
ports and the APB counters.

================================== ==================================================
Case                               Check
================================== ==================================================
Occupancy, 16 cases                The clusters hold 0 to 5 packets in each order
                                   and in ties, then one window sends two blocks of
                                   one line half. Only the loser's ``CONFLICT_Pn``
                                   rises. A block whose cluster holds no packets is
                                   valid in cycle 7 if it wins and 8 if it loses. A
                                   cluster that holds packets stays stalled, so its
                                   block's packet time is not checked
Moving counts, 8 cases             The counts are one apart in the conflict's cycle
                                   and moved in opposite directions in the cycle
                                   before, one buffer delivering while the other
                                   takes a packet, from 0 or 2 packets and with the
                                   older block on either side. The pipeline that
                                   holds fewer packets in the conflict's cycle is
                                   granted
Stall before the meeting, 4 cases  The older block's cluster alone stalls in the
                                   cycle before the conflict, with 0 or 2 packets
                                   fed
Killed blocks meeting, 16 cases    As the occupancy cases, with a back-end redirect
                                   (8 cases) or a cluster resteer at a held block
                                   (8 cases) at the pins in cycle 3, applied in the
                                   cycle in which the two killed blocks meet. The
                                   loser by the occupancy rule counts one conflict.
                                   With the redirect in cycle 2 the blocks die in
                                   the tag stage and neither counter rises
Killed against surviving, 4 cases  A cluster resteer kills the younger block, whose
                                   pipeline holds fewer packets, in the cycle of
                                   the conflict or the cycle before; it wins
                                   against the surviving older block, which is
                                   granted in the next cycle
Longest span, 4 cases              A block loses eight conflicts in a row (9
                                   requesting cycles), and with both priority writes
                                   of a line in its span (11 requesting cycles)
Beats behind a stream, 2 cases     Whole lines stream on both pairs of the fill, and
                                   each beat raises ``FILL_WAIT`` by exactly 4. For
                                   a beat at the pins in cycle t, both clusters miss
                                   the packet of cycle t + 9, and for the line's
                                   second beat also those of t + 11 and t + 12, and
                                   no other. The line hits afterwards
Upper half overtaken, 4 cases      The lower half arrives 1 to 4 cycles after the
                                   upper half. ``FILL_WAIT`` rises by 4 in all, and
                                   both clusters miss the packets of cycles t + 9
                                   and t + 10, so the halves are written in
                                   successive cycles, and those of t + 12 and t + 13
Both rules, 2 cases                Two blocks of one half a window meet in every
                                   cycle, the upper half is written at once and the
                                   lower half waits behind them. No pipeline is
                                   granted in the fill's cycle, and in every other
                                   cycle up to the tag write's the pipeline named
                                   by the occupancy rule is granted, taking the
                                   occupancies from the packet valids of
                                   always-ready clusters in the conflict's cycle
================================== ==================================================

In the builds of the make targets, an arbiter monitor bound to the bench
asserts in every B0 run that no block requests its banks in more than 11
cycles before its grant, and prints the longest span
(``request_cycles_max``) and the packet cycles that the priority cycles
took from pipelines that did not read the beat's banks, per starved beat
(``fill_priority_loss_per_beat``). Sign-off's bench builds leave the monitor
out, since it reads the arbiter's internal signals, so these two figures
decide no sign-off result. No kill in the cycle before a conflict can make
the two conflict rules differ: a kill removes only blocks younger than the
one it names, so a buffer loses packets only when its own pipeline's block
is killed too, and that block makes no request in the conflict's cycle.

The beats of the stream cases belong to a miss whose block a back-end
redirect killed after it allocated, because a waiting block stops issue and
with it any stream. The run prints three figures, which the B0 configuration
holds to the bounds of section 9.1. ``fill_wait_max_cycles`` is the largest
rise of ``FILL_WAIT`` over a case, measured between beat writes, since each
case has one beat, or two that the count joins. ``fill_loss_first_beat_cycles``
and ``fill_loss_second_beat_cycles`` are the most packet cycles that one
cluster misses in the stream cases, from the start of the stream up to the
second beat, and from the second beat, at the pins in cycle t, to cycle
t + 19. Their goals are at most 4, 1 and 3.

The make targets of the stepping are listed in the following table.

====================== =========================================================
Target                 Action
====================== =========================================================
``b0-sources``         Patched copy in ``build/b0/src``
``b0-bench``           The twelve A0 runs and ``arbitration`` on the B0 RTL, as
                       ``make bench`` runs them
``b0-bench-bad``       The B0 testbench on the A0 RTL and on the release 1.0
                       B0 RTL, whose conflict rule took the counts of the cycle
                       before; passes only when a directed B0 run fails on each
``b0-bound-bad``       Run ``arbitration`` with the bound on requesting cycles
                       one below its longest span, which must be 11; passes only
                       when the monitor fails the run
====================== =========================================================

9.4 Results
-----------

The results on the B0 sources of release 1.1 are listed in the following
table. The make targets ran on commit cb77642, and the sign-off figures are
those of the B0 configuration on the same sources (commit 71a3daa records
them). The layout's results are in the README and the run records.

=================================== ===============================================
Check                               Result
=================================== ===============================================
``make b0-bench``                   13 of 13 runs pass; 2.000 blocks a cycle,
                                    latency 8 cycles at most
``make b0-bench-bad``               Run ``arbitration`` fails on the A0 arbiter (a
                                    block that wins on occupancy arrives in cycle
                                    8, not 7) and on release 1.0's B0 arbiter (one
                                    that wins only by the conflict's own counts
                                    arrives in cycle 7, not 8)
``make b0-bound-bad``               The longest span of ``arbitration`` is 11
                                    requesting cycles, and a bound of 10 fails it
Sign-off bench                      16 of 16 items pass
Sign-off coverage                   558 of 558 lines and 252 of 252 branches
Sign-off mutants                    29 of 30 caught over all modules, 16 of 20 in
                                    control logic
``fill_wait_max_cycles``            4 (goal at most 4)
``fill_loss_first_beat_cycles``     1 (goal at most 1)
``fill_loss_second_beat_cycles``    3 (goal at most 3)
``request_cycles_max``              11 in ``arbitration`` (bound 11), 5 in the
                                    other twelve runs
``fill_priority_loss_per_beat``     2.00 in the random runs (one starved beat,
                                    2 packet cycles), 0.78 in ``arbitration``
                                    (18 priority writes, 14 packet cycles)
=================================== ===============================================

The cost of holding a pipeline that does not read the beat's banks in the
priority cycle (interface specification, section 7.4) rests on one starved
beat in the twelve default runs, which is a thin sample. No case of the B0
bench puts a lower half at the pins five cycles after an upper half that
waits (design review B0-10). The C0 bench has that case with the bits at
reset, where C0 is B0 (section 10.3). The 11-cycle bound is not derived
for blocks refetched after a cluster resteer in the span (B0-12); the
monitor asserts it on every run.

The wait count of an earlier B0 version cleared after every beat write, and
the bench of section 9.3 fails on it in the cases with an overtaken upper
half (``FILL_WAIT`` rose by 8, and the upper half was written four cycles
after the lower half).

10 C0 stepping
==============

10.1 Rules
----------

The C0 stepping is B0 with a register, ``ARBITRATION`` at offset 0x01C,
whose bit 0 (``occupancy_rule``) and bit 1 (``fill_priority``) turn each B0
rule on or off. Both reset to 1, and with both set C0 is B0. A clear bit
returns its case to A0. This is the disable path that a changed arbitration
rule needs in the field. The bits as seen at the ports and registers,
with the cycle in which a change takes effect, are given in the interface
specification, sections 7.5 and 9.2.

The arbiter terms of section 9.1 change as listed in the following table.

======================= ================================================================
Term                    Definition in C0
======================= ================================================================
``occupancy_rule``      ``ARBITRATION`` bit 0, set in each cycle of the core reset
``fill_priority``       ``ARBITRATION`` bit 1, set in each cycle of the core reset
``first0``              With ``occupancy_rule``, as in B0; without it, ``older0``
``fill_wait_count``     As in B0, and also cleared at the end of each cycle in which
                        ``fill_priority`` is 0
``fill_first``          As in B0, bit 2 of the count
======================= ================================================================

``fill_first`` is not gated by the bit. A count of 4 registered in the cycle
in which the write is serviced still takes the next cycle, and the count is
0 from the cycle after that. Gating ``fill_first`` would add a gate to both
room credits, which carry the arbitrate stage, and would remove nothing that
the clear does not remove one cycle later. A0 and B0 keep offset 0x01C
unmapped, and their RTL, patches and layouts are unchanged by C0.

10.2 Implementation
-------------------

C0 is made with spare cells and metal alone on the routed B0 database, by
the same rules as B0: nothing below M1 changes, no cell is placed, moved,
resized or swapped in threshold voltage, and only spare cells that B0 left
unused are connected. Two of B0's own cells change their connections. It
takes four changes.

- Decode. The APB side's decode of offset 0x01C moves from unmapped to a
  read-write core register, with combinational spares near the APB slave.
  No spare flop hangs on a ``pclk`` leaf, and none is needed, because the
  held register index, write flag and the four bits of held write data
  already carry the access to the core domain.
- Bits. Two spare flops on ungated ``clk`` leaves hold the bits. Each takes
  the held write data when the serviced access writes index 7, and 1 in
  each cycle of the core reset, and holds otherwise. The flops keep their
  scan connections.
- Read data. Bits 1:0 of the read data register take the bits when the
  serviced access is to index 7, by one gate ahead of each register's data
  input. B0's read select gives 0 in all 32 bits for index 7, and its write
  decode compares all three index bits, so no other register is written or
  read at index 7. The proof of the C0 layout against the C0 RTL covers both.
  The held data reach the bit flops under the 1,250 ps bound of every path
  from ``pclk`` to ``clk`` (section 6.3), as they reach MODE.
- Rules. ``occupancy_rule`` is folded into B0's winner gates and adds no
  gate to the age path. B0's event winner, the OAI22 beside the comparator,
  is reconnected as OAI22(``differ0``, ``differ12``, rule, rule), which is
  "equal, or rule off" and replaces B0's equality NOR2 for both winners. The
  grant winner takes the bit on the input that B0 gave a second copy of the
  comparison. The event counters take a new AOI22 winner of the grant
  winner's form, midway between the comparator and their loads. B0's
  equality NOR2 then drives nothing, and its inputs return to its group's
  tie cell. A spare buffer by the grant winner drives the bit to the three
  winner gates, because the spare flop's QN is too weak for the wire.
  ``fill_priority`` joins the core reset at the wait count's clear, in two
  gates.

The winner gates need an AOI22 and an OAI22 within a few microns of the
comparator, and B0 left none there: the nearest free ones sit 13 to 26 um
away. Taking them for the equality gate put 48 um of wire on the equality
path, which reached the event counters 11 to 43 ps late by the flow's timer
(record "C0: metal-only ECO stage on the routed B0 block"). Reconnecting
B0's own event winner keeps that path as short as in B0, and the new event
winner is the only new gate on the comparison paths.

The stage runs after B0's stages on B0's routed database and picks each
spare by its distance to the points it connects, the winner gates first,
then the register's flop for bit 0 by the winners' buffer.
The result is proved equivalent to the C0 RTL and signed off at the A0
targets by its own configuration, ``signoff/bachata_ifu_c0.toml``, whose
frozen check is taken against A0's final layout. Two layer comparisons
show C0 identical to A0 below M1 and list the metal layers and nets in
which C0 differs from B0.

10.3 Sources and testbench
--------------------------

The A0 sources and the B0 patches stay unchanged. ``make c0-sources``
copies the RTL, reference model and testbench to ``build/c0/src`` and
applies six patches in order: the two B0 RTL patches, the C0 RTL patch, the
two B0 bench patches and the C0 bench patch. A patch that does not apply
exactly stops the build. The C0 design description points its RTL, model
and bench at that copy.

The reference model follows the bits as the interface specification,
section 7.5, gives them. A conflict is decided by the ``occupancy_rule`` of
its own cycle, the wait count is cleared at the end of every cycle in which
``fill_priority`` reads 0, and offset 0x01C is a read-write core register.
The bench finds the cycle s in which the core services a write from the
pins alone. The ``pclk`` edge that takes the setup phase toggles the request,
which passes the two ``clk`` flops of section 6.3, so s is the cycle that
starts at the second ``clk`` edge after it, and the new value holds from
s + 1. The bench keeps each written value with its first cycle, and the
core reset sets both bits from its third ``clk`` edge. Every case that
depends on a cycle compares it with the bits of that cycle.

The C0 testbench keeps the thirteen B0 runs and adds the run
``arbitration_bits``. The plusarg ``+arbitration=N`` makes any run write N
to ``ARBITRATION`` after bring-up and again after every core reset, because
the reset sets both bits. ``make c0-bench`` runs 31 runs, listed in the
following table.

=============================== =================================================
Runs                            Bits
=============================== =================================================
The thirteen B0 runs and        At their reset value, 0x3
``arbitration_bits``
The twelve A0 runs              Both clear, 0x0
``arbitration``                 0x0, 0x1 and 0x2
``random``                      0x1 (occupancy rule alone) and 0x2 (fill priority
                                alone)
=============================== =================================================

Two expectations of the A0 bench change with the register map, whatever
the bits are. The unmapped addresses of run ``apb`` listed 0x01C, which is
replaced by 0x03C, an unmapped address that decodes register index 7. The
background accesses of runs ``core_reset``, ``apb_reset``, ``apb`` and
``random`` read offsets from 0x01C upwards, and a read of 0x01C is now
compared with the bits instead of expecting ``apb_pslverr``. No other A0
expectation changed. The A0 conflict cases meet two idle buffers, where both
rules grant the older block, and the A0 cases that check ``FILL_WAIT`` expect
0 for beats whose banks no block with room requests, so the bits change
neither.

The cases of ``arbitration`` follow the bits. Each conflict takes its winner
from the model, and a block whose cluster holds no packets is valid in cycle
7 if it wins and 8 if it loses, as in B0. Without ``occupancy_rule`` the
block of the longest span loses four conflicts, against blocks x - 7,
x - 5, x - 3 and x - 1, and block x + 1 loses one against it. Without ``fill_priority`` the
cases with beats behind a stream are replaced by two cases in which both
halves wait for as long as the stream runs and no packet cycle is lost, the
lower half of the conflict stream waits in the same way, and the span with
both beats compares only the conflicts, because the interface does not bound
the wait there. With ``fill_priority`` set, ``arbitration`` also holds the
case of design review B0-10. An upper half at the pins in cycle t is written
by the priority in t + 6, which clears the count, and a lower half at the
pins in t + 5 is buffered from t + 7, starts a count of its own and is
written by the priority in t + 11. ``FILL_WAIT`` rises by 8 over the case,
4 between the two writes, and both clusters miss the packets of t + 9,
t + 14, t + 16 and t + 17 and no others. This rise spans two writes and does
not enter ``fill_wait_max_cycles``.

The directed cases of ``arbitration_bits`` are listed in the following
table. A write in cycle s is one that the core services in s. Each case
observes only the ports and the APB registers, and a snapshot serviced in
cycle n counts the events of the cycles before n.

================================== ==================================================
Case                               Check
================================== ==================================================
Register, 1 case                   Reads 0x3 after reset. Each value is written with
                                   bits 31:2 set and read back as written at the four
                                   byte addresses of the register. Writes to ``MODE``
                                   and ``ARBITRATION`` leave each other unchanged,
                                   and 0x03C ends with ``apb_pslverr`` and no
                                   effect
``fill_priority`` cleared,         Whole lines stream on both pairs of the fill. The
8 cases                            bit is cleared in s while a beat waits with a count
                                   of k = 0 to 4 registered at the end of s, or
                                   (k = 5) in the beat's priority cycle, and set again
                                   in s2. A count of 4 still takes s + 1, a smaller
                                   one is lost, and the beat is written by the
                                   priority in s2 + 5. With both halves (k = 4 and 5)
                                   the lower half takes the priority cycle t + 6, and
                                   the upper half follows in t + 7 only when the bit
                                   was still set in t + 6. Both clusters miss exactly
                                   the packets three cycles after each priority
                                   cycle and after the tag write, and ``FILL_WAIT``
                                   rises by the cycles of waiting that the model
                                   counts between two snapshots
Rule change, 8 cases               Two blocks of one half a window meet in every
                                   cycle. A lower-half beat takes the priority cycle
                                   w, after which the two rules name different
                                   pipelines. The bits change from 0x3 to 0x2 and
                                   back, with s from w - 1 to w + 1, and from 0x3 to
                                   0x0 and 0x2 to 0x1 with s = w - 1, so that the
                                   count of 4 registered in s still takes w. The
                                   grant of every cycle is compared with the rule of
                                   that cycle, and the rise of both ``CONFLICT_Pn``
                                   between two snapshots with the losers of those
                                   cycles. At least one case must meet a conflict in
                                   s and one in s + 1 that the two rules decide
                                   differently
APB reset, 3 cases                 With 0x0, 0x1 and 0x2 written, an APB reset alone
                                   lasts over an occupancy conflict, which the kept
                                   bits decide. A read in the first ``pclk`` cycle
                                   after the reset returns them
Core reset in traffic, 1 case      With 0x0 written, a core reset in random traffic
                                   with background accesses running. The bits read
                                   0x3 after it, and two occupancy conflicts are
                                   decided by the B0 rule
Core reset accesses, 4 cases       A write and a read during a long core reset end
                                   at once with ``apb_pslverr``, and the bits read
                                   0x3 afterwards. A write taken as ``rst_n`` falls
                                   is pending when the APB side sees the reset,
                                   ends with ``apb_pslverr`` after wait states and
                                   has no effect. A
                                   read in the first ``pclk`` cycle after a core
                                   reset returns 0x3 if it completes without an
                                   error, and a write there holds if it does
================================== ==================================================

The core reset of the pending-write case keeps ``rst_n`` low for 48
cycles, six ``pclk`` cycles, so the APB side sees it (interface
specification, section 8.1). A first version of the case used 16 cycles,
and the write then landed a few cycles after the reset although the APB
side had ended it with ``apb_pslverr``, because the request toggle is
cleared only once the APB side sees the reset. The interface specification
now states this for resets shorter than five ``pclk`` cycles, and no case
asserts it. The same handshake carries writes to ``MODE`` and ``SNAPSHOT``.

In the builds of the make targets the arbiter monitor of section 9.3 is
bound as in B0 and asserts the bound of 11 requesting cycles on every run,
whatever the bits are. In ``make c0-bench`` on commit cc54196 the longest
span reaches 11 in ``arbitration`` with the bits at reset, 9 with 0x1 and 5
with 0x0 and 0x2.

Sign-off takes at most twelve runs, listed in the following table. They
keep every A0 run but ``seq_wrap`` and both directed runs. Four of them
write the bits after reset, so that sign-off also sees A0 arbitration and
each bit alone. ``conflicts`` and ``core_reset`` run with 0x0, the latter
writing it again after each of its resets, ``apb_reset`` keeps 0x1 across
its APB resets, and ``random`` runs with 0x2. ``workload`` stays at reset,
since its activity gives the power figure, and so does ``arbitration``,
from which the goals of the C0 configuration on the fill priority are
taken.
``seq_wrap`` is left out, because the other runs wrap the sequence numbers
many times and reach every line and branch of the C0 RTL without it.
``make c0-bench`` still runs all 31.

================================== ==================================================
Sign-off run                       Bits
================================== ==================================================
``workload``, ``misses``,          0x3
``redirects``, ``backpressure``,
``apb``, ``parity``,
``arbitration``,
``arbitration_bits``
``conflicts``, ``core_reset``      0x0
``apb_reset``                      0x1
``random`` (seed 1)                0x2
================================== ==================================================

The make targets of the stepping are listed in the following table.

====================== =========================================================
Target                 Action
====================== =========================================================
``c0-sources``         Patched copy in ``build/c0/src``
``c0-bench``           The 31 runs of the first table on the C0 RTL, as ``make
                       bench`` runs them
``c0-bench-bad``       Each fault of ``tests/cases/c0_*.patch`` in a copy of the
                       C0 RTL, built without the arbiter monitor; passes only
                       when the run that the patch names ends in a bench failure
                       on each
====================== =========================================================

The faults that ``c0-bench-bad`` puts into the C0 RTL are listed in the
following table. Each is caught by ``arbitration_bits``.

====================================== ================================================
Patch                                  Fault
====================================== ================================================
``c0_fill_priority_enable_inverted``   The wait count is cleared while
                                       ``fill_priority`` is set
``c0_occupancy_rule_enable_inverted``  The winner takes the occupancy rule while
                                       ``occupancy_rule`` is clear
``c0_fill_first_gated``                ``fill_first`` is gated by the bit, so a count
                                       of 4 registered in s loses s + 1
``c0_bits_late``                       The arbiter takes the bits from s + 2
``c0_bits_early``                      The arbiter takes the new bits in s
``c0_bits_apb_reset``                  The APB reset sets both bits
``c0_event_winner_b0``                 The conflict counters keep the B0 winner
``c0_read_bits_swapped``               A read returns the two bits crossed
====================================== ================================================

10.4 Results
------------

The results on the C0 sources are listed in the following table. The make
targets ran on commit cc54196, whose C0 sources the release carries, and
the sign-off figures are those of the C0 configuration in run r25. The
layout's results are in the README and the run records.

=================================== ===============================================
Check                               Result
=================================== ===============================================
``make c0-bench``                   31 of 31 runs pass: the thirteen B0 runs and
                                    ``arbitration_bits`` at 0x3, the twelve A0 runs
                                    at 0x0, ``arbitration`` at 0x0, 0x1 and 0x2,
                                    ``random`` at 0x1 and 0x2
``make c0-bench-bad``               8 of 8 faults caught by ``arbitration_bits``
Sign-off bench                      16 of 16 items pass (twelve runs)
Sign-off coverage                   566 of 566 lines and 258 of 258 branches
Sign-off mutants                    30 of 30 caught over all modules, 16 of 20 in
                                    control logic (the survivors 99, 100, 107 and
                                    109 of A0)
``fill_wait_max_cycles``            4 (goal at most 4)
``fill_loss_first_beat_cycles``     1 (goal at most 1)
``fill_loss_second_beat_cycles``    3 (goal at most 3)
``request_cycles_max``              11 in ``arbitration`` at 0x3, 9 at 0x1, 5 at
                                    0x0 and 0x2, and at most 5 in the other runs
``fill_priority_loss_per_beat``     0.80 in ``arbitration`` at 0x3 and 0x2, 0.56
                                    in ``arbitration_bits``, 2.00 in ``random``
                                    with seed 2 at 0x3
=================================== ===============================================

Of the eight rule changes in ``arbitration_bits``, two meet a conflict in
the cycle of the write that the old rule decides differently from the new
one, and three meet one in the next cycle. With clusters that are ready in
every cycle the two rules seldom name different pipelines, so these cases
are few. The bench derives the cycle in which a write is serviced from the
synchronizer depth of section 6.3, not from the RTL's service signal. No
case sweeps an APB reset over the cycles of a write, and the behaviour of a
core reset shorter than five ``pclk`` cycles is specified but not asserted.

11 RTL freeze
==============

The RTL freeze of A0 took effect at commit c5e4232, as the README also
states. At the freeze, 46% utilization gives a core of 362.88 x 181.98 um
(66,037 um2) and a die of 367.20 x 186.30 um (68,409 um2). From then on an
RTL change needs a reason from a report, a review or a failing test. Once
A0 is signed off, its RTL and scripts stay as they are, so that the build
can always recreate the A0 database on which the B0 scripts run.

12 875 MHz grade
================

The grade ``bachata_ifu_875`` is a new implementation of the C0 design for
a core clock of 875 MHz. Its RTL is the C0 RTL that ``make c0-sources``
builds, with both ``ARBITRATION`` bits at their reset value giving B0's
rules, and with the reset handshake of the register file
(``eco/d0_rtl.patch``, interface specification, section 8.1),
which ``make g875-sources`` applies to a copy. Every other target of this
specification holds for it. A0, B0
and C0 stay as they are. This section derives the grade's budget before
any routed run, from the reports of run r25 (the whole sign-off of release
1.2), and states the levers that close each stage. The grade's results are
in section 12.8, the README and ``runs/``.

12.1 Clocks and port budgets
----------------------------

The core clock's period is 1,142 ps (875.7 MHz), the limit's largest. The
scan shift clock and ``pclk`` stay at 10 ns, and the uncertainties at 40 ps
for setup and 10 ps for hold. The clock crossings and both reset pins are
bounded to one core period, 1,142 ps, as in section 6.3.

The neighbouring units move to the same clock, so each core-clock port
budget keeps the share of the cycle that it had at 800 MHz. The budgets
are listed in the following table, counted from the mean register arrival
as before. The APB budgets stay at 4 ns, and the scan ports keep a quarter
of their chain's clock.

============================== ======= ============ ============ ==========
Ports                          Share   At 1,250 ps  At 1,142 ps  Inside
============================== ======= ============ ============ ==========
``bp_*``, ``itlb_*`` inputs,   40%     500 ps       456.8 ps     685.2 ps
``c0_*``, ``c1_*`` inputs,
``bp_*`` outputs
``c0_*``, ``c1_*`` outputs     36%     450 ps       411.1 ps     730.9 ps
``l2_*`` inputs and outputs    44%     550 ps       502.5 ps     639.5 ps
``be_*``, ``ord_*`` inputs,    52%     650 ps       593.8 ps     548.2 ps
``ord_*`` outputs
Scan ports, functional mode    25%     312.5 ps     285.5 ps     856.5 ps
============================== ======= ============ ============ ==========

The last column is what is left inside the block. It shrinks by 64.8 ps at
the 40% ports, 69.1 ps at the 36% ports, 60.5 ps at the 44% ports and
51.8 ps at the 52% ports, against 108 ps for a path between registers.
The constraints are ``constraints/func_875.sdc``, which computes each
budget from its share, and ``constraints/shift.sdc``, unchanged, for scan
shift. The shift file bounds the crossings to 1,250 ps; the functional
mode holds the same paths to 1,142 ps.

The SRAMs are charged with 10% more macro power, 3.3 mW for each data bank
and 1.65 mW for each tag macro (66 mW in all), for the static drop.

12.2 Stage budget
-----------------

The worst setup slack of each pipeline stage at SS, by the flow's timer on
the routed and extracted block (its last report, with 5% OCV and 40 ps of
uncertainty), is listed in the following table for A0 and for C0 in run
r25. The loss is what the stage gives up at 1,142 ps before any repair:
108 ps between registers, and the shrink of the inside share for port
paths (section 12.1). The A0 and C0 figures are what repair left once the
stage met 1,250 ps, since repair aims at zero slack; a stage with more
slack was not worked on, so the last column is the shortfall with no
further repair, not a bound.

====================== ========= ========= ========== ============ ==============================
Stage                  A0 (r25)  C0 (r25)  Loss       A0 less loss Lever
====================== ========= ========= ========== ============ ==============================
Input ports            +58.1     +58.2     51.8 to    -6.7         Vt swaps and sizing on the
                                           64.8                    paths from the ready inputs
                                                                   to the output registers
Output ports           +173.2    +172.5    51.8 to    +104.1       none
                                           69.1
Issue to tags          +226.9    +225.4    108        +118.9       none
Tag compare            +135.0    +135.1    108        +27.0        sizing; the SRAM access is an
                                                                   estimate (section 12.2.1)
Arbitrate to banks     +233.0    +83.0     108        +125.0 (A0)  the grade builds C0's
                                                      -25.0 (C0)   comparison from its RTL,
                                                                   without C0's spare-cell
                                                                   detour; Vt swaps
Fill data to banks     +153.7    +124.9    108        +45.7        none
Data and crossbar      +487.0    +486.9    108        +379.0       none
Delivery buffer        +87.4     +86.7     108        -20.6        Vt swaps and sizing on the
(clock-gate enables)                                               enable cones
All, between registers >= +58.1  >= +30.2  108        -49.9 (A0)   Vt swaps and sizing
(FTQ, APB counters)                                    -77.8 (C0)
====================== ========= ========= ========== ============ ==============================

Sign-off read the same layouts 13.5 ps (A0) and 18.4 ps (C0) better than
the flow's timer, at +71.6 ps and +48.6 ps. A new placement and tree move a
stage by more than the loss (review row G875-01), so the table only says
where the work lies. The grade's own figures at each judge point are the
working budget (section 12.6), and every stage is watched, whatever its
lever.

At 800 MHz A0 was laid out with RVT and LVT only (90% RVT, 10% LVT, no
SLVT). At SS an LVT cell is about a fifth faster than its RVT twin and an
SLVT cell about 15% faster than LVT (the kit's NAND2x1 into its lightest
load rises in 15.1, 12.1 and 10.3 ps), so swapping the cells of a failing
path of 400 to 700 ps of logic gains the 20 to 80 ps that the table asks
for.
Every stage therefore closes by physical levers, and no stage needs an
RTL change by this budget.

12.2.1 SRAMs
~~~~~~~~~~~~

The SRAM views are typical only, and the figures below are estimates:

- minimum period 157 ps, far below 1,142 ps;
- clock to read data 218 ps, 240 ps with the 10% derate that the
  constraints put on the macros' cell delay;
- setup and hold of the inputs 50 ps each, which the derate does not
  scale.

The read data start the tag compare and the data and crossbar stages, and
the SRAM inputs end issue to tags, arbitrate to banks and fill data. A
slow-corner view 30% slower than the typical one would read in about
283 ps, 44 ps more than the derated 240 ps, and would need about 15 ps more
setup at each input. Tag compare (on the read) and arbitrate to banks (on
the inputs) rest most on the estimate, and each must keep that much slack
to cover it.

12.2.2 Judge points
~~~~~~~~~~~~~~~~~~~

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
must be within 5% of the period, 57 ps, before the tree is built. Detailed
routing starts only with no global-route overflow and timing nearly met.
A target that three different, well-founded attempts miss stays in
``signoff/pending`` with its best figure and cause.

12.3 Floorplan
--------------

The grade keeps the outline of the 800 MHz block: a core of 364.608 x
181.980 um in a die of 368.928 x 186.300 um (68,731 um2, limit 68,800).
The flow settings name the core size (``FLOOR_CORE_SIZE``), so a netlist of
another size changes the utilization, not the outline. The grade's netlist
is 0.5% larger than A0's, and the starting utilization, spares included,
is then 45.90%, within the 1% tolerance of the floorplan check. The macro
placement, pin sides, power grid, tracks and spare grid are those of
sections 7 and 8.5.

Two routing settings are the grade's own, each derived from the global
route of its first layout:

- M7 keeps no reserve in the global router, as M6 keeps none in the
  block's settings. No cell pin lies on M7 and the grid puts only via stacks there,
  so the kit's 25% hold-back for pin access is not needed for the
  detailed router. This changes the measure of overflow, not the demand,
  so the overflow at the kit's M7 reserve is recorded beside it.
- The soft keep-out under each bank channel's mouth also covers the
  channel's lowest 2 um, where the crossbar's first gates gather the read
  data of eight banks and the wires leave southward (runs/r21_congestion
  for the 800 MHz block's history).

12.4 Threshold voltages
-----------------------

Flops keep the flavour that synthesis gives them (RVT, and about 40 LVT),
and clock buffers, decaps and hold delay cells are RVT, the flavour named
first. The flops' clock-to-output at FF, which sets the hold of every
scan hop, and the tree's insertion delay then stay those of the 800 MHz
block. Synthesis maps to RVT and LVT, as before. The repairs at placement,
after the tree and after global routing may swap any other cell to LVT or
SLVT on a failing path (the repair's threshold swap). Fillers come in every
flavour, since a gap beside an LVT or SLVT cell needs a filler of its
implant; they have no devices. SLVT must stay at most 25% of the cells (section 8.4), and the plan
expects under 10%, since only the late paths are swapped. The leakage that
the mix costs is reported at TT against A0's 3.10 mW (r25) in the
integration notes.

12.5 Hold
---------

The hand-off margin of section 8.6 holds: 10 ps at FF after sign-off's
extraction, 15 ps kept by the routed repair, 5 ps by the repairs before
it, and 10 ps more hold uncertainty at the SRAM inputs. In run r21 A0
spent its 9,123 hold buffers on these classes: 5,570 on scan inputs, 1,546
on SRAM inputs, 1,189 on functional inputs and 880 on input-port paths.

- Scan inputs. A hop's hold is the launching flop's clock-to-output
  against the capturing flop's hold and the skew between them. The chains
  are reordered leaf by leaf once the tree stands (section 8.6), so most
  hops see no skew between leaves, and the flops keep their flavour.
- SRAM inputs. The SRAM leaves stand beside the pins and keep 20 ps of
  hold uncertainty.
- Functional inputs and input ports. Setup repair puts LVT and SLVT cells
  on late paths. Where a late path shares its last gates with a short
  one, as at the bank address pins and behind the ready inputs, the short
  path gets faster at FF too, and the hold cells that it then takes lie on
  the late path as well (review row G875-06).

The grade's hold buffers are counted by class (``make g875-hold-classes``)
and compared with A0's in section 12.7.

12.6 Judged layout
------------------

The grade was laid out seven times (runs p875-1 to p875-7, record "875 MHz
grade: layout runs"). Run p875-7 is kept, and its measured stages by the
flow's timer on the routed and extracted block are listed in the following
table against the budget of section 12.2.

====================== =========== ============ ===============================
Stage                  p875-7      A0 less loss Note
                       routed, ps  (12.2), ps
====================== =========== ============ ===============================
Input ports            +3.7        -6.7         the worst stage: the ready
                                                inputs enable the packet
                                                output registers
Output ports           +167.6      +104.1
Issue to tags          +307.2      +118.9
Tag compare            +185.1      +27.0
Arbitrate to banks     +197.8      -25.0 (C0)   C0's comparison built from RTL
Fill data to banks     +203.5      +45.7
Data and crossbar      +275.9      +379.0
Delivery buffer        +71.2       -20.6
====================== =========== ============ ===============================

Placed, the grade met 1,142 ps with 4.4 ps by the flow's timer (judge
point: within 57 ps). Sign-off reads the routed block at +31.0 ps of setup
at SS and +17.0 ps of hold at FF (section 12.8). No stage needed an RTL
change, and none was made.

The leaf-by-leaf reordering of the scan chains (section 8.6) passes pairs
of inverters that the placement repair puts on scan hops at this period
(flow setting ``SCAN_HOP_INVERTERS``); without it, one chain of sixteen
was reordered and the scan inputs took 10,124 hold cells (p875-5). The
routed block's slew is repaired on extracted wires before its hold, with
the test controls' case analysis lifted (``ROUTED_SLEW_REPAIR``), since a
test-enable net of 19 clock gates reached 363 ps against 320 ps (p875-6).
Both settings are off for A0.

12.7 Hold cells by class
------------------------

The grade's hold cells are counted by the class of endpoint that they
serve (``make g875-hold-classes``) and compared with A0's routed block of
run r25 in the following table.

=================== ============ ============ ==================================
Class               A0 (r25)     p875-7       Cause
=================== ============ ============ ==================================
Scan inputs         5,570        3,949        all 16 chains reordered by leaf
                                              (13 in A0), 1,933 endpoints with
                                              a cell against 3,447
SRAM inputs         1,546        491          not traced (771 endpoints with a
                                              cell against 1,431)
Functional inputs   1,189        1,127        not traced
Input ports         880          766          not traced
Total               9,123        6,260
Area                619.7 um2    424.6 um2
=================== ============ ============ ==================================

The grade has 38,162 placed cells by the count of the SLVT check (A0:
40,438), of which 6,260 are hold cells.

12.8 Results
------------

The grade's results against the targets of this specification are listed
in the following table. The figures are those of layout p875-19, on D0's
register file, from ``signoff run --release`` and ``make
signoff-checks-875`` on a development build of commit 3f8a3ae (run r29).
Release 2.0's layout p875-7, on the C0 RTL, is given beside it.

=================================== =============================== =============================== ===================
Target                              p875-19                         p875-7 (release 2.0)            Check
=================================== =============================== =============================== ===================
Setup at SS, 5% OCV, 1,142 ps       +41.6 ps                        +31.0 ps                        sign-off slack
Hold at FF, hand-off 10 ps          +16.8 ps                        +17.0 ps                        sign-off slack
Throughput, latency                 2.0 blocks a cycle, 8 cycles    the same                        sign-off bench
Bench, coverage, mutants            pass; 596 of 600 lines, 274 of  open                            sign-off bench,
                                    275 branches; 28 of 30, 16 of                                   coverage, mutants
                                    20
SLVT share, at most 25%             3.90% of 37,908 cells           6.41% of 38,162 cells           own check
Utilization at floorplan, 46%       45.92%                          45.90%                          own check
Spare cells                         3.47% of cell area, 18.81 um    3.49%, 18.72 um, 84 spare       own check
                                    worst reach, 92 spare flops on  flops
                                    working leaves and chains
Static IR drop, 3% per rail         0.70% (VDD), 0.68% (VSS)        0.70%                           sign-off ir
Reserved M7 tracks                  no shape on one                 no shape on one                 own checks
Port registers, 30 ps of the mean   29.1 ps at SS, 12.5 ps at TT    23.6 ps at SS, 14.9 ps at TT    own clock report
Clock-pin slew, 60 ps               37.0 ps at TT                   36.5 ps at TT                   own clock report
Scan, 16 chains                     16 of 16 shift, 8,791 flops     16 of 16, 8,773 flops           own check
Four-state reset                    no control output unknown       the same                        own check
Hold cells                          6,069                           6,260                           own hold classes
Equivalence with the grade's RTL    proved (final against           proved against the C0 RTL       sign-off equiv, rtl
                                    synthesized, synthesized
                                    against RTL)
Reset sweep                         passes on the RTL and the       not run                         own check
                                    final netlist at 1,142 and
                                    1,250 ps
Global-route overflow               1 track with M7's reserve       none; 4 tracks                  flow
                                    dropped, 3 tracks at the kit's
                                    reserve
=================================== =============================== =============================== ===================

Sign-off of p875-19 with ``--release`` passes 29 checks, the record check
among them. The own checks all pass. The port registers' worst arrival at
SS lies 0.9 ps inside its limit.

The worst setup path at sign-off runs from an entry's sequence number in
cluster 0's delivery buffer through the kill's age comparison to the
enable of another entry's clock gate (+41.6 ps), and carries no hold cell.

