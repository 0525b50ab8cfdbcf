.. ===========================================================================
.. integration.rst : notes for integrating bachata_ifu on the die
.. ===========================================================================

==================================
Bachata-IFU integration notes
==================================

1 Design
========

``bachata_ifu`` is delivered as one hard block, instantiated once in each of
the 64 cores. It is delivered in four steppings, A0, B0, C0 and D0, which
share the outline, the pins and the power grid and differ only in metal. The ports and
their cycle rules are given in the interface specification.

2 Clocks
========

``clk`` (800 MHz) enters at the middle of the north edge and ``pclk``
(100 MHz, asynchronous to ``clk``) on the east edge. In scan shift both run at
100 MHz. The block has its own clock tree with a root at its centre, and its
port registers arrive within 30 ps of their mean (22.8 ps at the slow corner
after sign-off's extraction, run r22). The port budgets of section 4 are
counted from that mean arrival, so the chip times its paths to the block
with the insertion delay given in the block's Liberty view (``make
views``). Both steppings have the same clock tree.

3 Resets
========

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside
the block by two flops of their own clock. Each clock must run while its reset
is asserted, because the logic enters reset on the second edge after the pin
falls. The two resets need no sequence and either can be asserted alone.
After ``rst_n`` rises, the tags are initialized for 256 cycles, during which
``bp_ready`` is low. The effect of each reset is given in the interface
specification, section 8.

D0 and the 875 MHz grade take a core or APB reset of any length, of either
side alone, from one cycle of its clock on. Their reset handshake ends
every access to a core register that is pending at a core reset or taken
during it with ``apb_pslverr`` and never services it, every core register
holds its reset value after the reset, and the first access after an APB
reset completes normally (interface specification, sections 8.1 and 8.2).
The APB master must be reset by the same ``presetn`` and see the same
pulses as the block, which a pulse of two ``pclk`` cycles or more ensures.

A0, B0 and C0 cannot take this mend: their RTL and layouts are frozen, and
D0 is the stepping that carries it. They keep three faults, which no reset
length removes entirely.

- A core reset shorter than five ``pclk`` cycles (50 ns at 100 MHz) can
  leave the register handshake out of phase. The last access to a core
  register before the reset is then serviced again after it, so that a
  MODE or ``ARBITRATION`` write from before the reset can override the
  reset value, and the next access can be left without ``apb_pready``, so
  that the bus waits until the next APB reset.
- An APB reset that the synchronizer sees on one ``pclk`` edge only, with
  both toggles at 1, leaves the first access after it without
  ``apb_pready`` in the same way.
- A read serviced just before a core reset of any length can complete
  after it without ``apb_pslverr`` and return 0.

For these steppings, chip integration holds ``rst_n`` low for at least five
``pclk`` cycles and ``presetn`` low for at least two, which avoids the
first two faults, and software reads a core register again, once STATUS
bit 0 reads 0, where a core reset may have met the first read. The
reset sweep shows all three on each stepping's RTL and final netlist
(``make apb-reset-sweep-steppings`` and ``make
apb-reset-sweep-steppings-netlist``, 4 of 4 runs fail each in run r29).

4 Port timing budgets
=====================

The budgets that the chip may use outside the block are listed in the
following table, by edge and interface. The input delay is the time after the
clock edge by which an input must be stable at its pin, and the output delay
is the time that the chip needs from the pin to its own register.

============ ============ ============================================= ======= ========
Edge         Interface    Ports                                         In      Out
============ ============ ============================================= ======= ========
North        Predictor    ``bp_*``                                      500 ps  500 ps
North        TLB          ``itlb_frame``                                500 ps
South west   Cluster 0    ``c0_*``                                      500 ps  450 ps
South east   Cluster 1    ``c1_*``                                      500 ps  450 ps
West         L2           ``l2_*``                                      550 ps  550 ps
East         Back end     ``be_redirect_*``                             650 ps
East         Order        ``ord_*``                                     650 ps  650 ps
East         APB          ``apb_*`` on ``pclk``                         4 ns    4 ns
East         Test         ``scan_*``, ``test_mode``                     25%     25%
============ ============ ============================================= ======= ========

