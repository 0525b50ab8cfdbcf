.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of bachata_ifu
.. ===========================================================================

=======================================
Bachata-IFU interface specification
=======================================

1 Overview
==========

``bachata_ifu`` accepts one 64-byte prediction window a cycle, splits it into
fetch blocks of at most 32 bytes, reads them from a 64 KB, 4-way, physically
indexed instruction cache and delivers them as 32-byte packets to two decode
clusters. This document gives every rule that is visible at the ports and
registers. Cycles are counted in ``clk`` unless ``pclk`` is named. A transfer
on a valid/ready interface happens in a cycle in which both are high at the
rising edge.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table by interface. Every input and
output passes through a register next to its pin, except the ready inputs,
which enable the output registers directly.

================== ===== ======= =================================================
Port               Dir   Width   Function
================== ===== ======= =================================================
clk                in    1       Core clock, 800 MHz (875 MHz in the grade)
rst_n              in    1       Core reset, asynchronous, active low
bp_valid           in    1       Window valid
bp_ready           out   1       Window accepted when high with ``bp_valid``
bp_start_addr      in    48      Virtual start address of the window
bp_taken_valid     in    2       Bit 0: first taken branch; bit 1: second
bp_taken_end0      in    6       Line offset of the first branch's last byte
bp_taken_end1      in    6       Line offset of the second branch's last byte
bp_target0         in    6       Line offset of the first branch's target
bp_restart         in    1       Window is the first of the new path after a kill
bp_kill_valid      out   1       Kill, one cycle
bp_kill_seq        out   6       Block after which everything is killed
itlb_frame         in    34      Physical frame (address bits 45:12), with the window
c0_pkt_valid       out   1       Cluster 0 packet valid
c0_pkt_ready       in    1       Cluster 0 packet ready
c0_pkt_data        out   256     The 32 bytes of the block's line half
c0_pkt_start       out   5       Offset of the first fetched byte in the half
c0_pkt_end         out   5       Offset of the last fetched byte in the half
c0_pkt_seq         out   6       Sequence number of the block
c0_kill_valid      out   1       Kill, one cycle
c0_kill_seq        out   6       Block after which everything is killed
c0_kill_all        out   1       The kill removes every block not yet allocated
c0_resteer_valid   in    1       Cluster 0 redirect
c0_resteer_seq     in    6       Block after which fetch is wrong
c1_*               ..    ..      The same ports for cluster 1
l2_req_valid       out   1       Miss request valid
l2_req_ready       in    1       Miss request accepted
l2_req_paddr       out   40      Line address, physical bits 45:6
l2_fill_valid      in    1       Fill beat valid, no back-pressure
l2_fill_paddr      in    40      Line address of the beat
l2_fill_half       in    1       Half of the line that the beat carries
l2_fill_data       in    256     The 32 bytes of that half
be_redirect_valid  in    1       Back-end redirect
be_redirect_seq    in    6       Block after which fetch is wrong
ord_valid          out   2       Order transfer: bit 0 first block, bit 1 second
ord_ready          in    1       Order transfer accepted
ord_seq            out   6       Sequence number of the first block
ord_kill_valid     out   1       Kill, one cycle
ord_kill_seq       out   6       Block after which everything is killed
ord_kill_all       out   1       The kill removes every block not yet allocated
pclk               in    1       APB clock, 100 MHz, asynchronous to ``clk``
presetn            in    1       APB reset, asynchronous, active low
apb_psel           in    1       APB select
apb_penable        in    1       APB enable
apb_pwrite         in    1       APB write
apb_paddr          in    12      APB byte address
apb_pwdata         in    32      APB write data
apb_prdata         out   32      APB read data
apb_pready         out   1       APB ready
apb_pslverr        out   1       APB error
scan_en            in    1       Scan shift enable
test_mode          in    1       Forces every clock gate open
scan_in            in    16      Scan chain inputs
scan_out           out   16      Scan chain outputs
================== ===== ======= =================================================

Byte ``i`` of a packet or fill beat is ``data[8i+7:8i]``.

2.2 Parameter
-------------

``DELIVERY_DEPTH`` is the number of packet entries in each cluster's delivery
buffer, not counting the packet output register. The accepted range is 3 to
6 and the delivered block is built with 6. Every value in the range sustains
one packet a cycle per cluster. The value is read from the STATUS register.

3 Windows and blocks
====================

3.1 Window
----------

A window names the 64-byte line that holds ``bp_start_addr``. Its bytes are
given by the taken-branch fields, which are line offsets (address bits 5:0).

================ ==================================================
bp_taken_valid   Fetched byte ranges
================ ==================================================
00 or 10         [start, 63]
01               [start, end0]
11               [start, end0] and then [target0, end1]
================ ==================================================

Here start is ``bp_start_addr[5:0]``. Bit 1 is ignored unless bit 0 is set.
The predictor must give end0 >= start when bit 0 is set, and end1 >= target0
when both bits are set. end0 is ignored when bit 0 is clear. The second segment is in the same line, so one frame serves the window.

3.2 Split
---------

Each segment is cut at the 32-byte boundary, so a window gives one to four
blocks, in the order of the table above. A block is described by its half
(offset bit 5), its first byte and its last byte within the half. For
example [10, 40] gives the blocks (half 0, 10, 31) and (half 1, 0, 8).

3.3 Addresses
-------------

