Top route 3: the block on the hand-off slice, to GDS and sign-off
=================================================================

This is the block's hand-off run: ``make top-final``, ``top-final-image`` and
``top-eco`` in ``build/aqm_top`` on 8 threads with ``OR_SEED = 42``, on the
views of *Slice route 5* (``build/aqm_slice/views``, each corner written in a
session of its own; fast ``verdict_valid`` clock-to-output 0.99 ns against
2.14 ns slow). The flow is that of *Top route 2* with its four changes: the
6 um keep-out beside the slice edges that face the spine and column, two
antenna rounds in detailed routing, the clock-fanout split after the tree
(no net needed it) and 8 threads.

Flow
----

======================================  ======================================================
stage                                   result
======================================  ======================================================
clock tree                              flow slack +1.22 ns setup, +0.05 ns hold
global route                            0 overflow, 2.34 m, 22.0% of the resources
detailed route (46 min)                 0 violations after three passes (below)
routed database, sign-off timing        setup +0.309 ns slow; hold -0.159 ns slow, -0.057 ns
(``build/signoff/aqm_top_eco_base``)    fast, 18 and 19 scan-shift endpoints in ``u_regs``;
                                        8 pins over 300 fF
ECO (``top-eco``)                       8 drivers sized for capacitance, 5 repair and 87 hold
                                        buffers, 584 nets routed again, antenna 0
======================================  ======================================================

Detailed routing, violations after each iteration:

* first pass: 11,621; 4,862; 4,463; 230; 0, then 86 antenna diodes;
* second pass: 2,776; 904; 830; 62; 31; 31; 8; 8; 0 (stubborn tiles), then 11
  nets over the antenna ratio and 14 diodes;
* third pass: 580; 57; 44; 0, leaving 2 antenna nets for ``top-eco``.

The keep-out did not clear the corner: the 31 violations of the second pass
lay again within 10 um of the south-east corner of ``u_slice0`` (x = 1,820 to
1,866 um, y = 1,060 to 1,066 um), 17 of them shorts on Metal4. The whole
routing stage took 46 min against 1 h 40 min in *Top route 2* (6 threads,
four passes).