``clk`` and ``rst_n`` are on the north edge, and ``pclk`` and ``presetn`` on
the east edge. The minimum input delay is 0, so an input may change at the
clock edge. The views assume a BUFx2 driver on each input and a 10 fF load on
each output. The block keeps the rest of the period less the 40 ps setup
uncertainty, such as 710 ps from a 500 ps input to its port register. The
ready inputs (``c0_pkt_ready``, ``c1_pkt_ready``, ``l2_req_ready`` and
``ord_ready``) are not registered and enable output registers directly,
within the same share.

5 Clusters' holding limit and kills
===================================

A cluster may hold at most 32 - (``DELIVERY_DEPTH`` + 5) blocks that
allocation has not taken, counted from its packet port. Resteer age is
counted back from the youngest issued block over 63 numbers, each pipeline
holds up to ``DELIVERY_DEPTH`` + 5 issued blocks, and a cluster receives
every second number (interface specification, section 6.2). The limit for
each accepted depth is listed in the following table.

=================== ===============
DELIVERY_DEPTH      Blocks held
=================== ===============
3                   24
4                   23
5                   22
6                   21
=================== ===============

A kill with ``cN_kill_all`` or ``ord_kill_all`` high comes from the back end
and removes every block that allocation has not taken, whatever its number. A
cluster must stop raising resteers from killed blocks by the second cycle
after it sees the kill, and the predictor must mark its first window after
``bp_kill_valid`` with ``bp_restart`` (interface specification, sections 6.3
and 6.4).

The delivered depth is read from the STATUS register (interface specification,
section 9.2).

6 Scan
======

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz. Chains 0 to 14 hold ``clk`` registers
and chain 15 holds ``pclk`` registers, so chain 15 is shifted by ``pclk``.
``scan_en`` selects shift and is buffered inside the block. ``test_mode``
forces every clock gate open. In functional use the chip must hold
``scan_en`` and ``test_mode`` low.

7 Power
=======

The supply pins are the M9 stripes of the block's M8 and M9 mesh, ``VDD`` and
``VSS``, and the chip's grid connects to them from above. Signals of the block
use M1 to M7. Every third M7 track over the block, counted from its west edge,
is left free for the core's predictor-to-back-end wiring, and no shape of the
block lies on those tracks.

The block must hold its static drop within 3% of the supply on each rail
(0.67% at most in run r23, in both steppings), measured
from its M9 pins, with 3 mW for each data bank and 1.5 mW for each tag macro.
The chip's drop to those pins adds to it and must be budgeted at the chip
level. The macro figures alone come to 60 mW an instance, or 3.84 W for the 64
instances (estimate, typical macro model).

8 Hand-off views
================

``make views`` writes the following views of the routed A0 block to
``build/views/``, and ``make views-check`` reads them back. ``make views-b0``
and ``make views-c0`` write and read back the same views of B0 in
``build/views-b0/`` and of C0 in ``build/views-c0/``. The
block is handed off with at least 10 ps of hold slack at FF after sign-off's
extraction (specification, section 8.6), an allowance for the few
picoseconds that a top timed flat can read below the block alone, which
were not measured here.

=========================== ==========================================================
View                        Content
=========================== ==========================================================
``bachata_ifu.gds``         Merged layout with the macros
``bachata_ifu.lef``         Outline, pins, supply pins on M9; M1 to M6 closed over the
                            block, M7 and above obstructed by shape, so the reserved
                            M7 tracks stay free