The cache is indexed and tagged physically. The physical address of a block
is {``itlb_frame``, ``bp_start_addr[11:6]``, half, 5'b0}, which gives the
following fields.

=========== ================================== =================
Field       Bits                               Source
=========== ================================== =================
Set         physical 13:6                      {frame[1:0], start[11:6]}
Tag         physical 45:14                     frame[33:2]
Line        physical 45:6                      ``l2_req_paddr``, ``l2_fill_paddr``
=========== ================================== =================

``bp_start_addr[47:12]`` is not used. The frame must be the translation of
that page, and a hit never depends on the virtual address above bit 11.

3.4 Sequence numbers and steering
---------------------------------

Each block gets a 6-bit sequence number in program order. The first block
after a core reset is 0, and the numbers continue across windows, modulo 64.
After a kill naming block ``s`` the next block is ``s + 1``. Block ``k`` goes
to pipeline and cluster ``k[0]``.

4 Packets
=========

Each cluster receives its blocks in increasing program order, as packets on
a valid/ready interface. A packet is held while valid and not ready, except
that a kill removes it (section 6). The packet carries the whole 32-byte half
of the line in which the block lies, and ``cN_pkt_start`` and ``cN_pkt_end``
mark the fetched bytes.

5 Order stream
==============

The order stream gives allocation the order of blocks across the clusters.
Blocks are issued in program order, one or two a cycle, and each issue group
is one transfer. ``ord_valid`` is 01 for a group of one block (``ord_seq``)
and 11 for a group of two (``ord_seq`` and ``ord_seq + 1``). It is never 10.
Groups leave in program order through an order queue of 8 groups, counting
the group at the ``ord_*`` pins, and issue waits while that queue is full, so ``ord_ready`` low stops fetch. A block's
cluster is bit 0 of its number. A group at the ``ord_*`` pins is held until
``ord_ready``, except as a kill changes it (section 6.3).

6 Redirects and kills
=====================

6.1 Sources
-----------

A redirect names block ``s``, after which fetch is wrong. It comes from
cluster 0 (``c0_resteer_*``), cluster 1 (``c1_resteer_*``) or the back end
(``be_redirect_*``). Each source has a port register. A redirect present at
the pins in cycle ``t`` is applied in cycle ``t + 1`` and its kill is seen on
the kill outputs in cycle ``t + 2``.

A cluster names a block that it holds. The back end names only a block that
both clusters have released to allocation, so it never names a block that a
kill it has not yet seen could remove.

6.2 Age
-------

Let ``y`` be the youngest block issued. Block ``x`` is younger than ``s`` when
``(y - x) mod 64 < (y - s) mod 64``. The rule is exact while ``y - s`` is at
most 63, counted without the modulo. Each pipeline holds at most
``DELIVERY_DEPTH`` + 5 issued blocks: two in the issue buffer, one in each of
the tag and arbitrate stages, and ``DELIVERY_DEPTH`` + 1 from the data stage
to the packet output register, which the delivery credit bounds (section
7.2). Every block from a cluster's oldest block ``s`` to ``y`` is held by one
of the two clusters or the two pipelines, because allocation has not taken
``s``. With L blocks held by each cluster, ``y - s`` is therefore at most
2 x (L + ``DELIVERY_DEPTH`` + 5) - 1. A cluster must hold at most
32 - (``DELIVERY_DEPTH`` + 5) blocks that allocation has not taken, counted
from its packet port, which is 23 at depth 4 and 21 at depth 6.

A back-end redirect can name a block much older than ``y``, because blocks
that allocation has taken are not counted, so its kill is not given by age
(section 6.3).

6.3 Effect
----------

The effects of each source are given in the following table.

================= ===========================================================
Source            Effect when applied in cycle t + 1
================= ===========================================================
Back end          Empties every fetch stage, delivery buffer, output register
                  and queue; the miss register and the fill buffer are kept
                  (section 7.3)
Cluster resteer   Removes every block younger than ``s`` and keeps ``s`` and
                  older blocks; empties the FTQ and the window port register
================= ===========================================================

In both cases numbering restarts at ``s + 1``, a window at the pins in cycle
``t + 1`` is discarded, and ``bp_ready`` is low in cycle ``t + 2``. A packet
transferred in cycle ``t + 1`` or earlier has been delivered. A packet that
is valid in cycle ``t + 1`` but not transferred is removed if its block is
killed. Order entries of killed blocks that have not left are removed, and
a group with only its second block killed leaves with ``ord_valid`` 01.

The kill is sent for one cycle, in cycle ``t + 2``, on ``c0_kill_*``,
``c1_kill_*``, ``ord_kill_*`` and ``bp_kill_*`` with ``s`` as the sequence
number. ``c0_kill_all``, ``c1_kill_all`` and ``ord_kill_all`` are high with a
back-end kill and low with a cluster resteer. With ``kill_all`` low, each
receiver must drop the blocks younger than ``s`` that it already holds. With
``kill_all`` high, each cluster must drop every block it holds and allocation
must drop every order entry that it has not allocated, whatever their
numbers. No packet or order entry of a block numbered after the kill reaches
a port before the kill is seen.

A cluster that sees a kill in cycle ``t + 2`` must raise no resteer from a
killed block at its pins in cycle ``t + 4`` or later. A cluster that registers
the kill and its resteer output meets this, and can still drive a resteer
from a killed block in cycles ``t + 1`` to ``t + 3``, which the unit ignores
(section 6.5).

6.4 Predictor restart
---------------------

The predictor sees every redirect itself, with its target, and learns from
``bp_kill_valid`` and ``bp_kill_seq`` which of them the unit applied. A
redirect with no kill naming its block two cycles later was ignored
(section 6.5) and must not move the predictor.

From the cycle in which a kill is applied (``t + 1``), every window is
discarded until a window with ``bp_restart`` set is accepted in a later
cycle. That window and the windows after it are taken as usual. A window at
the pins in cycle ``t + 1`` is discarded even with ``bp_restart`` set, and
``bp_ready`` is low in cycle ``t + 2``, so the first window that can be
accepted after a kill is at the pins in cycle ``t + 3``. ``bp_restart`` is
ignored on a window accepted while no kill is pending, and a core reset ends
the discarding. Outside reset, tag initialization and the cycle after it,
``bp_ready`` is low in cycle x + 1 only when a kill is applied in cycle x or
when the FTQ's windows, the window in the port register and a window
accepted in cycle x number 24.

The predictor must set ``bp_restart`` on exactly one window after a kill,
the first window of the new path after block ``bp_kill_seq``. Windows that it
presents between the kill and that window are discarded, so it may take any
number of cycles to react. When a second kill is shown before the restart
window is accepted, the restart window must start the second kill's path
instead, and since ``bp_ready`` is low in the cycle of each kill, a window at
the pins can be replaced in that cycle. A window that starts a new path
before the predictor has seen its kill is discarded with the old path and
must be presented again with ``bp_restart``.

6.5 Redirects that meet
-----------------------

The outcome where redirects meet is given in the following table.

============================================== =================================
Case                                           Outcome
============================================== =================================
Back end with any cluster resteer, same cycle  The back end wins; resteers are dropped
Both clusters, same cycle                      The older named block wins
Cluster resteer at the pins in cycle t + 1,    Ignored if it names a block younger
t + 2 or t + 3 after a cluster resteer kill    than the kill's ``s`` (age taken
at t                                           with ``y`` from before the kill),
                                               otherwise applied as usual; with
                                               several kills in that window it is
                                               ignored if any rule says so
