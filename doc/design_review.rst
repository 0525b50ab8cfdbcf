.. ===========================================================================
.. design_review.rst : faults found in review and their fixes
.. ===========================================================================

==============================
Bachata-IFU design review
==============================

The architecture of ``bachata_ifu`` was reviewed against the requirements before
design work (DR-01 to DR-11), and a second review of the plan after the first
layout pass gave DR-12 to DR-17. Every fault was shown with a failing case,
every one was fixed in the specification, and no fix relaxes a requirement.
Where the specification and RTL already handled a case of the second review,
the row says so and the case was added to the testbench. The faults are listed
in the following table with the testbench run or flow run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 01
     - With a virtual index, pages at VA 0x11040 and 0x21040 (PA 0x1040 and
       0x2040) both map to set 0x41 with tag 0, so the second fetch returns
       the first page's bytes with good parity.
     - High
     - The set index is taken from the physical address,
       {frame[1:0], start[11:6]}.
     - Run ``misses`` (two such pages), and the reference model indexes
       physically
   * - 02
     - The order port took one block a cycle while issue makes two, so the
       order queue filled and sequential fetch fell to 1.0 block a cycle.
     - High
     - One order transfer carries a whole issue group (``ord_valid[1:0]``
       with the first ``ord_seq``).
     - Run ``workload`` (2.0 blocks a cycle) and run ``backpressure``
       (``ord_ready`` throttled)
   * - 03
     - A block that hit way 2 waited behind a stalled block while a miss chose
       way 2 as victim, and then read the new line's fill data as its own.
     - High
     - At allocation every block holding a hit on the victim's set and way is
       marked stale and looks the tags up again.
     - Run ``misses`` (victim hit in flight behind a full delivery buffer)
   * - 04
     - The delivery credit was held for four cycles, so at ``DELIVERY_DEPTH``
       3 each pipeline was granted three cycles in four, 1.5 blocks a cycle in
       all.
     - High
     - The data register loads the empty output register directly and the
       credit is released on that load. Latency falls from 8 to 7 cycles.
     - Make target ``bench-depths`` (throughput at depths 3 and 6)
   * - 05
     - Two four-block windows followed by sequential windows left an FTQ
       backlog that never drained, so every later block took 10 cycles.
     - Medium
     - The base latency is 7 (DR-04) and the figure is defined for windows
       accepted while the FTQ holds no unissued block.
     - ``latency_cycles`` in every run, with that definition
   * - 06
     - With a 31-block age window, a back-end redirect 20 cycles after its
       block issued saw a younger block as older and delivered it after the
       redirect.
     - High
     - A back-end redirect empties the unit and wins any tie, and resteer age
       is counted back from the youngest issued block (63 blocks). The
       clusters' holding limit is stated in the integration notes.
     - Run ``redirects`` (back-end redirects 20 and 40 cycles after issue, all
       three sources in one cycle) and run ``seq_wrap``
   * - 07
     - A resteer from cluster 0 did not reach cluster 1, which then held an
       old and a new block with one number, and a late resteer from an old
       block killed the new path.
     - High
     - The kill goes for one cycle to both clusters and to allocation before
       any new-path block, and a younger resteer within two cycles of a kill
       is ignored.
     - Run ``redirects`` (other cluster holding younger blocks, stale resteer
       one cycle after a kill)
   * - 08
     - An APB reset alone cleared a handshake request while the acknowledge
       stayed set, so the core reloaded reset mode bits under traffic. A held
       core reset hung the APB bus.
     - High
     - The mode bits live only in the core domain, handshake flops are reset
       by both domains, and core-register accesses during core reset end at
       once with ``apb_pslverr``.
     - Runs ``core_reset``, ``apb_reset`` and ``apb`` (each reset alone in
       mid-traffic, an access in the first cycle after each reset)
   * - 09
     - A fill requested before a core reset returned after it and was written
       under the tag of a new miss.
     - High
     - Fill beats carry ``l2_fill_paddr`` and are dropped unless they match
       the outstanding miss, which stays busy until both beats arrive.
     - Run ``core_reset`` (miss outstanding across the reset)
   * - 10
     - Bank address and enable registers in the channels added a stage,
       putting packets at cycle 9 and a four-block window at 10, and made the
       credit loop five cycles.
     - High
     - The arbitrate stage drives the macro pins directly, estimated at about
       0.8 ns at SS to the farthest bank.
     - Timing report of the arbitrate stage against the 100 ps B0 reserve,
       runs p1 to r3
   * - 11
     - A 25 fF macro clock pin on a finished 15 fF leaf added about 40 ps, so
       port registers on that leaf left the 30 ps window, and macro inputs
       driven straight from flops missed hold at FF.
     - Medium
     - Each macro clock pin gets its own leaf balanced to the register mean,
       no port register shares a leaf with a macro, and hold buffers on macro
       inputs are budgeted.
     - Clock-tree arrival report and hold at FF, runs r1 to r3

   * - 12
     - A block in pipeline 0 misses and allocation waits for it, so cluster 1
       stops taking packets. If a pipeline 1 block without room, with a hit
       in the bank pair of the fill beat, still requested its banks, the
       beat could never be written and the unit would hang. Because issue
       is in order, pipeline 1 then holds at most four younger blocks, which
       always fit at depths 3 to 6, so the merge alone does not reach the
       case. A cluster that holds its ready low for its own reasons does.
     - High
     - A block requests banks only while its pipeline has room, so it holds
       off neither a fill beat nor the other pipeline. The specification and
       the RTL already had this rule, and the case is now tested.
     - Run ``backpressure`` (clusters that take packets only in allocation
       order, and a stalled cluster 1 whose next block holds the fill's bank
       pair without room)
   * - 13
     - Nothing marked the first window of the new path. An old-path window
       sent by a slow predictor after a kill was numbered ``s + 1`` and
       delivered, a fast predictor's first new-path window was erased by the
       kill, and the predictor could not tell which resteers the unit had
       ignored.
     - High
     - The kill also goes to the predictor on ``bp_kill_*``, and windows are
       discarded from the kill until one arrives with ``bp_restart``.
     - Every run checks ``bp_kill_*``, and run ``redirects`` covers
       predictor reaction delays of 0 to 3 cycles, early and late windows
       and kills in successive cycles
   * - 14
     - A back-end redirect at block 5 when fetch had reached block 75 sent
       only ``kill_seq`` 5. Cluster 0, holding blocks 66 to 74, measured the
       age from its youngest and kept 66 and 68, which lie on the wrong path.
     - High
     - A ``kill_all`` bit on each kill output is set for a back-end kill,
       receivers then drop every block not yet allocated, and cluster
       resteers in the three cycles after a back-end kill are ignored.
     - Run ``redirects`` (back-end redirect more than 63 blocks behind the
       youngest)
   * - 15
     - A block whose compare was in the tag stage when a miss chose its hit
       way as the victim escaped marking, which covered only registered
       hits, and could read the new line's first beat as the old line.
     - High
     - Every tag write, the invalidation included, sends every block that
       read the tags before it and has not been granted back to the tags,
       the tag stage included. The RTL already did so, and the case is now
       tested.
     - Run ``misses`` (the younger block's issue swept across the
       allocation cycle)
   * - 16
     - After a kill renumbers from ``s``, a stale resteer for block 25 after
       a kill at block 20 (youngest 30) gave an age of 59 and was applied.
       A cluster that registers the kill and its resteer can also raise a
       stale resteer one cycle after the two-cycle ignore window.
     - High
     - The ignore rule uses the youngest block from before the kill (the RTL
       already did), the window covers three cycles, and the clusters'
       latest response to a kill is specified.
     - Run ``redirects`` (stale resteers one, two and three cycles after a
       kill, and older resteers in that window)
   * - 17
     - The holding limit of 63 - 2 x (``DELIVERY_DEPTH`` + 6) counted
       numbers as blocks, although a cluster holds every second number. At
       depth 4 a cluster holding 26 blocks resteered at its oldest with the
       youngest 70 numbers ahead, and blocks 51 to 64 survived the kill.
     - High
     - The limit is 32 - (``DELIVERY_DEPTH`` + 5) blocks a cluster, derived
       in the interface specification, section 6.2.
     - Run ``backpressure`` (both clusters at the limit, resteer at the
       oldest block), and the old limit as an expected failure