``bachata_ifu_ss.lib``      Timing model at the slow corner, ``func`` mode
``bachata_ifu_ff.lib``      Timing model at the fast corner, ``func`` mode
``bachata_ifu.v``           Verilog netlist of the routed block, without fill and taps
``bachata_ifu_ss.spef``     Extracted parasitics (the kit has one RC model, so the SS
``bachata_ifu_ff.spef``     and FF files carry the same values)
``bachata_ifu.sdc``         Constraints of the ``func`` mode, written by the timer
                            with propagated clocks
``bachata_ifu_shift.sdc``   Constraints of the ``shift`` mode, written the same way
=========================== ==========================================================

Each timing model comes from a session with only its own corner's libraries
loaded, because with both loaded the fast model takes the slow clock-to-output
and hides hold misses at the chip. The models are written without the input
driving cell, so that the chip's own driver is not counted twice. On A0 of run
r23 the clock-to-output of ``c0_pkt_valid`` at 10 fF is 639.4 ps at SS and
334.8 ps at FF, and the setup and hold of ``bp_valid`` are 68.7 and 143.3 ps
at SS.

Both SDC views are written by the timer in a session of the routed block
that holds the libraries and SPEF of both corners and has read the mode's
constraints after the clock tree. Each port budget there refers to the
register nearest the mean clock arrival at both corners, and the view holds
it as a plain delay with ``-reference_pin``. On A0 of runs r23 and r24 (one
layout) that register of ``clk`` lies within 0.5 ps of the mean at SS and at FF in the
``func`` mode. The views source no file, define no procedure and name no
path of the build machine, so any SDC reader with the netlist can read them.
Like the constraints, they keep the BUFx2 driving cell on each input.
Because the reference pins are internal register clock pins, the SDC views
serve timing the block alone, not a chip that sees only the abstract.

``make views-check`` reads each SDC view alone on the netlist view and
compares it with what the mode's constraints give on the routed block. It
compares the input or output delay of every port, minimum and maximum, with
its clock and reference pin, and the period of each clock. It fails an SDC
view that contains a ``source`` or ``proc`` command or an absolute path.

9 Steppings
===========

B0 differs from A0 in two arbiter rules and in metal only. A bank conflict
goes to the pipeline whose delivery buffer holds fewer packets in the
conflict's cycle, the older block winning a tie, and a fill beat that has
lost four cycles in a row takes its banks in the next cycle, in which
neither pipeline is granted (interface specification, section 7.4). Release
1.0's B0 compared the counts of the cycle before; release 1.1's compares
those of the conflict's own cycle, which the requirement names. The ports, their timing budgets, the registers
and the reset behaviour are the same. A cluster may see one packet cycle
less behind a starved fill beat, three behind a line's second beat.

B0 is made by ECO stages on the routed A0 block that connect placed spare
cells with metal (run record "B0: metal-only ECO stages on the routed A0
block"). ``make layer-compare`` compares the two GDS layer by layer and
fails on any difference on a layer below M1, and on any layer outside the
kit's layer map. The final GDS of both steppings holds the kit's layers
alone: the soft placement keep-outs of the bank channels' mouths are
deleted before the final block is written. The outline, pins, abstract, supply pins and clock tree of B0 equal
A0's, so a chip built around A0 takes B0 without a change of floorplan.

Figures that involve the SRAM macros rest on their typical-only timing
views and are estimates in every stepping: the setup and hold of paths to
and from the banks and tags, the arbitrate stage's reserve, and the macro
power of section 7.

C0 is B0 with one more register, ``ARBITRATION`` at offset 0x01C, whose two
bits turn each B0 rule on or off (interface specification, sections 7.5 and
9.2). Both reset to 1, so a chip that never writes the register sees B0. The
ports, their timing budgets and the other registers are those of B0. The
register map changes as listed in the following table.

======= =============== ============================ =====================================
Offset  Name            A0 and B0                    C0
======= =============== ============================ =====================================
0x01C   ARBITRATION     Unmapped: an access ends at  Read-write core register. Bit 0
                        once with ``apb_pslverr``    ``occupancy_rule``, bit 1
                                                     ``fill_priority``, bits 31:2 read 0;
                                                     reset value 0x3 (core reset)
======= =============== ============================ =====================================

Software restores A0 behaviour rule by rule, as listed in the following
table. A write holds for every cycle after its completion. Every core reset
sets the bits again, and an APB reset alone leaves them, so software that
wants A0 behaviour writes the register after each core reset, once STATUS
bit 0 reads 0, and within 25 ``pclk`` cycles of that, before the first window
is fetched.

============ ================================================================
Value        Arbitration
============ ================================================================
0x3 (reset)  B0: conflicts by occupancy, fill beats with priority
0x2          Conflicts to the older block (A0), fill beats with priority (B0)
0x1          Conflicts by occupancy (B0), fill beats on free banks only (A0)
0x0          A0
============ ================================================================

C0 is made by one ECO stage on B0's routed block that connects spare cells
left free by B0, and reconnects two of B0's gates, with metal alone (run
record "C0: metal-only ECO stage on the routed B0 block"). Two comparisons
show what changed, as listed in the following table.