Cluster resteer at the pins in cycle t + 1,    Ignored
t + 2 or t + 3 after a back-end kill at t
Back end in cycle t + 1, t + 2 or t + 3        Applied as usual
Redirect during a miss or fill                 The miss and its fill complete
                                               (section 7.3); killed blocks are
                                               dropped
============================================== =================================

A cluster resteer at the pins in the three cycles after a kill comes from a
block that the kill removed or from a block older than ``s``, because no
new-path block reaches a cluster that soon. The first kind is ignored. After
a back-end kill the clusters hold no block older than ``s``, so every cluster
resteer in those cycles is ignored.

7 Cache, misses and fills
=========================

7.1 Organization
----------------

The cache has 256 sets of four 64-byte lines. Each pipeline has its own copy
of the tags, one 256 x 34 macro per way, whose word is {parity, valid,
tag[31:0]} with even parity over all 34 bits. The data lie in sixteen
256 x 128 banks, one 16-byte chunk a row.

============== =======================================================
Item           Rule
============== =======================================================
Bank           {way[1], set[0], chunk[1:0]}, chunk = offset bits 5:4
Bank row       {set[7:1], way[0]}
Block read     The two chunks of its half, from two banks that differ
               only in chunk bit 0
Conflict       Two blocks in one cycle with equal way[1], set[0] and half
============== =======================================================

7.2 Bank arbitration
--------------------

Each bank is granted once a cycle. On a conflict the older block is granted
and the younger waits one cycle. A pipeline has room while fewer than
``DELIVERY_DEPTH`` + 1 of its packets are in the data stage, the data
register, the delivery buffer and the packet output register together, as
counted at the end of the cycle before: a grant in that cycle counts, a
packet that the cluster takes in it does not, and a packet that a kill
removes at its end still counts. A block in a pipeline without room requests no
bank, so it is not granted, causes no conflict and holds no fill beat off.

The fill buffer requests one beat at a time. While the lower half is
buffered and not written, the lower half is requested, otherwise the upper
half, and the other buffered half makes no request. The requested beat
takes its two banks in any cycle in which no block with room requests one of
them. A cluster that holds its ready low therefore cannot hold a fill off,
even when allocation waits for the missing block before it drains that
cluster. These are the rules of the A0 stepping. The B0 stepping changes the
choice on a conflict and gives a waiting fill beat priority (section 7.4),
and the C0 stepping makes each change switchable (section 7.5).

7.3 Misses and fills
--------------------

One miss is outstanding at a time. The rules are given in the following
table.

=============================================== =====================================
Event                                           Outcome
=============================================== =====================================
Block misses, miss register free                The miss register takes the line, the
                                                victim's tag is invalidated in both
                                                copies, one ``l2_req`` is sent
Two blocks miss in one cycle                    The older allocates, the younger waits
Block misses, miss register busy                It waits, and looks up again after the
                                                fill's tag write
Block misses on the line being filled           As above; no second request is sent
Fill beat, paddr equal to the outstanding miss  Buffered, written to its two banks of
                                                the victim way by the rules of
                                                section 7.2, from the second cycle
                                                after it was at the pins
Fill beat, no miss or another paddr             Dropped
Fill beat during core reset or tag init         Dropped
Second beat written in cycle w                  New tag written in both copies in
                                                cycle w + 1, in which neither
                                                pipeline reads its tags; the waiting
                                                block proceeds with the victim way
Tag write against a tag read, same cycle        The write goes first, the read a cycle
                                                later
Any tag write (invalidation, new tag, init)     Every block that read the tags before
                                                it and is not granted by the end of
                                                the write's cycle looks them up again,
                                                except the block that owns the miss.
                                                A block granted in the write's cycle
                                                proceeds. A block whose compare is in
                                                the tag stage in the write's cycle or
                                                the cycle before is included
Block holding a hit on the victim's set and way Looks the tags up again by the rule
                                                above unless granted by the cycle of
                                                the invalidation write, which follows
                                                allocation by one cycle. No beat can
                                                be written before the second cycle
                                                after that write, so a block granted
                                                earlier reads the old line
