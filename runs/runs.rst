.. ===========================================================================
.. runs.rst : table of the layout runs
.. ===========================================================================

==============
Run table
==============

Every run that decided something is listed in the following table, with a
record of its own beside this file. Setup is at the slow corner and hold at
the fast corner, both in ps. Area includes the 24 macros. The sign-off's
own figures for the latest run are kept in ``signoff.csv``, written by the
command.

======= ========================= ============= ===== ===== ===== ======== ===== ====== ========
Run     Inputs                    Stage reached WNS   TNS   Hold  Overflow DRC   Cells  Area um2
======= ========================= ============= ===== ===== ===== ======== ===== ====== ========
p1      depth 4, flow 129d78a     placement     +22.0 0     ..    ..       ..    25,870 ..
r1      depth 4, flow 660c86e     GDS           +97.3 0     +3.8  1,165    0     37,412 31,394
r2      depth 6, flow b0e2020     GDS           +62.5 0     +9.7  4        0     42,584 32,258
r3      depth 6, flow b0e2020     sign-off      +62.5 0     +9.7  4        780   42,584 32,258
r4      depth 6, flow 010d046     drc, clocks   +75.1 0     +11.8 ..       0     ..     ..
r5      RTL 25ca3a3, flow c4bb3e1 sign-off part +55.8 0     +9.9  ..       0     ..     ..
r6      RTL 25ca3a3, flow f4962c9 sign-off pass +56.8 0     +2.5  2        0     42,616 32,278
r7a     as r6, spare leaves       clocks fail   +69.5 0     +15.5 ..       ..    ..     ..
r7b     as r7a, 3 spares a leaf   clocks fail   +71.7 0     +15.3 ..       ..    ..     ..
r8      spares near registers     clocks pass   +68.5 0     +2.0  5        0     42,001 ..
r11     leaf scan order, routed   electrical    +77.6 0     +16.4 5        0     40,971 ..
        hold repair                fail
r13     SRAM leaf beside its pin  clocks pass   +57.6 0     +15.8 5        0     43,848 ..
r14     SRAM arrival bound, wider electrical    +85.6 0     +17.0 4        0     39,408 ..
        channels                   fail
r16     channel foot keep-out     clocks fail   +70.4 0     +16.5 1        0     42,254 ..
r18     r16, slew repair routed   clocks fail   ..    ..    ..    1        0     42,022 ..
r21     r14, 10% slew margin      sign-off part +71.6 0     +17.0 5        0     40,438 ..
r22     r21, port net renamed     sign-off part +71.6 0     +17.0 5        0     40,438 ..
r23     whole run, b211d03, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r23     the same, B0 by ECO       sign-off      +71.6 0     +17.0 ..       0     40,438 31,674
r24     whole run, 71a3daa, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r24     the same, B0 by ECO       sign-off      +53.2 0     +17.0 ..       0     40,438 31,674
r25     whole run, 40d8051, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r25     the same, B0 by ECO       sign-off      +53.2 0     +17.0 ..       0     40,438 31,674
r25     the same, C0 by ECO       sign-off      +48.6 0     +17.0 ..       0     40,438 31,674
p875-1  grade, first layout       global route  +37.2 0     +5.5  8        ..    ..     ..
p875-2  grade, M7 reserve 0       global route  +14.5 0     +5.7  2        ..    ..     ..
p875-3  grade, channel foot       clocks fail   +57.6 0     +17.2 0        0     44,913 ..
p875-4  grade, flops keep Vt      fill fail     ..    ..    ..    2        0     ..     ..
p875-5  grade, fillers by Vt      clocks pass   +37.9 0     +17.1 2        0     44,015 ..
p875-6  grade, scan hops by INV   electrical    +4.2  0     +17.7 0        0     38,167 ..
                                  fail
p875-7  grade, routed slew repair sign-off open +31.0 0     +17.0 0        0     38,162 31,513
r26     whole run, a061821, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r26     the same, B0 and C0       sign-off      +53.2 0     +17.0 ..       0     40,438 31,674
                                                +48.6
r26     the same, the grade       sign-off open +31.0 0     +17.0 0        0     38,162 31,513
r27     whole run, a061821, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r27     the same, B0 and C0       C0 sign-off,  +48.6 0     +17.0 ..       0     40,438 31,674
                                  B0 killed