======================= ================= ==================================================
Comparison              Files             Fails on
======================= ================= ==================================================
C0 against A0, by layer Final GDS         A change on a layer below M1, a layer outside the
(make                                     kit's layer map, or a cell placed, moved or
layer-compare-c0)                         exchanged
C0 against B0, by net   Final DEF         A changed cell, pin, supply net, row or track,
(make                                     wiring changed above M7, a net that gained or lost
wiring-compare-c0)                        a pin without being routed again, or no changed
                                          net at all
======================= ================= ==================================================

The wiring comparison lists, for each layer from M1 to M7 and each cut layer
between them, the nets whose wires, vias or patches differ. On the A0 and B0
layouts of run r24 it counts 66 changed nets, all on M2 and 3 on M7, which
agrees with the sign-off's frozen check of B0. The outline, pins, abstract,
supply pins and clock tree of C0 equal A0's, so a chip built around A0 or B0
takes C0 without a change of floorplan.

The spare cells that C0 leaves free for a later metal-only respin (run r25)
are listed in the following table by band of the block: above the bank row (north,
which holds the arbiter, the APB slave and the clock entry), the bank row,
and below it. ``make eco-capacity`` gives them also by bank pair. A gate is
free while its inputs sit on its group's tie cell and its output drives
nothing, and a spare flop while its data input is tied and its clock pin
reaches ``clk`` through buffers alone. The flops behind a clock gate cannot
serve an ECO and are counted apart.

======== ====== ===== ==== ===== ===== ==== === ==== ============== =============
Band     Groups NAND2 NOR2 AOI22 OAI22 XOR2 INV BUF  Flops, ungated Flops, gated
======== ====== ===== ==== ===== ===== ==== === ==== ============== =============
North    59     44    49   56    53    54   42  57   14             23
Bank row 108    107   107  107   108   106  106 108  7              23
South    44     44    44   44    44    44   44  44   0              21
All      211    195   200  207   205   204  192 209  21             67
======== ====== ===== ==== ===== ===== ==== === ==== ============== =============


9.1 D0
------

D0 is C0 with the register file's reset handshake (interface
specification, sections 8.1 and 8.2), made by one ECO stage on C0's routed
block that connects spare cells with metal alone (run record "D0:
metal-only ECO stage on the routed C0 block", run r29, SIGNOFF PASS with
``--release``). The ports, their timing
budgets, the register map and the arbitration are C0's, and only the
behaviour around resets changes, so a chip built for C0 takes D0 without a
change of floorplan or software.