The results of the covering tests and runs are listed in the following
table. The testbench results are from sign-off's bench, coverage and
mutants checks on the bench of commit 8d999c0, and ``make bench-faults``
applies each fault named in a row to a copy of the RTL and requires its run
to fail (16 of 16 caught).

====== ========================================================== ==========
DR     Result                                                     State
====== ========================================================== ==========
01     Run ``misses`` passes; the fault patch is caught by it     Closed
02     2.0 blocks a cycle in ``workload``; ``backpressure``       Closed
       passes; the one-block order port patch is caught
03     Run ``misses`` passes; the no-stale patch is caught        Closed
04     2.000 blocks a cycle at depths 3 and 6 (``bench-depths``)  Closed
05     Latency 8 cycles at most in every run, 7 for a window's    Closed
       first two blocks
06     Run ``redirects`` passes; the age patch is caught          Closed
07     Run ``redirects`` passes; the no-ignore patch is caught    Closed
08     Runs ``core_reset`` and ``apb_reset`` pass; both DR-08     Closed
       patches are caught
09     Run ``core_reset`` passes; the no-address-check patch is   Closed
       caught
10     Arbitrate stage +272.9 ps at placement (p1), +200.8 ps     Closed
       after routing (r3), +179.3 ps in r6 and +233.0 ps in
       r23; B0 leaves it at +170.7 ps (r23)
