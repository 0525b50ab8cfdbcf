.. ===========================================================================
.. r3_whole_signoff.rst : the whole sign-off on the routed block
.. ===========================================================================

==============================================
Run r3: the whole sign-off on the routed block
==============================================

1 Run
=====

Run r2's inputs (RTL at commit c5e4232, ``DELIVERY_DEPTH`` 6) were taken to
GDS again with the flow of commit b0e2020, in which the hooks give the
instances and nets that they create distinct names. Run r2's netlist had
named the SRAM clock-leaf buffers and the port buffers like their nets,
which the Verilog reader of sign-off refused, so ``rtl``, ``structure``,
``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` could not run on
it. The layout is otherwise the same as r2's, and the flow's timing report
gives the same figures. The whole sign-off was then run on it with
``--record``, which wrote ``signoff.csv``, and the block's own checks were
run on the same DEF and netlist. The layout is drawn in ``images/r2_place.png`` and
``images/r2_route.png``, which show the same placement and routing.

2 Sign-off
==========

The command ended SIGNOFF FAIL with 26 checks passed, and failed only
``clocks`` and ``drc``. The lines of the failing checks read as follows.

.. code-block:: text

   FAIL  clocks  13 of 16 items passed
     fail port_skew/func/SS/clk: 0.068019 ns (at most 0.0625),
          u_ftq.port_start[11]$_DFFE_PP_/CLK at 0.4593, mean 0.3913;
          67 of 1101 port registers over
     fail slew/func/TT: 90.605 ps (at most 60), spare_120_SDFHx1_1/CLK;
          8 of 8833 pins over
     fail slew/shift/TT: 90.605 ps (at most 60), spare_120_SDFHx1_1/CLK
   FAIL  drc     3 of 5 items passed
     fail rule/M6.W.2: 676 of 'Max. vertical width of M6 : 640nm'
     fail rule/V7.M7.EN.1: 104 of 'Min. enclosure of V7 by M7 on at least
          two opposite sides : 11nm'
     note: the deck ran on 141 of the die's 703 windows

The main figures of the run are listed in the following table.

=============================== =========================== =================
Figure                          r3                          Limit
=============================== =========================== =================
Setup slack, SS                 +62.5 ps                    >= 0
Hold slack, FF                  +9.7 ps                     >= 0
Clock insertion, SS             391 ps (clk), 208 ps (pclk)
Clock skew                      100 ps
Port registers from the mean    68.0 ps                     62.5 ps
Clock-pin slew, TT              90.6 ps (8 spare flops)     60 ps
Static IR drop                  0.57% (4.0 mV)              3%
Power, workload                 121.8 mW (macros 115.2)
Placed cells, without taps      42,584                      ..
Cell area                       6,441 um2
Core                            362.88 x 181.98 um
Utilization (cells and macros)  48.8%                       ..
Router violations               0                           0
Coverage, lines and branches    100% and 100%               90%
Mutants                         30 of 30, 16 of 20 control  26, 14
=============================== =========================== =================

The arbitrate stage keeps 200.8 ps of setup slack at the slow corner by the
flow's timer, 100.8 ps over the B0 reserve. The worst stage slacks by the
same timer were: delivery buffer +56.8 ps (a clock-gate enable), input
ports +58.2 ps, tag compare +87.7 ps, fill data to banks +190.5 ps.

The block's own checks ran on the same DEF and netlist
(``make checks``), and all passed. Their summary reads as follows.

.. code-block:: text

   PASS scan_shift 16 of 16 chains shift a pattern through
   PASS scan_shift 8833 flops in the chains, 8833 scan flops in the netlist
   PASS xcheck no control output unknown after reset
   PASS slvt SLVT 0.00% of 42584 cells, limit 25%
   PASS spares 205.3 um2 of spares, 3.29% of 6235.6 um2 of cells, target 3%
   PASS spares farthest point of the die from a group: 19.58 um at
        (86.0, 0.0) off the rows, limit 20 um
   PASS spares 176 spare flops on clock leaves that also clock working flops
   PASS spares 176 spare flops between scan stages, shifting on scan_en
   PASS utilization 46.02% of a 362.880 x 181.980 um core, target 46% within 1.0
   PASS m7_tracks 44293 M7 shapes, none on a reserved track

3 Findings
==========

The two DRC rules are broken by the power grid. M6 shapes wider than
0.64 um in y stand where the grid's M6 straps and via landings lie, and the
M5-to-M8 via stacks keep their M7 pieces at minimum width on one free M7
track, which leaves V7 without the 11 nm end enclosure. Both are in the
grid script and do not touch signal routing. The clock-pin slew is on spare
flops hung on existing leaves after the tree, whose wires to them are long.
The port-register spread at the slow corner comes with routing and
extraction; the block's own clock report on the tree's DEF read 22 ps. The
items stand in ``signoff/pending`` with these figures.

4 Not checked
=============

The DRC deck ran on 141 of the die's 703 windows, as the command draws
them. The SRAM timing views are typical only, so every path through a macro
is an estimate.
