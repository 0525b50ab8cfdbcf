.. ===========================================================================
.. c0_eco.rst : C0 stepping by metal-only ECO on the routed B0 block
.. ===========================================================================

=============================================
C0: metal-only ECO stage on the routed B0 block
=============================================

1 Method
========

C0 is one scripted stage on the routed B0 database (make c0-eco, rules in
tools/eco.mk, script eco/c0_arbitration.tcl). eco/match_c0.py finds by
function, in the B0 netlist, the nets that the stage uses: the held APB
registers, the two handshake toggles, the synchronized resets, the data
inputs of the read data register's bits 1 and 0, and in the APB decode the
net that marks index 7 and the net that marks a write to a read-only
index. Both decode nets feed one OR gate of the immediate error, so their
two pins move to ``write_error & ~index7``, which the script checks by
simulation against the C0 error on 1,024 patterns (24 of them at 0x01C
outside the core reset). B0's own patch cells are found through B0's spare
records.

The stage then does three things in this order, and routes only the nets
it changed:

- Conflict rule. B0's event winner, the OAI22 beside the comparator, is
  reconnected as "equal, or rule off", a new AOI22 takes the event
  counters' loads as their winner, and a spare buffer by the grant winner
  drives ``occupancy_rule`` to the three winner gates. B0's equality NOR2 is
  returned to its tie.
- Register. eco/c0_register_patch.v, mapped onto the spare types, holds the
  decode change, the service and index-7 select, the two bits and the read
  data gates. Bit 0's flop holds the complement, so that its QN is the bit
  itself, and is anchored at the winners' buffer. Bit 1's flop holds the
  bit.
- Fill rule. eco/c0_fill_patch.v takes the core reset and ``fill_priority``
  into the two B0 gates that clear the wait count.

2 Conflict rule: five attempts
==============================

The attempts were run on the B0 database of run r24 (byte for byte the
database that the whole run builds) and judged by the flow's timer after
the stage. The last was also run through sign-off's corners, parasitics,
slack, frozen and crossings checks with the B0 configuration's entries.

======= ====================================================== ========== =========== ==========
Attempt Equality gate, event winner and bit                    Arbitrate  Worst setup Sign-off
                                                               (flow)     (flow)      setup
======= ====================================================== ========== =========== ==========
1       New OAI22 for "equal or off" (spare_39, 26 um from     -122.2 ps  -266.3 ps   not run
        the comparator), new AOI22 event winner (spare_46),
        both bits held true and driven through the register
        patch's inverters, flops at x = 198 um
2       Bit 0 held as complement, its QN straight to the       +77.5 ps   -10.9 ps    not run
        gates; "equal or off" an AOI22 (spare_40), event
        winner (spare_47) midway to its loads
3       As 2, with a second "equal or off" (OAI22, spare_39)   +46.3 ps   -43.1 ps    not run
        for the grant winner alone
4       B0's event winner OAI22 reconnected as "equal or off", +81.2 ps   +5.7 ps     not run
        beside the comparator; event winner as 2
5       As 4, with a spare buffer by the grant winner driving  +83.0 ps   +30.2 ps    +48.6 ps
        the bit to the three winner gates (kept)
======= ====================================================== ========== =========== ==========

B0 left no free AOI22 or OAI22 within 13 um of the comparator: the nearest
lie in groups 47 and 40 (AOI22, 13 and 16 um) and 39 and 46 (OAI22, 26 um).
In attempt 2 the equality path ran from ``differ12`` 20 um west to the new
"equal or off" gate and 28 um east to the event winner:

.. code-block:: text

   spare_97_NAND2x1_2/Y   (differ12)        710.4 ps
   spare_40_AOI22x1_4/Y   (equal or off)    783.0
   spare_47_AOI22x1_4/Y   (event winner)    856.4
   u_apb.counter[0][31]$_DFFE_PP_/D        1590.4   required 1579.5   slack -10.9

A second copy for the grant winner (attempt 3) loaded ``differ12`` with
another 18 um and made it worse. Attempt 4 gives the equality gate back
its B0 site by reconnecting B0's event winner, which sits beside
``differ12``: an OAI22 of (``differ0``, ``differ12``, rule, rule) is exactly
"equal or rule off". The only new gate on the comparison paths is then the
event winner, in group 47, 10 um from its loads. Its critical input became
the bit: the spare flop's QN drove seven pins over 21 fF, with a 248 ps
slew and 157 ps through the OAI22's B input. Attempt 5 puts a spare BUFx2
by the grant winner on the three winner gates' bit pins and anchors the
flop at it, which leaves the comparison as the critical input again.

Timing of the kept stage at the winner gates' pins, by the flow's timer
(arrival from the clock edge at the port, and the worst slack through the
pin):

.. code-block:: text

   pin                                         arrival   slack
   spare_47_AOI22x1_4/A1  event winner, less    761.1 ps  +30.2 ps
   spare_47_AOI22x1_4/A2  event winner, bit     649.2     +141.6
   spare_47_AOI22x1_4/B1  event winner, equal   760.8     +31.3
   spare_47_AOI22x1_4/B2  event winner, older   738.8     +51.5
   spare_97_OAI22x1_5/A2  equal or off, differ12 684.1    +31.3
   spare_97_OAI22x1_5/B1  equal or off, bit     649.2     +49.0
   spare_98_AOI22x1_4/A1  grant winner, less    830.1     +83.0

Sign-off on the kept stage, first with its corners, parasitics, slack,
frozen and crossings checks, then in full with ``--record`` (SIGNOFF PASS,
29 checks, the record check not applicable while recording), gave:

.. code-block:: text

   setup/func/SS  +48.6 ps, u_deliver0.occupancy[1] to u_apb.counter[0][31]
   hold/func/FF   +17.0 ps
   frozen         6 of 6 items passed, against A0's final DEF

The whole run r25 repeats these figures (record r25_whole_signoff).

3 Spare cells
=============

The cells that the kept stage connects, from its record
(build/c0/flow/results/asap7/bachata_ifu/c0/spares.txt), are listed in the
following table.

============= ====== ===== ==== === ===== ===== ==== ===== =====
Part          SDFHx1 NAND2 NOR2 INV OAI22 AOI22 XOR2 BUFx2 Total
============= ====== ===== ==== === ===== ===== ==== ===== =====
Conflict rule 0      0     0    0   0     1     0    1     2
Register      2      8     5    10  2     0     1    0     28
Fill rule     0      1     0    1   0     0     0    0     2
All           2      9     5    11  2     1     1    1     32
============= ====== ===== ==== === ===== ===== ==== ===== =====

B0's cells that change: spare_97_OAI22x1_5 (event winner, reconnected as
"equal or rule off"), spare_98_AOI22x1_4 (grant winner, two inputs moved)
and spare_97_NOR2x1_3 (equality gate, returned to its tie). The area around
the arbiter and APB slave is drawn in ``images/r25_c0_area.png`` by
scripts/eco_picture.py (make eco-picture) from the C0 GDS of run r25, with
the stage's cells marked (red patch gates, yellow flops, blue B0's
reconnected winner, grey the returned gate).

.. image:: images/r25_c0_area.png
