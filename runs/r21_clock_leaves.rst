.. ===========================================================================
.. r21_clock_leaves.rst : port-register spread and SRAM clock slew
.. ===========================================================================

==================================================
Runs r8 to r21: port registers and SRAM clock pins
==================================================

1 Failing lines
===============

Two of the block's own clock checks failed on run r6. The clock report
then timed routed blocks on pin loads alone, because the timer sees
extracted wires only once they are read back as SPEF. Corrected, it read
the following on r6.

.. code-block:: text

   r6   FAIL ports-clk  slow    worst port register +58.6 ps from the mean
                                (spare_85_SDFHx1_1/CLK), limit 30
        FAIL slew-clk   typical largest clock pin slew 148.1 ps
                                (u_pipe1.g_way\[3\].u_tag.u_macro/clk), limit 60

With the SPEF read back, the report and sign-off's port_skew give the same
figure (r13: 33.1 ps at u_miss.l2_req_paddr[24] in both). The report's mean
takes the SRAM clock pins in; with 24 of about 8,750 pins that moves it by
less than 1 ps.

2 Cause
=======

The port spread of r6 came from a spare flop that ended a scan chain on the
east edge, 113 um from its leaf. The SRAM leaves were chosen for their
arrival only, and a BUFx2 beside a feed net's load drove up to 60 um of wire
to the SRAM pin.

3 Fix
=====

No chain ends on a spare flop, and spare flops hang only on nearby leaves
(record r21_spare_flops). Each SRAM leaf is chosen by slew first (60 ps,
estimated at the slow corner), then by an arrival within 50 ps of the mean,
then by the shift on its feed net, and it may stand beside the SRAM pin
instead of beside the feed's load. In r13 two banks had taken the root's own
net, 213 ps before the mean, hence the arrival bound of r14. Leaves of port
registers more than 15 ps off the mean are resized after the tree.

A resize of those leaves on the routed, extracted block was tried in r16
and r17. Its mean, taken from the constraints' mean_clock_arrival, had been measured
before the tree was propagated and ran 169 ps early; with the mean
corrected, the resized leaves moved and were routed again, and the spread
grew to 72.9 ps (r18). It was dropped.

4 Before and after
==================

Sign-off's clocks check and the block's clock report give the following
figures.

=================================== ========== ========== ========== ==========
Figure                              r6         r11        r13        r21
=================================== ========== ========== ========== ==========
Port registers at SS, sign-off, ps  58.6       20.9       33.1       22.8
Port registers at TT, sign-off, ps  58.8       ..         ..         17.7
Clock-pin slew at TT, sign-off, ps  57.4       32.1       39.3       37.8
Own report, ports at SS, ps         +58.6      +20.9      +33.1      +22.8
Own report, slew with SRAM pins, ps 148.1      128.7      39.3       37.8
=================================== ========== ========== ========== ==========

.. code-block:: text

   r21  PASS ports-clk  slow    worst port register +22.8 ps from the mean
                                (u_miss.l2_req_paddr\[27\]$_DFFE_PP_/CLK), limit 30
        PASS slew-clk   typical largest clock pin slew 37.8 ps, limit 60
        clocks  port_skew/func/SS/clk 0.022814 ns (at most 0.0625)
                slew/func/TT          37.83 ps (at most 60)

5 Weakness
==========

The spread moves by about 10 ps between layouts that differ only in
placement (r11 20.9, r13 33.1, r14 29.6, r21 22.8 ps), because the leaves
are sized on estimated wires. r21 keeps 7.2 ps of the 30.