11     Each SRAM clock pin has a leaf of its own, no port         Closed
       register shares a leaf with one, port registers lie
       within 22.8 ps of the mean at SS after extraction and
       every clock pin, SRAM pins included, within 37.8 ps of
       slew at TT; hold at FF is +17.0 ps (r23; r6: 58.6 ps,
       84.4 ps and +2.5 ps)
12     Run ``backpressure`` passes; the patch in which a block    Closed
       without room requests its banks is caught (the line does
       not reach cluster 0 while cluster 1 is stalled)
13     Every run passes with a predictor that reacts 0 to 3       Closed
       cycles after a kill; the patch that takes windows
       without ``bp_restart`` after a kill is caught
14     Run ``redirects`` passes with a back-end redirect 66       Closed
       blocks behind the youngest; the patch without
       ``kill_all`` is caught
15     Run ``misses`` passes with the younger block's compare in  Closed
       the tag stage in the allocation and the write cycle; the
       patch that leaves the tag stage unmarked is caught
16     Run ``redirects`` passes with stale resteers 1 to 3        Closed
       cycles after a kill; the two-cycle window patch is caught
17     Run ``backpressure`` passes with both clusters at 21       Closed
       blocks (depth 6); the same run fails with the old limit
       of 39
====== ========================================================== ==========