Missing block killed                            The miss stays busy until both beats
                                                arrive, and the line is installed
Block killed before it allocates                No miss and no request, also when the
                                                kill is applied in the cycle in which
                                                the block would allocate
=============================================== =====================================

Blocks sent back by a tag write look the tags up again one at a time, in
program order, from the arbitrate register. A block reads the tags in the
first cycle without a tag write after both the write and its own entry into
that register, and requests its banks two cycles after that read.

``l2_req_valid`` and ``l2_req_paddr`` are held until ``l2_req_ready``, and
only a core reset ends a request.

The victim is the lowest invalid way of the set if there is one, else the way
given by a 2-bit round-robin counter that is 0 after reset and advances at
every allocation. A way
whose tag fails parity while ``parity_check`` is set does not hit. When the
block misses, the lowest such way is the victim, ahead of any invalid way. Both halves must arrive; their order is free. The L2 sends each
half of a requested line once.

7.4 B0 arbitration
------------------

The B0 stepping keeps the rules of sections 7.2 and 7.3 except those in the
following table.

======================= ========================== ==========================================
Case                    A0                         B0
======================= ========================== ==========================================
Bank conflict           The older block is         The pipeline whose occupancy is lower in
                        granted                    the conflict's cycle is granted, and on
                                                   equal occupancy the one with the older
                                                   block
Fill beat that waits    Waits until no block with  The fill buffer's consecutive cycles of
                        room requests its banks    waiting are counted, and after the fourth
                                                   the requested beat is written in the next
                                                   cycle, in which neither pipeline is
                                                   granted; the other half, if buffered,
                                                   follows in the cycle after
======================= ========================== ==========================================

**Occupancy.** The occupancy of a pipeline is the delivery buffer's
occupancy register, the number of packets in the buffer's entries plus one
while the packet output register holds a packet. The output register is not
one of the ``DELIVERY_DEPTH`` entries, so the occupancy runs from 0 to
``DELIVERY_DEPTH`` + 1 (7 at the delivered depth of 6), and the comparison
takes the register's full 3 bits. A packet that arrives while the output
register is empty, or is taken in that cycle, with no entry waiting goes
straight to the output register (section 7.2). It reaches the arbiter as
an input of its own. The room count of section 7.2 adds the packets in the
data stage and the data register, and these are not part of the occupancy.
A conflict in cycle x is decided by the occupancies held in cycle x, the
values of the two occupancy registers in that cycle. These count a packet
that is valid at the port or waiting in the buffer in cycle x, whether or
not the cluster takes it in that cycle, and a packet that a kill applied in
cycle x removes at its end. A packet delivered or removed in cycle x - 1 is
not counted, and one written into the buffer in cycle x - 1 is. A cluster
that is ready in every cycle thus has an occupancy of 1 in a cycle in which
its ``cN_pkt_valid`` is high and 0 otherwise. On a conflict, pipeline 0 is
granted when its occupancy is lower than that of pipeline 1, or equal with
the older block. Otherwise pipeline 1 is granted. A block that loses in cycle
x stays in its arbitrate register, requests again in cycle x + 1, and its
pipeline's ``CONFLICT_Pn`` counts cycle x.

**Fill wait.** A fill beat at the pins in cycle t is buffered from cycle
t + 2 until it is written, and a buffered beat is requested by the order of
section 7.2. A cycle of waiting is a cycle in which a beat is requested and a block with
room requests one of its banks, so that the beat is not written.
``FILL_WAIT`` counts these cycles. The unit also counts them in a wait count
that rises by one in each cycle of waiting. A cycle in which a beat is
written keeps the count when the other half is still buffered and not
written, and clears it otherwise. A cycle with no fill request also clears
it, and so does every cycle of the core reset, synchronously, since the
count's flops have no reset pin. In the cycle after the fourth cycle of
waiting, neither
pipeline makes a request, whatever banks its block reads. Neither is
granted, no conflict arises, neither ``CONFLICT_Pn`` counts, and the
requested beat is written. The blocks held back request again in the next
cycle.

The priority cycle holds both pipelines, also one whose block reads none of
the beat's banks. The requirement asks only that the beat take its banks
ahead of both pipelines. Holding both keeps the priority to one gate on each
pipeline's room credit and away from the grant's bank comparison, which a
first B0 version could not close on spare cells. Its cost on the workload
of the testbench's random runs is given in the specification, section 9.4.

A beat at the pins in cycle t, alone in the fill buffer, whose banks are
requested in every cycle waits in cycles t + 2 to t + 5 and is written in
cycle t + 6. No block is granted in t + 6, so a pipeline that had a request
then is granted in t + 7 at the earliest, and a cluster that is ready in
every cycle misses the packet of cycle t + 9.

**Both halves.** The count belongs to the fill buffer, not to a beat, and
so does the priority. A lower half that is buffered while the upper half
waits is requested instead and continues the upper half's count. When the
lower half is written, the upper half is still buffered, so the count is
kept. If the lower half was written by the priority, the count is still
four and the upper half is written by the priority in the next cycle.
Otherwise the upper half continues the count. An upper half at the pins in
cycle t and a lower half in any cycle from t + 1 to t + 4, both behind
requests in every cycle, are written in cycles t + 6 and t + 7, and
``FILL_WAIT`` rises by 4 in all. With the lower half at the pins in t + 4,
the upper half has waited its four cycles when the lower half takes the
priority cycle t + 6, and it follows in t + 7, while both pipelines are still
held. A lower half at the pins in t + 5 is buffered from t + 7, after the
upper half's priority write in t + 6, which clears the count, so the lower
half starts a count of its own. Because the count is shared, a half can be
written by the priority after fewer than four cycles of its own waiting: a
lower half at the pins in t and an upper half in t + 1 wait in t + 2 and
t + 3, the lower half is written in t + 4 with the count kept at 2, and the
upper half waits in t + 5 and t + 6 and is written by the priority in
t + 7.

