.. ===========================================================================
.. r26_whole_signoff.rst : first whole sign-off of the release 2.0 inputs
.. ===========================================================================

=============================================================================
Run r26: whole sign-off of the three steppings and the 875 MHz grade, a061821
=============================================================================

1 Run
=====

``make signoff`` ran on a clean clone of commit a061821 with an empty build
folder. It made the C0 sources and the libraries, then laid out the 875 MHz
grade from synthesis to GDS on 8 threads, ran the sign-off command on it on
4 threads and its own checks, beside A0's layout, sign-off and own checks.
It then ran the B0 ECO stages on A0's routed block, and B0's sign-off and
own checks beside the C0 ECO stage, C0's sign-off and own checks, each
sign-off on 7 threads. Near its end, with the --release runs of A0, B0, C0
and the grade started beside it on the same build, the disk filled: the
grade's views check and its bad input could not write their files, the
grade's side wrote an empty exit file, and the run's last line could not
compute its exit code. The run is therefore not the clean run of the
release; run r27 repeats it from an empty build folder (record
r27_whole_signoff). What the run did finish is recorded here.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bachata_ifu_b0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF PASS bachata_ifu_c0: 30 passed (C0 side exit file: 0 0 0)
   SIGNOFF OPEN bachata_ifu_875 (not signed off): 25 passed; open: bench,
                coverage, mutants, gatesim
   views-check exited 2 on the bad views, not 1
   /bin/bash: line 4: echo: write error: No space left on device
   bash: exit: : numeric argument required

The first attempt of this run, on commit 7ec47a1, lost the grade's side at
its start: its synthesis and A0's unpacked the same Liberty files at once,
one move failed, and the grade's sign-off found no netlist. It was stopped,
the shared inputs are now made before the sides start (commit a061821),
and the run was started again from an empty build folder.

All four verdicts include the record check against ``runs/signoff.csv``.
The grade's rows were written with ``--record`` on a development build of
the same sources and settings (layout p875-7, record g875_grade), whose
final DEF this run's equals byte for byte.

2 Steppings against release 1.2
===============================

Release 2.0 changed four scripts that A0 also runs: ``flow/outline.tcl``
(a named core size), ``flow/global_route_start.tcl`` (an M7 reserve),
``flow/scan_restitch.tcl`` (scan hops through inverter pairs) and
``flow/detail_route_done.tcl`` (a routed slew repair). A0 sets none of
these, and the layout stages that read them were run again. The final DEF
of each stepping equals that of run r25, the whole run of release 1.2's
build inputs (commit 40d8051), at the same thread counts.

============== ================================== ==================================
Layout         r25 final DEF, MD5                 r26 final DEF, MD5
============== ================================== ==================================
A0             00c30828bd9178f7ed209a7431252460   00c30828bd9178f7ed209a7431252460
B0             e557ac590c039d1c8de9f2418807cdd2   e557ac590c039d1c8de9f2418807cdd2
C0             cdbb7247ffc007ef1430917022fa5e0b   cdbb7247ffc007ef1430917022fa5e0b
Grade          p875-7: ca12ca9b8770844f40f8cd8e   ca12ca9b8770844f40f8cd8eee56105d
               ee56105d
============== ================================== ==================================

The GDS files differ in their header's date alone and were not compared
further.

3 Figures
=========

The main figures of the four levels are listed in the following table.
Sign-off's figures come from this run; the arbitrate stage is the flow's
timer's.

=================================== ================ ================ ================ ================
Figure                              A0               B0               C0               Grade
=================================== ================ ================ ================ ================
Period                              1,250 ps         1,250 ps         1,250 ps         1,142 ps
Setup at SS                         +71.6 ps         +53.2 ps         +48.6 ps         +31.0 ps
Hold at FF                          +17.0 ps         +17.0 ps         +17.0 ps         +17.0 ps
Arbitrate stage, flow's timer       233.0 ps         108.7 ps         83.0 ps          197.8 ps
Power at the workload, TT           121.6 mW         121.6 mW         121.6 mW         133.2 mW
Leakage, TT                         3.10 mW          3.10 mW          3.10 mW          3.13 mW
Static IR drop, worst rail          0.67%            0.67%            0.67%            0.70%
Wire length                         707,353 um       708,219 um       709,598 um       703,394 um
Synthesized cells                   23,255           23,075           23,106           23,404
Placed cells                        40,438           40,438           40,438           38,162
=================================== ================ ================ ================ ================

The own checks' summaries passed on all four levels: 16 of 16 chains
shift (8,777 flops in the steppings, 8,773 in the grade), no control
output is unknown after reset, SLVT 0% in the steppings and 6.41% in the
grade, spares and their reach, utilization (45.86% and 45.90%) and the
reserved M7 tracks. B0's and C0's layer comparisons, C0's wiring
comparison and both own equivalence jobs gave their results of run r25,
with their bad inputs failing. The grade's views check and its bad input
failed on the full disk and are not counted; run r27 repeats them.

4 Release runs
==============

``signoff run --release`` of A0 on this build gave SIGNOFF PASS (29
checks) in 51 minutes. Those of B0, C0 and the grade were stopped when the
disk filled and are not counted. The grade's was run again on this build
after space was freed, and gave SIGNOFF FAIL, since a release run accepts
no open item: 25 checks pass, and the bench, coverage, mutants and
gate-level simulation fail as in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF FAIL bachata_ifu_875 (not signed off): 25 passed; failed:
                bench, coverage, mutants, gatesim; not applicable: frozen,
                antenna, rebuilt, levels, faults
