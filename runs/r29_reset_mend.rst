.. ===========================================================================
.. r29_reset_mend.rst : run r29, the register file's reset mend
.. ===========================================================================

====================================================
Run r29: the register file's reset mend, all levels
====================================================

1 Build
=======

Run r29 is the set of runs on one build folder, made from an empty folder
on this machine: A0 to GDS, B0's and C0's ECO stages, the grade and D0 from
the commits named below. A0's, B0's and C0's final DEFs equal run r28's
byte for byte, as the steppings' inputs did not change.

============ ================================ ==================================
Level        Final DEF, md5                   Made from
============ ================================ ==================================
A0           00c30828bd9178f7ed209a7431252460 ``make final-def``, commit 0e170ae's inputs
B0           e557ac590c039d1c8de9f2418807cdd2 ``make b0-eco``
C0           cdbb7247ffc007ef1430917022fa5e0b ``make c0-eco``
Grade        e14b6f5ccd5a178db8a3e99c8d06066c ``make g875-final-def``, layout p875-19
D0           8e523ebf342d3be3b04b360306d48b49 ``make d0-eco``, commit 076f41b's inputs
============ ================================ ==================================

2 Faults and mend
=================

Three faults of the register handshake were reported against every level.
An APB reset that the synchronizer sees on one pclk edge, with both toggles
at 1, cleared the request toggle one edge before the cleared acknowledgement
returned, so the first access on the first edge out of reset never started
in A0, B0 and C0 and ended with ``apb_pslverr`` in the grade. A core reset
shorter than one pclk cycle let the steppings service the last write again
and then leave the next access without ``apb_pready``. A read serviced just
before a core reset returned 0 in the steppings. The cause is one: each
side's reset clears its own toggle, and the other side learns of it through
a synchronizer of its own, so a short reset of either side can end before
the toggles agree again.