The B0 specification was reviewed in the same way, by reviewers given only
the requirements and that specification. Its faults are listed in the
following table with the testbench case that covers each. The cases belong
to the run ``arbitration`` of the B0 testbench. Rows B0-09 to B0-16 come from
a second review, of the conflict rule as changed in release 1.1 (the
occupancies held in the conflict's cycle) and the sections it touches, by a
reviewer who had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-01
     - When the priority write is a line's second beat, the new tag follows
       in the next cycle and sends blocks back to the tags, so the clusters
       lose three packet cycles, not the one that the specification and the
       goal of at most 1 gave.
     - Medium
     - The cycle of the tag write and the meaning of a grant in its cycle
       are specified, with the loss for a first beat (1 packet cycle) and a
       second beat (3). Each is a figure with its own goal.
     - Cases with beats behind a stream, which check every packet cycle up
       to 10 cycles after the second beat's gap
   * - B0-02
     - An upper half that the lower half overtook restarted the wait count
       after the lower half's write and could wait 8 cycles behind fetch
       reads.
     - Medium
     - A write that leaves the other half buffered keeps the count, so the
       upper half is written in the cycle after the lower half (RTL
       change).
     - Cases with the lower half 1 to 4 cycles after the upper half
       (``FILL_WAIT`` rises by 4, writes in successive cycles)
   * - B0-03
     - The A0 rule said a fill beat takes its banks whenever they are free,
       while B0 requested the lower half first.
     - Medium
     - The A0 order is specified: one beat is requested at a time, the lower
       half while it is buffered. The RTL is unchanged.
     - Cases with the lower half 1 to 4 cycles after the upper half
   * - B0-04
     - The compared counts were described as those of the room credit,
       which also counts the data stage and data register.
     - Medium
     - The rule names the delivery buffer's occupancy register, an arbiter
       input of its own.
     - Occupancy cases (16)
   * - B0-05
     - The rule compares the counts of the cycle before the conflict, while
       the requirement names the packets held at the conflict.
     - Medium
     - Closed in release 1.1: the arbiter compares the two occupancy
       registers in the arbitrate cycle, so the packets held in the
       conflict's cycle decide it (RTL change). On spare cells the
       comparator runs beside the age comparison and meets it in the
       winner gate. Three attempts are recorded in record b0_eco; the third
       meets timing on run r24's block.
     - Cases in which the two rules differ, which fail on release 1.0's B0
       arbiter
   * - B0-06
     - A block killed in the kill's own cycle still requests its banks, and
       under B0 it can win a conflict against a surviving older block. The
       specification said nothing of such requests.
     - Medium
     - Specified: the request is arbitrated and counted like any other, and
       killed blocks make no request from the next cycle.
     - Killed-blocks cases (16), with a back-end kill or a cluster resteer
       in the cycle of the conflict and a cycle before it, and the
       killed-against-surviving cases (4) with a cluster resteer
   * - B0-07
     - The forward-progress argument of one priority cycle in five did not
       give the stated 11-cycle bound for a block.
     - Low
     - Rewritten: a span of requests that ends in a grant meets at most two
       priority cycles, because the tag write after a line's second beat
       sends a block that is not granted back to the tags.
     - Derivation only. The cases above check the cycles of each priority
       write
   * - B0-08
     - The text gave a stalled winner's packet in cycle 7, did not define
       how many packets a cluster holds, did not say where the longest fill
       wait is measured, and said a kill empties every buffer while the fill
       buffer keeps its beats.
     - Low
     - The text states which packet times are checked, defines the packets
       held, measures the fill wait between beat writes, and says that a
       kill does not empty the fill buffer.
     - Occupancy cases (16)
   * - B0-09
     - The wait count belongs to the fill buffer, so with an upper half at
       the pins in cycle t and the lower half in t + 4 the lower half takes
       the priority cycle t + 6 and the upper half, which had waited its
       four cycles, is written in t + 7. With the lower half in t and the
       upper half in t + 1, the upper half is written by the priority after
       two cycles of its own waiting.
     - Medium
     - Specified, not changed: the priority belongs to the fill buffer. Both
       halves are written ahead of both pipelines, which are held in both
       cycles, and ``FILL_WAIT`` rises by 4 in all. The table row and the
       both-halves paragraph of the interface specification, section 7.4,
       say so with both cases.
     - Upper-half-overtaken cases (lower half 1 to 4 cycles after the upper
       half)
   * - B0-10
     - The cycle from which a beat counts as buffered was not given, so a
       lower half at the pins in t + 5 behind an upper half at t could be
       read to share the count or to start its own.
     - Medium
     - Specified: a beat at the pins in t is buffered from t + 2. The lower
       half of t + 5 is buffered after the upper half's priority write in
       t + 6, which clears the count.
     - The t + 5 case of run ``arbitration`` of the C0 testbench, with the
       bits at reset, where C0 is B0 (specification, section 10.3); the B0
       testbench has none
   * - B0-11
     - The text said that a kill empties the delivery buffers, which read
       literally drops the packets of surviving blocks and changes every
       later occupancy comparison.
     - Medium
     - Specified: a kill removes the killed blocks and their packets, each
       occupancy register drops by exactly those at the end of the kill's
       cycle, and packets of surviving blocks stay counted.
     - Kill cases of the A0 bench, and the killed-blocks cases
   * - B0-12
     - The derivation of the eight-conflict and 11-cycle bounds argued only
       the upper limit, and did not cover refetched blocks after a cluster
       resteer in the span.
     - Low
     - The lower limit and the request in every cycle of the span are
       stated. For refetched blocks the bound is not derived, and the B0
       bench asserts it on every run.
     - Bound assertion of the B0 bench and its constructed worst case
   * - B0-13
     - Several cycle references could be read two ways (the sixth cycle of an
       overtaken upper half, the losing block's next request, the write's
       own cycle).
     - Low
     - Absolute cycles are given: t + 7, x + 1 and w + 1.
     - Upper-half-overtaken cases, occupancy cases, beats behind a stream
   * - B0-14
     - The occupancy's range and the output register's bypass were not
       stated, which the comparator and the occupancy cases need.
     - Low
     - Specified: 0 to ``DELIVERY_DEPTH`` + 1 in 3 bits, and a packet goes
       straight to an empty or emptying output register.
     - Occupancy cases (0 to 5 packets)
   * - B0-15
     - How the core reset clears the wait count, whose flops are spares
       without a reset pin, was not stated.
     - Low
     - Specified: cleared synchronously in each cycle of the core reset.
     - Reset cases of the A0 bench on the B0 RTL, and sign-off's gatesim
       from all ones
   * - B0-16
     - Two citations named a review row and a run record by short names.
     - Low
     - Cited by document title and section.
     - None (text)

The C0 specification (interface specification, section 7.5, the register
and reset sections it touches, and specification, section 10) was reviewed
before its RTL patch was written, by a reviewer who had no part in C0 and
was given only the requirements and those sections. Its faults are listed
in the following table with the case that covers each. The cases belong to
the runs ``arbitration`` and ``arbitration_bits`` of the C0 testbench
(specification, section 10.3) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C0-01
     - A write of 0x0 is pending when a core reset begins. The text did not
       say what the reset does to the handshake toggles, so the write could
       be serviced after the reset with no new access, or a late
       acknowledgement could complete the next access early.
     - High
     - Specified: the core reset clears the acknowledgement toggle, the APB
       side clears its request toggle while it sees the reset, and after a
       core reset of at least five ``pclk`` cycles no pending access is
       serviced. A shorter reset can let a pending write land after it,
       even when the APB side ended it with ``apb_pslverr``. The bench
       found this with a 16-cycle reset, and the text says so.
     - Core reset accesses: a write taken as ``rst_n`` falls, with
       ``rst_n`` low for 48 cycles, ends with ``apb_pslverr`` after wait
       states and the bits read 0x3
   * - C0-02
     - An APB reset falls during a write of 0x1 over 0x2. If it cleared the
       held index or data, the write could land with a mixed value, on
       MODE, or twice.
     - Medium
     - Specified: the APB reset clears only the request toggle and leaves
       the held index, write flag and data. A dropped write can only write
       its own register with its own data, so the bits hold the old or the
       new value, and the first access after the reset completes on its own
       acknowledgement.
     - APB reset cases (bits kept over an occupancy conflict, read in the
       first ``pclk`` cycle after the reset). No case sweeps the reset over
       the cycles of a write
   * - C0-03
     - "During core reset" was not defined for the APB side, whose view lags
       the core by two to three ``pclk`` cycles at both edges.
     - Medium
     - Specified: the APB side takes the core to be in reset while STATUS
       bit 0 reads 1, with that lag. An access taken while the core is in
       reset but STATUS bit 0 still reads 0 has no effect and ends with
       ``apb_pslverr`` once the bit rises.
     - Core reset accesses: the write taken as ``rst_n`` falls, and an
       access in the first ``pclk`` cycle after the reset
   * - C0-04
     - A core reset of two cycles during a pending write may never reach the
       APB side. No minimum length of ``rst_n`` was given.
     - Medium
     - Specified: at least five ``pclk`` cycles for the APB side to see the
       reset, and what a shorter reset does (C0-01).
     - Core reset accesses, at 48 cycles. The shorter case is stated, not
       asserted
   * - C0-05
     - Bits 31:2 of a read of 0x01C come from B0's read path for index 7,
       whose value the text did not state.
     - Medium
     - Specified: B0's read select gives 0 in all 32 bits for index 7, and
       C0 sets bits 1:0. The proof of the C0 layout against the C0 RTL
       covers the read data register.
     - Register case (each value written with bits 31:2 set and read back
       as written), and the own C0 equivalence proof
   * - C0-06
     - If B0's write decode tested fewer than three index bits, a write to
       index 7 would also write MODE or take a snapshot.
     - Medium
     - Specified: the decode compares all three bits, covered by the proof
       against the C0 RTL.
     - Register case (MODE and ``ARBITRATION`` writes leave each other
       unchanged), and the own C0 equivalence proof
   * - C0-07
     - The eleven-request bound was argued only for the fill count. A block
       that loses by age in cycle s and by occupancy from s + 1 was not
       shown to stay within it.
     - Medium
     - Specified: the count of the interface specification, section 7.4,
       limits the blocks of the other pipeline that can be granted while a
       block waits, whichever rule decided each conflict, so the bound holds
       across any change of the bits.
     - Arbiter monitor on every C0 run: longest span 11 at reset, 9 with
       0x1, 5 with 0x0 and 0x2 (make c0-bench, commit cc54196). No formal
       proof with the bits free
   * - C0-08
     - The table said a clear ``fill_priority`` holds the count at 0, while
       the text gives cycle s + 1 to a count of 4 registered in s.
     - Low
     - The table says the count is cleared at the end of each cycle in
       which the bit reads 0, and that no pipeline is held from s + 2.
     - ``fill_priority`` cleared cases, counts 0 to 4
   * - C0-09
     - The bound after setting ``fill_priority`` was given for one beat
       only, and the other half of a line after a clear was not covered.
     - Low
     - Specified per half (s + 5 and s + 6 while the bit stays set), and
       the other half follows the A0 rule from s + 2 after a clear.
     - ``fill_priority`` cleared cases with both halves (k = 4 and 5)
   * - C0-10
     - With ``clk`` slower than ``pclk`` the acknowledgement could return
       before the cycle that the old fill rule still holds.
     - Low
     - Specified: the new rules hold after the write's completion while the
       ``clk`` period is at most twice the ``pclk`` period.
     - None (the bench runs the nominal clocks)
   * - C0-11
     - Every core reset sets the bits, and the text gave no sequence for
       keeping the A0 rules across it.
     - Medium
     - Specified: wait for STATUS bit 0 to read 0 and write the register
       within 25 ``pclk`` cycles, inside the 256-cycle tag initialization.
     - Runs with ``+arbitration=N``, which write the register after every
       core reset. The write's cycle is not asserted against the first
       window
   * - C0-12
     - Software could not tell the stepping apart.
     - Low
     - Specified: with STATUS bit 0 at 0, a read of 0x01C that completes
       without ``apb_pslverr`` identifies C0.
     - Run ``apb`` (0x01C unmapped in A0 and B0, 0x03C unmapped in C0) and
       the Register case
   * - C0-13
     - The core reset section said the reset clears the mode bits, while
       MODE resets to 0x6.
     - Low
     - The text says MODE returns to 0x6 and ``ARBITRATION`` to 0x3.
     - Run ``core_reset`` and the core reset in traffic case
   * - C0-14
     - The held data reach the bit flops on a new path between the clocks,
       with no stated bound.
     - Low
     - Stated: the 1,250 ps bound of every ``pclk`` to ``clk`` path covers
       it, as it covers MODE.
     - Sign-off's slack and crossings checks on C0
   * - C0-15
     - No slack was given for the new winner and bit paths, and no count of
       spare cells against those left.
     - Low
     - Given in the run record "C0: metal-only ECO stage on the routed B0
       block" and the integration notes, section 9.
     - Sign-off's slack check on C0 and ``make eco-capacity``
   * - C0-16
     - Nothing compared C0 with both bits set against B0, or with both
       clear against A0.
     - Low
     - Answered by simulation: every B0 run passes on C0 at 0x3, and every
       A0 run at 0x0, apart from the cases that the register map changes. No
       equivalence proof with tied bits was run.
     - ``make c0-bench`` (31 runs)

The budget and plan of the 875 MHz grade (specification, section 12, with
its constraints, flow settings and locked limits) were reviewed before the
grade's layout was judged, by a reviewer who had no part in the plan and
was given the requirements and those files. It had the grade's first routed
layout (p875-3) to test the plan against. Its faults are listed in the
following table with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G875-01
     - The stage budget took each stage's r25 slack less the period's loss
       as its slack at 1,142 ps. The first routed grade moved stages by 130
       to 190 ps either way (data and crossbar +246.4 ps against +379.0 ps
       predicted, tag compare +160.0 ps against +27.0 ps), so a stage
       marked "none" was not safe and a short one not proven short.
     - Medium
     - Section 12.2 states that the subtraction is the shortfall with no
       further repair, and that the grade's measured stage figures at
       placement, after the tree, after global routing and routed are the
       working budget (section 12.8). Every stage is watched, none is
       marked safe. r25's database was not re-timed at 1,142 ps.
     - Stage timing of runs p875-1 to p875-5 (runs record "875 MHz grade")
   * - G875-02
     - The SRAM setup was given as 55 ps derated, but the constraints
       derate only the macros' cell delay, so the timer checks 50 ps. A
       view 30% slower than typical adds about 44 ps to a read (the timed
       read is already 240 ps), not 65 ps, and arbitrate to banks rests on
       the input estimate as much as tag compare does on the read.
     - Low
     - Section 12.2.1 corrected. No check derate was added, since the
       800 MHz block's constraints, from which the grade's are derived,
       have none and A0 stays unchanged.
     - Stage timing paths (library setup time at the macro pins)
   * - G875-03
     - The channel-foot keep-out is the lever that broke the port-register
       spread in r16 and r18, and the plan did not judge the spread. The
       grade's first tree left a port-register leaf 86.9 ps from the mean
       at SS.
     - High
     - The spread is a judge point after the tree (section 12.2.2). Layout
       p875-3 failed it (port register 62.9 ps from the mean at SS, limit
       30) and was not kept. The kept layout, p875-7, has the same keep-out
       and its port registers within 23.6 ps at SS (section 12.8).
     - ``make clock-report`` on the grade (in ``make signoff-checks-875``),
       sign-off's clocks check
   * - G875-04
     - Setting M7's global-route reserve to 0 rests on a wrong reason: the
       kit's 25% is taken from the tracks that exist, so nothing is
       counted twice. The change alters the measure of overflow, not the
       demand, and the router's density figure stayed at 121% in the
       tightest area.
     - Medium
     - The reason is corrected in section 12.3 and the flow settings: M7
       carries no cell pin, so its hold-back for pin access is dropped, as
       M6's was, and the record states that this changes the measure. At
       the kit's M7 reserve the kept layout ends 4 tracks over, and the
       item stays open with both figures.
     - Global-route logs of p875-1 to p875-5, detailed-route violations,
       sign-off's routing check
   * - G875-05
     - Nothing kept flops, hold cells, ties and fill RVT as the plan said.
       The first layout had 108 LVT or SLVT flops (one launching the worst
       arbitrate path), 60 SLVT hold cells and 3,530 SLVT fill and decap
       cells.
     - Medium
     - The flow settings bar LVT and SLVT scan flops and SLVT flops from
       repair, limit the hold delay cells to RVT and the decaps to RVT.
       Fillers stay in every flavour, because a gap beside an LVT or SLVT
       cell needs a filler of its implant (the filler placement stops
       without one, p875-4). Synthesis still maps about 40 flops to LVT.
     - The SLVT check's counts and the flavour count of the final DEF
       (section 12.8)
   * - G875-06
     - Vt swaps on a late path are taken back where the path shares its
       last gates with a hold-critical short path: the first layout's worst
       arbitrate path carried 248.9 ps of hold cells, and hold cells rose
       from 9,123 to 12,671.
     - High
     - Section 12.5 gives the mechanism in place of the claims, and the
       grade's hold cells are counted by class against A0's (section 12.7).
       The first layouts' count came mostly from scan hops that the chain
       reordering did not reach (fixed, p875-6): the kept layout has 6,260
       hold cells against A0's 9,123. No hold step ahead of shared gates
       was added, and the worst setup path still ends in a 44 ps hold
       cell. On the grade's own RTL the routed hold step moves a chain
       ahead of a late endpoint onto the gate input of the short path
       (``HOLD_BRANCH_SETUP``, 40 chains in p875-17); there the worst
       path's two cells (57 ps) sat behind a one-input inverter and stayed.
       The kept layout p875-19's worst path, a clock-gate enable, carries
       no hold cell.
     - ``make g875-hold-classes`` against r21's 5,570, 1,546, 1,189 and
       880; sign-off's setup of the moved endpoints (runs record
       ``g875_grade``, section 5.2)
   * - G875-07
     - A blank line cut the reset exceptions of the grade's constraints off
       from their comment, so four exceptions had no reason and sign-off's
       exceptions check would fail.
     - Medium
     - Each exception has its comment, as in the 800 MHz constraints.
     - Sign-off's sdc check on the grade
   * - G875-08
     - The shift constraints, which the grade shares, bound the crossings
       and reset pins to 1,250 ps and call that one core period, while the
       grade's period is 1,142 ps. The grade's limits name no longest
       maximum delay, so nothing checks the bound.
     - Low
     - Stated in section 12.1: the functional mode bounds the same paths
       to 1,142 ps, and the shift file stays as A0 builds it. The locked
       limits are not the project's to change.
     - Sign-off's exceptions record of both modes