The handshake adds ten registers, six on ``clk`` and four on ``pclk``. The
stage takes 10 spare flops and 61 spare gates, moves 27 pins of C0 to the
patch's nets, and routes 144 nets again. No spare flop hangs on ``pclk``,
so the four ``pclk`` registers are spare flops whose clock pins the stage
moves by metal from their ``clk`` leaf to the ``pclk`` leaf beside them.
Each leaves its ``clk`` scan chain, whose neighbours are joined, and joins
chain 15, which holds the ``pclk`` registers. Nothing below M1 changes
(``make layer-compare-d0``), and the clock tree equals A0's but for those
four clock pins. The spares left free after D0 are 1,351 gates and 11
ungated flops (``make eco-capacity`` on D0's layout).

10 875 MHz grade
================

``bachata_ifu_875`` is the D0 design laid out anew for a core clock of
875 MHz (period 1,142 ps, layout p875-19 on a development build of commit
3f8a3ae, run r29; release 2.1's clean whole run is still to be made). It
has D0's function, registers and reset values, and the same outline (368.928 x 186.300 um), pin edges,
supply pins and grid as the steppings. Its pins lie at other places along
those edges, so a chip takes the grade with its own abstract and views
(``make views-875``, in ``build/views-875/``), not as a drop-in for A0, B0
or C0.

``clk`` runs at 875 MHz and ``pclk`` at 100 MHz, and scan shifts at 100 MHz,
as before. The port registers arrive within 29.1 ps of their mean at SS
after extraction, and every clock pin within 37.0 ps of slew at TT. The
grade is handed off with 16.8 ps of hold at FF after sign-off's extraction.
Its views were rebuilt and read back on p875-19 (``make
signoff-checks-875``).

The core-clock port budgets keep the share of the cycle that they had at
800 MHz, since the neighbouring units move to the same clock. They are
listed in the following table.

============ ============ ===================================== ============== ==============
Edge         Interface    Ports                                 In             Out
============ ============ ===================================== ============== ==============
North        Predictor    ``bp_*``                              40%, 456.8 ps  40%, 456.8 ps
North        TLB          ``itlb_frame``                        40%, 456.8 ps
South west   Cluster 0    ``c0_*``                              40%, 456.8 ps  36%, 411.1 ps
South east   Cluster 1    ``c1_*``                              40%, 456.8 ps  36%, 411.1 ps
West         L2           ``l2_*``                              44%, 502.5 ps  44%, 502.5 ps
East         Back end     ``be_redirect_*``                     52%, 593.8 ps
East         Order        ``ord_*``                             52%, 593.8 ps  52%, 593.8 ps
East         APB          ``apb_*`` on ``pclk``                 4 ns           4 ns
East         Test         ``scan_*``, ``test_mode``             25%            25%
============ ============ ===================================== ============== ==============

The grade's worst path at sign-off (+41.6 ps at SS, p875-19) runs through
the kill's age comparison in cluster 0's delivery buffer to the enable of
an entry's clock gate.

Power at the workload, at TT with the testbench's activity, is listed in
the following table for the grade at 875 MHz and for A0 at 800 MHz, both
from sign-off (run p875-7 and run r25; p875-19's total is 133.21 mW and its
parts were not broken down). The SRAMs take most of it, and their power
scales with the clock.

==================== ============== ==============
Figure               Grade, 875 MHz A0, 800 MHz
==================== ============== ==============
Total                133.2 mW       121.6 mW
SRAMs                126.0 mW       115.2 mW
Internal, cells      60.6 mW        55.2 mW
Switching            3.5 mW         3.2 mW
Clock tree           1.8 mW         1.6 mW
Leakage              3.13 mW        3.10 mW
==================== ============== ==============

The grade's cells are 87.0% RVT, 6.6% LVT and 6.4% SLVT (A0: 90.0%, 10.0%
and none). Its leakage is 0.02 mW above A0's, 1.5 mW for the 64 instances. The
grade also has 2,863 fewer hold cells than A0, and its decaps are RVT
only, so the figure is the net of the mix and those; it was not split by
cause. The static drop is 0.70% of the
supply at most, with the SRAMs at 3.3 and 1.65 mW each.