r27     the same, the grade       sign-off open +31.0 0     +17.0 0        0     38,162 31,513
r28     whole run, 4eb2648, A0    sign-off      +71.6 0     +17.0 5        0     40,438 31,674
r28     the same, B0 and C0       sign-off      +53.2 0     +17.0 ..       0     40,438 31,674
                                                +48.6
r28     the same, the grade       sign-off open +31.0 0     +17.0 0        0     38,162 31,513
p875-8  grade, handshake RTL      sign-off      +51.4 0     +17.0 2        0     ..     ..
p875-10 grade, hold chains moved  slack; own    +51.4 0     +17.0 2        0     ..     ..
                                  clocks fail
p875-12 grade, read data kept     routed        +41.8 0     +17.6 2        0     ..     ..
p875-17 grade, feeds and spare    sign-off      +33.4 0     +17.1 0        0     37,651 31,490
        leaves, kept              pass with
                                  --record
p875-18 grade, D0 RTL step 1      sign-off part +47.0 0     +12.9 1        0     ..     ..
p875-19 grade, D0 RTL, kept       sign-off pass +41.6 0     +16.8 1        0     37,908 ..
                                  (--release)
r29     D0 by ECO on C0, 076f41b  sign-off pass +46.4 0     +16.8 ..       0     40,438 ..
======= ========================= ============= ===== ===== ===== ======== ===== ====== ========

The WNS and hold of r1 to r4, r6 to r8, r11, r13, r14, r16 and r21 are
sign-off's figures on parasitics that it extracted itself (for r8 to r21
from its clocks, slack and electrical checks alone), and those of r5 the
flow's. Runs r9, r10, r12, r15, r17, r19 and r20 were judged on the flow's
own report and are described in the records r21_spare_flops, r21_clock_leaves,
r21_hold and r21_congestion. Cells of r8 to r24 are the routed DEF's
instances without taps and fill. r22 was judged by sign-off's structure,
equiv, rtl, clocks, slack and electrical checks, and r23 is the whole run of
both steppings (record r23_whole_signoff), r24 that of release 1.1 (record
r24_whole_signoff), whose A0 layout equals r23's without the placement
keep-outs, and r25 that of release 1.2 (record r25_whole_signoff), whose A0
and B0 layouts equal r24's and which adds C0 (record c0_eco); B0 and C0
start detailed routing only
for their own nets, so they have no overflow figure of their own. The DRC column gives the router's violations for r1 and r2,
where the sign-off deck was not run, and the deck's judged markers for r3,
whose router count was 0. p1 is timed with ideal clocks. Figures that involve the
SRAM macros rest on their typical-only timing views and are estimates.

The runs p875-1 to p875-7 are layouts of the 875 MHz grade at 1,142 ps
(record g875_grade). Their WNS and hold are the flow's own at the last
stage reached, and those of p875-7 sign-off's. Their overflow is that of
the last global route, at the kit's M7 reserve for p875-1 and with M7's
reserve dropped from p875-2 on; at the kit's reserve p875-7 ends 4 tracks
over. Their cells are counted as the SLVT check counts them.
Run r26 is the first whole run of the four levels on commit a061821
(record r26_whole_signoff); the disk filled near its end, so its grade
views check and exit code were lost, and it is not the release's clean
run.
Run r27 repeated it on the same commit (record r27_whole_signoff): its
layouts equal r26's, A0 and C0 passed and the grade was open as before,
and B0's sign-off was killed for want of memory.
Run r28 is the whole run of release 2.0, commit 4eb2648, with no
release run beside it (record r28_whole_signoff): A0, B0 and C0 pass, the grade is
open, every own check passes, and all four layouts equal r26's; the
--release runs followed it.
The runs p875-8 to p875-17 are layouts of the grade with its own RTL
(record g875_grade, section 5); their WNS and hold are sign-off's for
p875-8, p875-10 and p875-17 and the flow's for p875-12, and their overflow
is at the grade's measure. p875-17 was made in a development build of
commit 9351c17's inputs; its sign-off failed only the record check, whose
recorded figures were p875-7's, and passed when run with --record.
p875-18 and p875-19 are the grade on D0's register file (record
g875_grade, sections 8 and 9); p875-18's figures are the flow's, its
sign-off was stopped when the RTL changed, and p875-19's are sign-off's.
Run r29 is the set of runs of the register file's reset mend on one build
folder (record r29_reset_mend): A0, B0 and C0 rebuilt byte-identically to
r28, the grade's p875-19 and D0's ECO stage (record d0_eco), whose row
gives D0's sign-off figures.

