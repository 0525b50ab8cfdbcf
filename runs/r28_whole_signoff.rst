.. ===========================================================================
.. r28_whole_signoff.rst : whole sign-off of release 2.0
.. ===========================================================================

=============================================================================
Run r28: whole sign-off of the three steppings and the 875 MHz grade, 4eb2648
=============================================================================

1 Run
=====

``make signoff`` ran on a clean clone of commit 4eb2648 with an empty build
folder on a machine of 15 cores and 47 GB. For its first five minutes a
continuous-integration test of the previous commit ended its last early
sign-off beside it; from then on nothing else ran, and no release run
overlapped its sign-offs. Commit 4eb2648
has the build inputs of a061821 (runs r26 and r27) and adds the grade's
bench with the exact service prediction to the grade's own checks
(``make g875-bench-service`` and its faults). The run made the C0 sources
and the libraries, then laid out the grade from synthesis to GDS on 8
threads, signed it off on 4 threads and ran its own checks, beside A0's
layout, sign-off on 8 threads and own checks. It then ran the B0 ECO stages
on A0's routed block, and B0's sign-off and own checks beside the C0 ECO
stage, C0's sign-off and own checks, each sign-off on 7 threads. It took
128 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF PASS bachata_ifu_c0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF OPEN bachata_ifu_875 (not signed off): 25 passed; open: bench,
                coverage, mutants, gatesim; not applicable: frozen, antenna,
                rebuilt, levels, faults
   A0 layout 0, A0 sign-off 0, A0 checks 0, B0 ECO 0, B0 sign-off 0,
   B0 checks 0, C0 ECO 0, C0 sign-off 0, C0 checks 0, grade layout 0,
   grade sign-off 0, grade checks 0
   make exit 0

All four verdicts include the record check against ``runs/signoff.csv``.
The grade is open, not failed: its four open items are those of
``signoff/pending``, all from the locked C0 testbench at 1,142 ps, and the
command exits 0 on an open verdict.

2 Layouts against release 1.2 and the grade's record
=====================================================

The final DEF of each stepping equals that of run r25, the whole run of
release 1.2's build inputs (commit 40d8051), at the same thread counts,
and the grade's equals layout p875-7's, on which its rows of
``runs/signoff.csv`` were recorded.

============== ================================== ==================================
Layout         r25 final DEF, MD5                 r28 final DEF, MD5
============== ================================== ==================================
A0             00c30828bd9178f7ed209a7431252460   00c30828bd9178f7ed209a7431252460
B0             e557ac590c039d1c8de9f2418807cdd2   e557ac590c039d1c8de9f2418807cdd2
C0             cdbb7247ffc007ef1430917022fa5e0b   cdbb7247ffc007ef1430917022fa5e0b
Grade          p875-7: ca12ca9b8770844f40f8cd8e   ca12ca9b8770844f40f8cd8eee56105d
               ee56105d
============== ================================== ==================================

The GDS files differ in their header's date alone and were not compared
further. The layout picture of the grade is that of p875-7
(``runs/images/p875_7_route_small.png``), whose DEF this is.

3 Figures
=========

Sign-off's figures of this run are listed in the following table; the
arbitrate stage is the flow's timer's, from the same layouts.

=================================== ================ ================ ================ ================
Figure                              A0               B0               C0               Grade
=================================== ================ ================ ================ ================
Period                              1,250 ps         1,250 ps         1,250 ps         1,142 ps
Setup at SS                         +71.6 ps         +53.2 ps         +48.6 ps         +31.0 ps
Hold at FF                          +17.0 ps         +17.0 ps         +17.0 ps         +17.0 ps
Arbitrate stage, flow's timer       233.0 ps         108.7 ps         83.0 ps          197.8 ps
Power at the workload, TT           121.6 mW         121.6 mW         121.6 mW         133.2 mW
Wire length                         707,350 um       708,220 um       709,600 um       703,390 um
Synthesized cells                   23,255           23,075           23,106           23,404
Placed cells                        40,438           40,438           40,438           38,162
=================================== ================ ================ ================ ================

4 Own checks
============

Every own check of the four levels passed, each run to its end:

- A0, B0, C0: 16 of 16 chains shift (8,777 flops), no control output
  unknown after reset, SLVT 0%, spares 3.39% with 18.81 um of reach,
  93 spare flops on working leaves and chains, utilization 45.86%, no
  shape on a reserved M7 track, the clock reports; B0's and C0's layer
  comparisons against A0, C0's wiring comparison against B0, the own
  equivalence proofs of B0 and C0 with their bad inputs (which failed as
  they must), and C0's spare capacity.
- The grade: 16 of 16 chains shift (8,773 flops), no control output
  unknown after reset, SLVT 6.41% of 38,162 cells, spares 3.49% with
  18.72 um of reach and 84 spare flops on working leaves and chains,
  utilization 45.90%, no shape on a reserved M7 track, the clock report,
  the hold cells by class, the spare capacity, the hand-off views
  (GDS, LEF, netlist, Liberty and SPEF at SS and FF, func and shift SDC)
  with their bad input failing on each of its five items, and the bench
  with the exact service prediction: 31 of 31 runs at 1,142 ps, and 8 of
  8 C0 faults caught.

The grade's views were written a corner to a session: the fast view's
clock to ``c0_pkt_valid`` at 10 fF is 380.5 ps against the slow view's
756.1 ps.

5 Release runs
==============

``signoff run --release`` then ran on this build for each level, at most
three at a time and none beside the whole run's sign-offs: A0 and B0 on 6
threads each once all four sign-offs of the run had ended, C0 on 4
threads when the run's last own checks had ended, and the grade on 6
threads when A0's release run had ended.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults                       (35 minutes)
   SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable: antenna,
                rebuilt, levels, faults                       (40 minutes)
   SIGNOFF PASS bachata_ifu_c0: 30 passed; not applicable: antenna,
                rebuilt, levels, faults                       (75 minutes)
   SIGNOFF FAIL bachata_ifu_875 (not signed off): 25 passed; failed:
                bench, coverage, mutants, gatesim; not applicable: frozen,
                antenna, rebuilt, levels, faults              (50 minutes)

A release run accepts no open item, so the grade's four open items fail
there. Their cause is the one of ``signoff/pending``, and the sign-off
command's own lines give it:

.. code-block:: text

   fail run/test=arbitration_bits,period_ns=1.142: BENCH FAIL
        test=arbitration_bits errors=9 cycle=17675, after: ERROR cycle 3427:
        bench: ARBITRATION write serviced in cycle 3389, expected 3390
   fail final/test=core_reset,arbitration=0,period_ns=1.142: fails from
        seed1, seed2, ones: BENCH FAIL test=core_reset errors=1 cycle=8005,
        after: ERROR cycle 2910: MODE read 00000005, expected 6

The grade's other 25 checks pass in the release run as in the whole run.
Release 2.0 is therefore commit 4eb2648, with A0, B0 and C0 signed off and
the 875 MHz grade not signed off.