**Second beat.** The beat that completes the line is written in cycle w,
the new tag in cycle w + 1 (section 7.3). The blocks held back by a priority
write in cycle w request again in w + 1, and a block granted in w + 1
proceeds, because a grant in the tag write's own cycle, w + 1, counts as
granted. A
block that is not granted in w + 1, and every block in the tag stage in
w + 1, looks the tags up again. No tag is read in w + 1, so the earliest
read is in w + 2, and such a block requests its banks again in w + 4 at the
earliest. A
pipeline that requests in every cycle without conflicts is thus granted in
w + 1 and from w + 4 on, and its cluster, ready in every cycle, misses the
packets of cycles w + 3, w + 5 and w + 6. The packet cycles that such a
cluster loses are given in the following table.

=============================================== ========================
Priority write                                  Packet cycles lost
=============================================== ========================
A line's first beat, in cycle w                 1 (w + 3)
A line's second beat, in cycle w                3 (w + 3, w + 5, w + 6)
Lower half in w - 1, overtaken upper half in w  4 (w + 2, w + 3, w + 5,
                                                w + 6)
=============================================== ========================

Blocks that conflict lose more, since those sent back meet again when they
request in w + 4.

**Kills.** A kill applied in cycle k removes a block from its arbitrate
register at the end of cycle k, but its request was registered in cycle
k - 1, so the block still requests its banks in cycle k. That request is
arbitrated like any other. It can win or lose a conflict, which the loser's
``CONFLICT_Pn`` counts, and it can make a fill beat wait, which counts in
``FILL_WAIT`` and in the wait count. A grant to a killed block gives no
packet. From cycle k + 1 on the killed blocks make no request. In A0 a
killed block never won a conflict against a surviving one, because a
cluster resteer kills only blocks younger than every surviving block. In B0
a killed block whose pipeline holds fewer packets wins, and the surviving
older block of the other pipeline waits one cycle. A kill removes the killed
blocks and their packets from the fetch stages and the delivery buffers
(section 6.3), so each occupancy register drops by exactly the killed
packets at the end of cycle k, and packets of surviving blocks stay
counted. It removes nothing from the miss register or the fill buffer,
whose miss completes (section 6.5). The wait count is
therefore kept across a kill, and the beats of a miss whose block was
killed are written by the same rules.

**Room and resets.** A block without room requests no bank (section 7.2),
so it never makes a beat wait and never wins or loses a conflict (design
review, row DR-12).
The core reset clears the wait count, and the occupancy registers are 0
during the reset, so the comparison of the first cycle after it finds equal
occupancies. An APB reset changes neither rule. A beat is never written
before its first request, so no beat is written before the second cycle
after the victim's invalidation (section 7.3).

**Forward progress.** The priority writes the requested beat in the fifth
cycle of its count whatever the pipelines request. ``FILL_WAIT`` therefore
rises by at most 4 between two beat writes, and by at most 4 from a beat's
arrival at an empty fill buffer to its write. A beat alone in the fill
buffer is written at the latest in the fifth cycle of its requests, cycle
t + 6 for a beat at the pins in cycle t. An upper half that the lower half
overtakes is written in the cycle after the lower half, at the latest in
cycle t + 7 for an upper half at the pins in cycle t, the sixth cycle
counted from its own first request in t + 2, with at most four cycles of
waiting counted for the two halves together.

A block that loses a conflict is passed by a block of the other pipeline,
which is then granted. While block ``x`` waits in its arbitrate register,
the other pipeline can be granted only blocks from ``x - 7`` to ``x + 7``,
at most eight. Each pipeline holds at most four issued blocks that are not
granted, and issue is in order. Block ``x + 8`` of the other pipeline
cannot issue while ``x + 2``, ``x + 4`` and ``x + 6`` fill the tag stage and
the issue buffer behind ``x``, and by the same limit applied to the other
pipeline, a block older than ``x - 7`` was granted before ``x`` issued. The
room count of ``x``'s pipeline cannot rise while ``x`` waits, because no
later block of that pipeline is granted, so ``x`` requests in every cycle
of the span. A cluster resteer in the span removes blocks of the other
pipeline and numbering restarts after the resteering block, so refetched
blocks with numbers up to ``x + 7`` can meet ``x`` again. The count above
does not cover them, and for that case the bound is not derived. The B0
testbench asserts it on every run (specification, section 9.3). A
priority cycle writes a beat, and one miss is outstanding at a time. The
invalidation that starts the next miss and the new tag that ends each line
send every block that is not granted by then back to the tags. A span of
requests that ends in a grant therefore meets the beats of at most one line,
two priority cycles, and the second only when the block is granted in the
cycle of the tag write that follows it. A block with room thus loses at most
eight conflicts and two priority cycles, and is granted at the latest in the
eleventh cycle in which it requests, against the fifth in A0. A tag write
that sends it back to the tags starts this bound again, as in A0. Cycles
without room depend on the cluster and are not counted.

7.5 C0 arbitration bits
-----------------------

The C0 stepping is B0 with one more register, ``ARBITRATION`` (section
9.2), whose two bits turn each B0 rule on or off. The core reset sets both,
and with both set C0 arbitrates exactly as B0. A bit that is clear returns
its case to A0, as listed in the following table.