The reset handshake of D0 and the 875 MHz grade (interface specification, sections 8.1, 8.2
and 9.1) was reviewed before its RTL was written, by a reviewer who had no
part in the fix and was given the requirements and those sections. It
worked core resets from one clk cycle to six pclk cycles and longer, the
pin's edges at every phase against pclk, an APB reset meeting a core
reset, an access in the first pclk cycle after each reset, and periods of
1,142 and 1,250 ps, with a timing model of the text. Its faults and the
cases that held are listed in the following table, with the fix made to the
text before the RTL and the test that covers each. Rows RST-17 to RST-21
were found later in the text and the RTL of D0 and the grade, RST-18 to
RST-21 by a second reviewer with no part in the fix, who also modelled
synchronizers that resolve a cycle late, and each was fixed in both.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RST-01
     - Step 3 said the core side holds its acknowledgement toggle while step
       2 clears the request toggle. After an odd number of accesses, the last
       a MODE write of 0x1, a one-cycle core reset would leave the
       acknowledgement at 1 against a request of 0, and the held write would
       be serviced again.
     - High
     - Section 8.1 states that the core reset clears the acknowledgement
       toggle and keeps it at 0 until the answer arrives. The RTL clears it
       in reset, as the steppings do.
     - ``make apb-reset-sweep`` (writes completed before resets of 1 to 60
       cycles); run ``reset_handshake``
   * - RST-02
     - The cleared request toggle and the answer change on the same pclk edge
       and cross through synchronizers of their own. If the answer resolves
       one clk cycle before the toggle, a core that stops holding at once
       sees the stale toggle and services the held access.
     - High
     - The core side lowers its request one clk cycle after the answer
       arrives and services again only from the cycle after that, which
       covers one cycle of late resolution (section 8.1). No change to the
       order on the APB side.
     - ``make apb-reset-sweep`` (answer and toggle on one edge, every phase);
       the extra cycle is held by the sweep's check that no access is
       serviced after a reset
   * - RST-03
     - A one-cycle core reset that ends before an APB reset starts: the APB
       reset ends the handshake before it is answered, and a core that holds
       until the answer would never service again, so apb_pready would never
       rise.
     - High
     - An APB reset ends a running handshake on both sides once it reaches
       the core domain, and the APB side's answer reads high in APB reset
       (sections 8.1 and 8.2). A core reset that ends before the APB reset
       needs no handshake, since the APB reset ends every pending access.
     - ``make apb-reset-sweep`` (APB reset after short core resets); run
       ``reset_handshake`` (APB reset 0 to 24 cycles after a one-cycle core
       reset)
   * - RST-04
     - A pulse of one clk period whose edges fall in the first flop's setup
       window can be missed, while the text claimed any length from one clk
       cycle on.
     - Medium
     - Section 8.1 states that a pulse shorter than two clk cycles can be
       missed, and then resets nothing and affects no access. Every reset
       that the synchronizer takes, one cycle or longer, is handled.
     - ``make apb-reset-sweep`` (lengths from 1 cycle, at every phase);
       simulation has no metastability, so the missed pulse is covered by
       reasoning only
   * - RST-05
     - Two short resets: the answer to the first one's request arrives during
       the second, and a core that stops holding on it would service a write
       taken after the second reset.
     - Medium
     - The core side holds until the answer to the request raised for this
       reset arrives. A reset during a running handshake raises a new request
       once that one has ended (section 8.1).
     - ``make apb-reset-sweep`` (two resets close together); run
       ``reset_handshake`` (a write between two one-cycle resets 2 to 22
       cycles apart)
   * - RST-06
     - STATUS bit 0 need not rise for a short reset, while accesses still end
       with apb_pslverr until the APB side leaves reset, so software that
       writes ARBITRATION once STATUS reads 0 can lose the write.
     - Medium
     - Sections 7.5 and 8.1 tell software to repeat an access that ends with
       apb_pslverr. No status bit was added.
     - ``make apb-reset-sweep`` (first access after each reset); the repeat
       is software's
   * - RST-07
     - If an APB reset cleared the request toggle before the core cleared its
       acknowledgement, the last completed access, such as a SNAPSHOT write,
       would be serviced again. A ``presetn`` pulse seen on one pclk edge
       launches the cleared toggle and the released reset on the same edge,
       through synchronizers of their own, so the core can stop holding one
       clk cycle before it sees the cleared toggle.
     - High
     - After an APB reset the core side services nothing until it has seen
       the cleared request toggle, whichever crosses first (section 8.2).
     - ``make apb-reset-sweep`` (run with the request synchronizer resolving
       one cycle late); its bad input ``g875_reset_no_stale_hold.patch``
       fails in 160 one-edge APB reset cases
   * - RST-08
     - An access taken within a clk cycle after rst_n falls can reach the
       core ahead of the synchronized reset and be serviced normally, while
       the table said it ends with apb_pslverr.
     - Low
     - The table's third row starts two clk cycles after rst_n falls; an
       access taken earlier ends as the first or the third row gives, and the
       registers hold their reset values either way. Section 8.2 refers to
       section 8.1.
     - ``make apb-reset-sweep`` (accesses taken around the fall of rst_n)
   * - RST-09
     - The text did not say when the APB side lowers its answer, on which the
       bound of twelve pclk edges depends.
     - Low
     - Section 8.1 step 2: the answer falls on the first edge that sees the
       request low.
     - ``make apb-reset-sweep`` (first access on the twelfth edge after close
       resets)
   * - RST-17
     - With both toggles at 1, a ``presetn`` pulse seen on one pclk edge
       clears the request toggle one edge before the APB side leaves reset,
       and the cleared acknowledgement returns two edges after that. The
       first access, set up on the first edge out of reset, found the
       toggles out of phase and ended with ``apb_pslverr``, and in A0, B0 and
       C0 it is never started, so ``apb_pready`` never rises.
     - High
     - An access that finds the toggles out of phase in its setup phase waits
       in its access phase and starts on the first edge on which they agree
       (sections 8.2 and 9.1). A0, B0 and C0 keep the fault (integration
       notes, section 3).
     - ``make apb-reset-sweep`` (family ``apb_edge``, 320 cases); its bad
       input ``g875_reset_setup_only.patch`` fails in 80 cases
   * - RST-18
     - Toggles at 1/1, a read taken so that the request toggle goes to 0,
       and a one-cycle core reset just after. The core reset cleared the
       acknowledgement to 0, and with the flush synchronizer resolving one
       pclk cycle late the APB side read that as the read's acknowledgement,
       so the read completed without ``apb_pslverr`` with old data and was
       never serviced.
     - High
     - The core reset holds the acknowledgement toggle, which is cleared
       when the handshake's answer arrives, after the APB side has ended the
       access, and the core services nothing during its synchronized reset
       (section 8.1).
     - ``make apb-reset-sweep`` (run with the flush synchronizer late); its
       bad input ``g875_reset_acknowledge_cleared.patch``
   * - RST-19
     - A core reset of one clk cycle within an APB reset as the core side
       sees it. The APB reset cancelled the wanted handshake, a write taken on
       the first edge out of the APB reset was serviced, and STATUS bit 0 then
       cleared the request toggle, so the write was serviced again although
       it ended with ``apb_pslverr``.
     - High
     - A wanted handshake survives the APB reset and runs once the APB reset
       has ended and the answer has fallen (sections 8.1 and 8.2).
     - ``make apb-reset-sweep`` (family ``inside``, 270 cases); its bad input
       ``g875_reset_wanted_cleared.patch``
   * - RST-20
     - A one-edge APB reset that the master does not see, while it keeps a
       transfer going: the APB side took the access phase again and started
       an access that the core had already serviced. A pulse that the block
       misses while the master drops its transfer gives the master that
       transfer's response in its next one.
     - Medium
     - Only an access deferred in its setup phase is taken in its access
       phase, and any other access phase with no response ends with
       ``apb_pslverr``. Section 8.2 requires the master to see the same APB
       resets, and the integration notes give two pclk cycles as the
       shortest pulse that both always see.
     - ``make apb-reset-sweep`` (family ``blind``, 40 cases); its bad input
       ``g875_reset_access_retaken.patch``. The missed pulse is not
       simulated
   * - RST-21
     - Close core resets with synchronizers resolving late: an access taken
       on the sixth edge after a reset ended with ``apb_pslverr``, while the
       text gave the fifth for resets eight pclk cycles apart.
     - Medium
     - Section 8.1 gives the bounds with on-time synchronizers and one edge
       later with a late one (sixth and thirteenth, seventh where an APB
       reset overlaps).
     - ``make apb-reset-sweep`` (runs with the flush synchronizer and every
       synchronizer late, checked against those bounds)
   * - RST-10 to RST-16
     - Cases that held: single resets of 1 cycle to 80 ns and 200 cycles at
       every phase and both periods (first normal access by the fifth edge);
       the eight-pclk condition; two to four short resets (worst the tenth
       edge against twelve); an APB reset overlapping a core reset in both
       orders; STATUS bit 0's latency; an APB reset alone; the ARBITRATION
       window of section 7.5 at 1,142 ps.
     - None
     - None needed.
     - ``make apb-reset-sweep``; runs ``core_reset``, ``apb_reset`` and
       ``arbitration_bits``
