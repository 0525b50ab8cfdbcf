.. ===========================================================================
.. r21_hold.rst : hold repair by class of endpoint
.. ===========================================================================

====================================
Runs r8 to r21: hold repair by class
====================================

1 Failing lines
===============

Run r6 passed sign-off's hold with 2.5 ps, too little to hand off, and
spent about a quarter of its cells on hold buffers. The new count of hold
buffers by the class of endpoint they serve (make hold-classes) read the
following on r6.

.. code-block:: text

   r6   hold/func/FF 0.002546 ns, scan_in[11] to u_deliver1.pkt_data[204]/SI
        class        buffers  area um2  endpoints
        input ports      611     52.33        320
        SRAM inputs      465     33.26        560
        scan inputs    9,359    679.92      7,507
        functional     1,405    105.79      4,628
        total         11,413    840.83

2 Cause
=======

Every repair kept 25 ps for every endpoint, a margin whose reason is the
SRAM inputs. Most buffers went to scan hops, whose hold check carries the
skew between two leaves, because the chains were stitched by location
before the tree existed. The repairs also timed estimated wires, and
routing then took up to 18 ps back on paths from the ports: r6 kept 6.8 ps
of 25 in the flow's own report, and 2.5 ps in sign-off's.

3 Fix
=====

The hold margin is derived in the specification, section 8.6: the block is
handed off with 10 ps at FF after sign-off's extraction, and the flow's
extracted hold lay up to 4.3 ps above sign-off's (r3, r4, r6), so the last
repair keeps 15 ps. That repair now runs on the routed block, extracted,
and places and routes only its buffers (detail_route_done.tcl). The repairs
before it keep 5 ps. Only the SRAM inputs keep 10 ps more hold uncertainty,
their reason. The scan chains are reordered leaf by leaf once the tree
stands, which cut the hops between leaves from about 3,500 to 1,100.

Three steps on the way did not stay. A 20 ps uncertainty at every register
behind an input port (r12, r13) added about 2,950 buffers and was not
needed once the routed repair ran. A slew repair inside the routed repair
(r18 to r20) took hold back to -5.4 ps and did not converge in three rounds.
It was replaced by a 10% slew and load margin in the earlier repairs, after
a hold buffer on a fill data net of 220 um had reached 322 ps of slew
against 320 (r11, r14).

4 Before and after
==================

The classes and sign-off's figures of r6 and r21 are listed in the
following table. Area is that of the hold buffers.

=============================== ================= =================
Figure                          r6                r21
=============================== ================= =================
Hold at FF, sign-off            +2.5 ps           +17.0 ps
Setup at SS, sign-off           +56.8 ps          +71.6 ps
Hold buffers, all               11,413 (841 um2)  9,123 (620 um2)
  on input-port paths           611               880
  on SRAM inputs                465               1,546
  on scan inputs                9,359             5,570
  on functional inputs          1,405             1,189
Share of the routed cells       26.8%             22.6%
=============================== ================= =================

The SRAM class grew because the SRAM leaves now stand beside their pins and
keep their 20 ps of hold uncertainty through the routed repair; scan inputs
fell by 40%.

.. code-block:: text

   r21  hold/func/FF 0.017004 ns, spare_42_SDFHx1_1/QN to
                     u_deliver1.g_entry[1].data_q[194]/SI
        Hold: -2.9 ps before routed repair round 1, margin 15 ps
        Hold: round 1 added 3758 buffers on the routed block, 0 route violations left
        Hold: 17.5 ps after the routed repair

5 Not checked
=============

Power at the workload is measured only by the whole sign-off run; the hold
buffers' own share of it is not separated. The routed repair adds 3,000 to
3,800 buffers in every run, so the estimate before routing still misses by
much; a better estimate of the routed wires would move them earlier.