=================== ============================== ===================================
Bit                 Set (reset value)              Clear
=================== ============================== ===================================
0 occupancy_rule    A conflict goes to the lower   A conflict goes to the older block
                    occupancy, on a tie to the     (section 7.2)
                    older block (section 7.4)
1 fill_priority     After four cycles of waiting   The wait count is cleared at the
                    the beat takes its banks in    end of each cycle in which the bit
                    the next cycle, with both      reads 0. From the second cycle
                    pipelines held (section 7.4)   after the write's service a beat
                                                   is written only in a cycle in which
                                                   no block with room requests its
                                                   banks (section 7.2)
=================== ============================== ===================================

**Change of a bit.** A write to ``ARBITRATION`` is serviced in one ``clk``
cycle, cycle s, in which the core side takes the request (section 9.1). The
bits hold their new values from cycle s + 1, and every rule of cycle s uses
the old values.

- A conflict in cycle s + 1 or later is decided by the new
  ``occupancy_rule``, and the loser's ``CONFLICT_Pn`` counts it. A block that
  lost a conflict in cycle s requests again in s + 1 and is judged by the new
  rule there.
- While ``fill_priority`` reads 0, the wait count is cleared at the end of
  every cycle, as during the core reset. A count of 4 registered at the end of
  cycle s still gives cycle s + 1 to the requested beat, with both pipelines
  held. From s + 2 on no pipeline is held for a beat.
- With both halves buffered, the half written in cycle s + 1 by a count of
  4 keeps no priority for the other half, which follows the rule of section
  7.2 from s + 2.
- When ``fill_priority`` is set in cycle s, the count is 0 in cycle s + 1 and
  counts cycles of waiting from s + 1. Cycles that a beat waited while the
  bit was clear are not counted. While the bit stays set, a beat requested
  in every cycle from s + 1 on is written by the priority in cycle s + 5 at
  the latest, and a buffered other half in s + 6, by the rules for both
  halves of section 7.4, which hold from s + 1.
- ``FILL_WAIT`` counts the cycles of waiting of section 7.4 whatever the bits
  are. The bits change which cycles wait, not what is counted.

A change never drops, repeats or reorders a block or a beat; it changes only
the cycle in which they are granted. With ``fill_priority`` clear a beat has
no bound on its wait, as in A0. With any value of the bits, and across any
change of them, a block with room is granted at the latest in the eleventh
cycle in which it requests. The count of section 7.4 limits the blocks of the
other pipeline that can be granted while a block waits, whichever rule
decided each conflict, and a cleared ``fill_priority`` only removes priority
cycles.

**Resets.** The bits read 1 in the first cycle after the core reset. The
spare flops that hold them have no reset pin, so they are set in every
cycle of the core reset. An APB reset alone leaves them unchanged, and
arbitration goes on under them. Until the first core reset after power-up
their values are undefined, as are those of every register without a reset.

**A0 behaviour.** Software restores A0 arbitration by writing 0x0 to
``ARBITRATION``. A value of 0x1 keeps only the occupancy rule and 0x2 only
the fill priority. The write completes when the acknowledgement returns, at
least two ``pclk`` periods after the end of cycle s, so the new rules hold
for every cycle after the write's completion as long as the ``clk`` period is
at most twice the ``pclk`` period. At the nominal clocks it is an eighth.

Every core reset sets the bits again. To keep A0 arbitration across a core
reset, software waits until STATUS bit 0 reads 0 and then writes
``ARBITRATION``, and in D0 and the 875 MHz grade repeats the write if it
ends with ``apb_pslverr`` (section 8.1). The tags are initialized for 256 ``clk`` cycles after the
reset (section 8.1), 32 ``pclk`` cycles at the nominal clocks, and no window
is accepted before that. A write whose setup phase comes within 25 ``pclk``
cycles of STATUS bit 0 falling is therefore serviced before the first window
is fetched.

The A0 and B0 steppings have no ``ARBITRATION`` register, and the block has
no stepping register. An access to offset 0x01C there completes at once with
``apb_pslverr``, so a read of 0x01C that completes without ``apb_pslverr``
while STATUS bit 0 reads 0 identifies C0 or D0. The D0 stepping is C0 with
the register file's reset handshake of section 8, and arbitrates and maps
its registers as C0, so software does not tell the two apart.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is synchronized by two ``clk`` flops, so the synchronized reset is
asserted from the second rising edge after the pin falls, the registers take
their reset values at the next edge, and the reset ends in the same way
after the pin rises. ``clk`` must run during reset. After reset the tags are
initialized to invalid, one set a cycle, for 256 cycles. During reset, tag
initialization and one cycle after it ``bp_ready`` is low, no packet, kill, order entry or miss
request is valid, redirects are ignored and fill beats are dropped. A core
reset alone clears the mode bits and counters, empties all fetch state and
restarts numbering at 0. It returns MODE to 0x6, and in C0 ``ARBITRATION``
to 0x3 (section 7.5).

The APB side keeps running through a core reset. STATUS bit 0 follows the
synchronized core reset through two ``pclk`` flops, so it rises and falls two
to three ``pclk`` cycles after it, and a core reset shorter than one
``pclk`` cycle need not show in it. Since a core reset can be that short,
D0 and the 875 MHz grade also tell the APB side of every core reset by a
four-phase reset handshake, with a two-flop synchronizer each way:

1. The core side raises a flush request on the first cycle of the
   synchronized reset. While an earlier handshake is still running, or the
   core side still sees an APB reset, it raises it as soon as that one has
   ended and the answer has fallen.
2. On the first ``pclk`` edge that sees the request, the APB side clears its
   request toggle and ends with ``apb_pslverr`` a pending access to a core
   register and one taken on that edge. It raises its answer on the same
   edge, and lowers it on the first edge that sees the request low.
