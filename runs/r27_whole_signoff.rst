.. ===========================================================================
.. r27_whole_signoff.rst : second whole sign-off of the release 2.0 inputs
.. ===========================================================================

==============================================================================
Run r27: whole sign-off of the three steppings and the 875 MHz grade, a061821
==============================================================================

1 Run
=====

``make signoff`` ran again on a clean clone of commit a061821 with an
empty build folder and about 100 GB free, after run r26 had lost its end
to a full disk (record r26_whole_signoff). The grade's ``--release`` run on
run r26's build ran beside it. It took 97 minutes and failed (make: Error 137): B0's
sign-off was killed by the kernel's out-of-memory handler (exit 137), while
B0's and C0's sign-offs, the grade's checks and the grade's release run
shared the machine's 47 GB.

.. code-block:: text

   SIGNOFF PASS bachata_ifu: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS bachata_ifu_c0: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF OPEN bachata_ifu_875 (not signed off): 25 passed; open: bench,
                coverage, mutants, gatesim
   A0 layout 0, A0 sign-off 0, A0 checks 0, B0 ECO 0, B0 sign-off 137,
   B0 checks 0, C0 ECO 0, C0 sign-off 0, C0 checks 0, grade layout 0,
   grade sign-off 0, grade checks 0
   Out of memory: Killed process 21565 (python3) total-vm:10765708kB,
   anon-rss:6451856kB

The run is therefore not the release's clean run either. B0's sign-off
passed in run r26 on a byte-identical layout, and every other item of
this run ended as the release needs. The release run of a later whole run
must not overlap its sign-offs.

2 Layouts
=========

The final DEFs of A0, B0 and C0 are byte-identical to run r25's, and the
grade's to run r26's and to layout p875-7's, on which its rows of
``runs/signoff.csv`` were recorded.

3 Own checks
============

Every own check passed on all four levels. For the grade this includes
the views of ``make views-875``, which the full disk had stopped in run
r26, and their bad input, which failed as it must.