The mend is ``eco/d0_rtl.patch`` on C0's register file, which the grade's
RTL and the D0 stepping take. It was written in two steps. The first
(commit 89929f0) started a deferred access in its access phase and held the
core's service after an APB reset until the cleared request toggle arrived.
A review of its text and RTL by a reviewer with no part in it, who also
modelled synchronizers that resolve a cycle late, found three more faults
(review rows RST-18 to RST-20) and a bound that did not hold (RST-21), and
the second step (commit 27b94b9) fixed them: the acknowledgement is cleared
by the handshake's answer, a core reset within an APB reset keeps its
handshake, and an access phase whose setup phase was not taken ends with
``apb_pslverr``. The register file gains 10 registers over C0 (8,699
against 8,689 in the grade's synthesis).

3 Reset sweep
=============

The sweep (``tests/apb_reset_sweep.sv``) gained five families: ``apb_edge``
(the first case), ``short`` (the second), ``read_before`` (the third, reads
set up 5 to 25 ns before ``rst_n`` falls), ``inside`` (core resets within
an APB reset) and ``blind`` (APB resets that the master does not see).
Runs with ``+late_sync`` hold a synchronizer's first stage at its old value
for one edge after each change. The results on this build, commit
3f8a3ae's sweep, are listed in the following table, with the rule breaks
of the new families (a rule break is one broken rule in one case).

================ ========= =========== ======== ======= ============ ====== ======= ========================
Level            Run       Verdict     apb_edge short   read_before  inside blind   Time
================ ========= =========== ======== ======= ============ ====== ======= ========================
Grade RTL        1.142 ns  PASS        0        0       0            0      0       11 s
Grade RTL        1.25 ns   PASS        0        0       0            0      0       10 s
Grade RTL        late      PASS        0        0       0            0      0       11 to 15 s, three runs
Grade netlist    1.142 ns  PASS        ..       ..      ..           ..     ..      101 s (p875-19)
Grade netlist    1.25 ns   PASS        ..       ..      ..           ..     ..      96 s
D0 netlist       1.142 ns  PASS        ..       ..      ..           ..     ..      133 s
D0 netlist       1.25 ns   PASS        ..       ..      ..           ..     ..      87 s
A0 RTL           1.25 ns   FAIL (11)   80       960     115          99     46      10 s
B0 RTL           1.25 ns   FAIL (11)   80       960     115          99     46      10 s
C0 RTL           1.142 ns  FAIL (10)   80       1,040   118          95     46      12 s
C0 RTL           1.25 ns   FAIL (11)   80       921     115          99     46      12 s
A0 netlist       1.25 ns   FAIL (7)    80       202     115          19     46      86 s
B0 netlist       1.25 ns   FAIL (7)    80       202     115          19     46      84 s
C0 netlist       1.142 ns  FAIL (6)    80       184     118          17     46      119 s
C0 netlist       1.25 ns   FAIL (7)    80       163     115          19     46      94 s
================ ========= =========== ======== ======= ============ ====== ======= ========================

D0's RTL is the grade's, file for file. The netlist runs check at the
ports only, and the figure in brackets is the number of rules broken. In every stepping all 80 ``apb_edge`` cases with
both toggles at 1 and a one-edge reset hang, and none of the others.

Each of the sweep's six bad inputs (``make apb-reset-sweep-bad``) was
caught by rules that the grade keeps in the same kind of run:

=================================== ========== =====================================================
Bad input                           Run        Rules the grade keeps and the bad input breaks
=================================== ========== =====================================================
``g875_reset_old_handshake``        normal     access serviced twice, after a core reset, after it
                                               ended; register not at its reset value (7 rules)
``g875_reset_setup_only``           normal     access after a one-edge APB reset ended with
                                               apb_pslverr (80 cases), and 3 more
``g875_reset_no_stale_hold``        request    access serviced after it ended, serviced twice
                                    late
``g875_reset_acknowledge_cleared``  flush late completed access not serviced once, and 2 more
``g875_reset_wanted_cleared``       normal     access serviced twice (family ``inside``), and 2 more
``g875_reset_access_retaken``       normal     access serviced twice (family ``blind``)
=================================== ========== =====================================================

4 Grade
=======

The grade was laid out again with the mended RTL (layouts p875-18 and
p875-19, ``g875_grade.rst``, sections 8 and 9). Its testbench, the C0
bench's 31 runs and run ``reset_handshake``, passed 32 of 32 at 1,142 ps on
commit 27b94b9's sources. The mutants of that sign-off left survivor 26 in
the new access-phase start, and run ``reset_handshake`` gained four
one-edge APB resets that catch it (commit 3f8a3ae). Survivor 93 of the
release run (``flush_wanted`` never set) is caught by the same run: on
commit 3f8a3ae's sources with that mutant, run ``reset_handshake`` fails
with MODE reading 0x5 after two core resets 17 cycles apart.

5 D0 and the sign-off of each level
===================================

D0 is built by one ECO stage on C0's routed block (record ``d0_eco.rst``).
The verdicts of this run are listed in the following table.

============ ================================================ ===============================
Level        Sign-off                                         Release run
============ ================================================ ===============================
A0, B0, C0   not run again; final DEFs equal r28's, which     r28's stand
             passed
Grade        SIGNOFF PASS, 28 checks (``--record``), setup    SIGNOFF PASS, 29 checks,
             +41.6 ps, hold +16.8 ps                          record included
D0           SIGNOFF PASS, 29 checks (``--record``), setup    SIGNOFF PASS, 30 checks,
             +46.4 ps, hold +16.8 ps                          record included
============ ================================================ ===============================

The release runs ended as follows.

.. code-block:: text

   signoff run signoff/bachata_ifu_875.toml --release -j 6   (p875-19, 3f8a3ae)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bachata_ifu_875: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   signoff run signoff/bachata_ifu_d0.toml --release -j 8    (D0, 076f41b)
   SIGNOFF PASS bachata_ifu_d0: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

D0's picture is ``images/r29_d0_area.png`` (the ECO area) and
``images/r29_d0_route_small.png``, the grade's
``images/p875_19_route_small.png``. Local clean-clone runs of ``.ci/run``
passed on commit 076f41b in 2,123 s and on commit da1a07b in 2,067 s
(``steppings 0, grade 0``).

6 Four-state check
==================

The four-state check now samples ``bp_kill_valid`` with the other valid and
ready outputs. On A0's synthesized netlist it passes (400 core and 50 APB
samples, none unknown), and on the new bad input, which holds
``bp_kill_valid``'s register at its start value, it fails with 400 unknown
samples, where the previous harness passed the same netlist.

7 Not checked
=============

The clean whole run of all levels (``make signoff``) was not made on this
commit. A0's, B0's and C0's sign-off was not run again, since their final
DEFs equal run r28's, which passed. A ``presetn`` pulse that the block's
synchronizer misses while the master drops its transfer is not simulated.