3. From the first cycle of the reset the core side services no access and
   holds its acknowledgement toggle, until the answer to the request raised
   for this reset arrives. It clears the acknowledgement toggle when the
   answer arrives, lowers the request one ``clk`` cycle later and services
   again from the next cycle. The cleared request toggle and the answer
   change on the same ``pclk`` edge and cross through synchronizers of their
   own, and that cycle covers the one by which either can resolve later
   than the other. The next request is raised only after the answer has
   fallen.

The acknowledgement toggle is cleared only once the APB side has cleared
its request toggle and ended the access, because a toggle cleared by the
reset itself could meet a request toggle that an access has just taken to
0, and read as that access's acknowledgement.

An APB reset ends a running handshake on both sides once it reaches the
core domain: the core side lowers the request and stops holding, and the
APB side's answer reads high while it is in reset, so that no request from
before the reset is taken after it (section 8.2).

A pulse on ``rst_n`` shorter than two ``clk`` cycles can be missed by the
synchronizer, and it then resets nothing and affects no access. Every core
reset that the synchronizer takes, of one ``clk`` cycle or more, ends the
accesses to core registers as the following table gives.

=========================================== ==========================================
Access to a core register                   Outcome
=========================================== ==========================================
Serviced by the core before the             Completes with or without ``apb_pslverr``,
synchronized reset                          a read without it with the value that it
                                            read; the reset then sets every core
                                            register to its reset value
Pending at the synchronized reset           Ends with ``apb_pslverr``, never serviced
Taken on a ``pclk`` edge two ``clk`` cycles  Ends with ``apb_pslverr``, never serviced
or more after ``rst_n`` falls, until the
APB side leaves reset
Taken after the APB side leaves reset       Completes normally
=========================================== ==========================================

The APB side leaves a core reset when STATUS bit 0 reads 0 and the
handshake has cleared the request toggle. An access taken on the fifth
``pclk`` edge after ``rst_n`` rises, or later, completes normally when no
other core reset started in the eight ``pclk`` cycles before this one, and
one taken on the twelfth edge or later completes normally in every case.
Where an APB reset overlaps, the edges are counted from the later of
``rst_n`` rising and the third ``pclk`` edge after ``presetn`` rises, the
first on which the APB side is out of its own reset. These counts hold for a ``clk`` period
of 1.25 ns or less and a ``pclk`` period of 10 ns, with each synchronizer
resolving on the edge after its input changes. A synchronizer whose first
flop resolves a cycle late moves the fifth edge to the sixth and the
twelfth to the thirteenth, and where an APB reset overlaps, the fifth to
the seventh, since the handshake then also waits for the end of the APB
reset to cross. An access taken within
two ``clk`` cycles after ``rst_n`` falls ends as the first or the third row
gives, and every core register holds its reset value after the reset either
way.

STATUS bit 0 need not rise for a short core reset, while accesses to core
registers still end with ``apb_pslverr`` until the APB side leaves reset.
Such an access has had no effect, and software repeats it.

A0, B0 and C0 have no reset handshake, and a core reset reaches their APB
side only through STATUS bit 0. A core reset shorter than five ``pclk``
cycles can then leave the register handshake out of phase. The last access
to a core register before the reset is serviced again after it, so that a
MODE or ``ARBITRATION`` write from before the reset overrides the reset
value, and the next access can find the toggles out of phase in its setup
phase and is then never started, so that ``apb_pready`` never rises and the
bus waits until the next APB reset. Their core reset also clears the read
data, so that a read serviced just before a core reset of any length can
complete after it without ``apb_pslverr`` and return 0. A longer reset
avoids the first two faults and not the third (integration notes, section
3).

8.2 APB reset
-------------

``presetn`` is synchronized by two ``pclk`` flops in the same way. During APB
reset ``apb_pready`` is low and no access is taken. An APB reset alone
leaves fetch running, the mode bits unchanged and the counters counting. An
access pending across either reset is ended by it: an APB reset drops it, and
a core reset ends it as section 8.1 gives. The APB reset clears the
request toggle and leaves the held register index, write flag and data as
they are. The request of a dropped write can reach the core domain ahead of
the APB reset, so the write may or may not take effect, and software reads
the register back. It can only write its own register with its own data,
so ``ARBITRATION`` holds its old or its new value and no other register
changes.

The acknowledgement toggle is cleared once the APB reset reaches the core
domain, and the cleared value returns to the APB side two ``pclk`` edges
later. A ``presetn`` pulse that the synchronizer sees on a single ``pclk``
edge releases the APB side one edge after it clears the request toggle, and
before the cleared acknowledgement has returned. The same edge launches the
cleared request toggle and the released reset towards the core domain,
through synchronizers of their own, which can resolve one ``clk`` cycle
apart. D0 and the 875 MHz grade keep the toggles in phase through both
orders:

1. After an APB reset the core side services nothing until it has seen the
   cleared request toggle, whichever of the two crosses first.
2. An access to a core register that finds the toggles out of phase in its
   setup phase is not ended. It waits in its access phase, with
   ``apb_pready`` low, and starts on the first ``pclk`` edge on which they
   agree (section 9.1).

The first access after an APB reset of any length then completes normally,
taken on the third ``pclk`` edge after ``presetn`` rises or later. After a
reset seen on two edges or more the toggles already agree on that edge and
the access has no extra wait state. After a reset seen on one edge it has
one more, and two where the acknowledgement's synchronizer resolves a
cycle late.

