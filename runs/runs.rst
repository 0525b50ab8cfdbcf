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

===== ========================= ============= ===== ===== ===== ======== ===== ====== ========
Run   Inputs                    Stage reached WNS   TNS   Hold  Overflow DRC   Cells  Area um2
===== ========================= ============= ===== ===== ===== ======== ===== ====== ========
p1    depth 4, flow 129d78a     placement     +22.0 0     ..    ..       ..    25,870 ..
r1    depth 4, flow 660c86e     GDS           +97.3 0     +3.8  1,165    0     37,412 31,394
r2    depth 6, flow b0e2020     GDS           +62.5 0     +9.7  4        0     42,584 32,258
r3    depth 6, flow b0e2020     sign-off      +62.5 0     +9.7  4        780   42,584 32,258
r4    depth 6, flow 010d046     drc, clocks   +75.1 0     +11.8 ..       0     ..     ..
r5    RTL 25ca3a3, flow c4bb3e1 sign-off part +55.8 0     +9.9  ..       0     ..     ..
r6    RTL 25ca3a3, flow f4962c9 sign-off pass +56.8 0     +2.5  2        0     42,616 32,278
r7a   as r6, spare leaves       clocks fail   +69.5 0     +15.5 ..       ..    ..     ..
r7b   as r7a, 3 spares a leaf   clocks fail   +71.7 0     +15.3 ..       ..    ..     ..
===== ========================= ============= ===== ===== ===== ======== ===== ====== ========

The WNS and hold of r1 to r4, r6 and r7 are sign-off's figures on parasitics
that it extracted itself, and those of r5 the flow's. The DRC column gives the router's violations for r1 and r2,
where the sign-off deck was not run, and the deck's judged markers for r3,
whose router count was 0. p1 is timed with ideal clocks. Figures that involve the
SRAM macros rest on their typical-only timing views and are estimates.
