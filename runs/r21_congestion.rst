.. ===========================================================================
.. r21_congestion.rst : global-route overflow at the bank channels
.. ===========================================================================

=============================================
Runs r8 to r21: overflow at the bank channels
=============================================

1 Failing lines
===============

Run r6 went into detailed routing with two tracks of overflow, and r8 with
five. Every overflowing edge lay at the lower end of a middle bank channel,
where the banks' pins leave southward.

.. code-block:: text

   r8   GRT-9038 Overflow: 5 tracks on 5 gcell edges
        Vertical congestion, capacity 16 usage 17, (246.81, 42.18) to
        (247.38, 42.75), the mouth of the channel of banks 10 and 11

2 Cause
=======

Each pin channel (7.7 um in r6) carries the wires of two banks' 128 data
outputs southward, with the banks' input multiplexers placed beside the
pins. Near the bank row's lower edge the vertical demand reaches the
derated capacity (25% held back on M2 to M5 and M7) and exceeds it by one
track at a few edges. Detailed routing finished every run with no
violation, so the reserve is not used up, but the rule is to start
detailed routing with none.

3 Attempts
==========

Four changes were each justified by the congestion map. Each moved the hot
spot and none removed it.

===== ================================================ ========= ===============================
Run   Change                                           Overflow  Where it moved
===== ================================================ ========= ===============================
r8    none (hooks of r6, spare rework)                 5         mouth of banks 10 and 11
r12   soft keep-out 3 um under each channel's mouth    4         inside that channel, 1 to 2 um up
r14   back-to-back banks share one halo, channels      4         mouth of banks 6 and 7
      8.49 um instead of 7.67
r15   bank row's lower edge on a router tile line      3         inside the channel, 1 um up
r16   keep-out also over the channel's lowest 6 um     1         the root channel
r17   the same keep-out in the root channel            2         (tree and hold worse, not kept)
r21   r14's floorplan, slew margin in repairs          5         the middle channels' mouths
===== ================================================ ========= ===============================

The keep-out over the channels' lowest part (r16, r18) came nearest, with
one track, but its layouts put port registers 66 to 73 ps from the mean
(sign-off 65.9 ps at SS, over the limit of 62.5), so it was not kept.

4 State
=======

Run r21 starts detailed routing with five tracks of overflow on five edges,
one track each, and finishes with no violation. Its picture is
``images/r21_route.png`` (``r21_route_small.png`` in the README), drawn by
``flow/route_picture.tcl`` from the final DEF and reduced by ImageMagick's
``convert``. The item stays open in
signoff/pending with this figure. The next step is a channel that grows
toward its lower end, or moving the banks' input multiplexers off the
channel's lower part, which changes the bank placement and the tree.