The APB master must see the same APB resets as the block. In D0 and the
grade, an access phase whose setup phase the APB side did not take, as
when the master keeps a transfer going across an APB reset that it did not
see, ends at once with ``apb_pslverr``, and a write in it may or may not
have taken effect. A ``presetn`` pulse that the block's synchronizer misses
resets nothing in the block, so a master that drops a transfer on it
receives that transfer's response in its next one. A pulse of two ``pclk``
cycles or more is seen by both (integration notes, section 3).

In A0, B0 and C0 an access that finds the toggles out of phase in its setup
phase is never started, so that after an APB reset seen on one edge, with
both toggles at 1 before it, the first access on the third edge never gets
``apb_pready``, and the bus waits until the next APB reset. Where the
request toggle's synchronizer resolves one cycle after the reset's, their
core side can also service the last access again. An APB reset of two
``pclk`` cycles or more avoids both (integration notes, section 3).

In D0 and the grade an APB reset also ends a running reset handshake
(section 8.1). A core reset whose synchronized reset overlaps the APB reset
as the core domain sees it gets its handshake after the APB reset, and one
that ends before needs none, since the APB reset ends every access pending
across it.

9 Registers
===========

9.1 Access
----------

An access is taken in its setup phase. The APB slave has no wait states for
APB-side registers and errors. An access to a core register crosses to
``clk`` by a toggle handshake and completes when the acknowledgement
returns, a few ``pclk`` cycles later, with ``apb_pready`` low until then.
Mode changes take effect between two ``clk`` cycles. An access to an
unmapped address or a write to a read-only register completes at once with
``apb_pslverr`` and has no effect.

An access to a core register completes at once with ``apb_pslverr``, and
has no effect, while the APB side holds the core in reset. It does so while
STATUS bit 0 reads 1, and in D0 and the 875 MHz grade also on the ``pclk``
edge on which the reset handshake clears the request toggle (section 8.1). An
access taken while the core is already in reset but before the APB side
has seen it has no effect, because the core side holds its acknowledgement
and every register in reset. It is ended with ``apb_pslverr`` once STATUS
bit 0 rises or, in D0 and the grade, on the handshake's edge if that comes
first.
The synchronized acknowledgement can differ from the request toggle when
no access is pending only in the few ``pclk`` cycles after a reset. In D0
and the grade, an access to a core register set up then waits in its
access phase, with ``apb_pready`` low, and starts on the first edge on
which the two agree, or ends with ``apb_pslverr`` if the APB side holds the
core in reset first. In A0, B0 and C0 such an access is never started, and
``apb_pready`` stays low until the next APB reset (sections 8.1 and 8.2).
In A0, B0 and C0 an access can also be serviced after a core reset shorter
than five ``pclk`` cycles (section 8.1).

9.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses;
bits 1:0 of ``apb_paddr`` are ignored.

======= =============== ====== ======= =============================================
Offset  Name            Access Domain  Contents
======= =============== ====== ======= =============================================
0x000   MODE            RW     clk     Bit 0 single_issue, bit 1 parity_check,
                                       bit 2 count_enable, bit 3 parity_inject;
                                       reset value 0x6
0x004   SNAPSHOT        W      clk     Any write copies every counter to its
                                       snapshot register
0x008   CONFLICT_P0     R      clk     Snapshot: bank conflicts lost by pipeline 0
0x00C   CONFLICT_P1     R      clk     Snapshot: bank conflicts lost by pipeline 1
0x010   FILL_WAIT       R      clk     Snapshot: cycles in which a buffered fill
                                       beat waited for its banks
0x014   PARITY_ERRORS   R      clk     Snapshot: tag lookups that found at least
                                       one parity error, per pipeline, counted
                                       only while ``parity_check`` is set
0x018   STATUS          R      pclk    Bit 0 core in reset; bits 7:4 DELIVERY_DEPTH
0x01C   ARBITRATION     RW     clk     C0 and D0. Bit 0 occupancy_rule, bit 1
                                       fill_priority (section 7.5); reset value 0x3
======= =============== ====== ======= =============================================

Reads of SNAPSHOT return 0. A write to ``ARBITRATION`` takes bits 1:0 of
``apb_pwdata`` and ignores the others, and a read returns 0 in bits 31:2. In A0 and B0 offset 0x01C is unmapped. The counters are 32 bits, count while
``count_enable`` is set, wrap at 2^32 and are cleared only by the core reset.
The snapshot registers are also cleared by the core reset, so they read 0
until the first SNAPSHOT write.

9.3 Mode bits
-------------

=============== ===========================================================
Bit             Effect when set
=============== ===========================================================
single_issue    The FTQ issues at most one block a cycle
parity_check    A way whose tag fails parity does not hit, and is the victim
                of the next miss in its set
count_enable    The conflict, fill-wait and parity counters count
parity_inject   Every tag write stores the inverse of the parity bit, to test
                the parity check
=============== ===========================================================

10 Test ports
=============

``scan_en`` selects shift, ``test_mode`` opens every clock gate, and
``scan_in`` and ``scan_out`` are the 16 chains. Chains 0 to 14 hold ``clk``
registers and chain 15 holds the ``pclk`` registers. In functional use
``scan_en`` and ``test_mode`` are low. Before scan insertion ``scan_out``
is driven low and ``scan_in`` and ``scan_en`` are unread.

11 Latency and throughput
=========================

For a window accepted while the FTQ holds no unissued block, with every
block a hit, no conflict and both clusters ready, the first packet is valid
7 cycles after the cycle in which the window was accepted. The third and
fourth blocks of a window issue one cycle later and arrive in cycle 8. The
requirement is at most 9. Sequential windows that each start at offset 0
give two blocks a cycle, one on each cluster.
