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

Sign-off of the ECO database
----------------------------

``signoff run signoff/aqm_top.toml -j 8`` (whole, ``build/signoff/aqm_top``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass in func, func_sw_off and shift at the slow, typical and fast corners
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - routing, antenna, grid, power, placement, macros
     - pass
   * - bench, coverage, mutants, gatesim, rtl, equiv, structure, size, design, lock
     - pass
   * - lvs
     - pass
   * - crossings
     - fail: the configuration listed no crossing (95 unlisted); see below
   * - ir
     - fail: VSS 1.19%, VDD 0.86% (VDD_SW 0.07%) against 0.7%
   * - drc
     - DRC_RESULT

``signoff/aqm_top.toml`` now lists the four crossings of the APB slave (the
toggle and link-up synchronizers, both resets, the held request and the held
response). With them ``signoff run --only crossings``
(``build/signoff/aqm_top_crossings``) passes 8 of 8 items. The whole run
started before they were written, so it counts crossings as failed.

Static IR drop
--------------

The drop rises from the north and south taps towards the spine, by about the
same amount at every x, and is largest at the west edge of the south half
(VSS 14.3 mV at (2.6, 707) um). The column's TopMetal1 straps carry the most
current, 16 mA in each VSS strap beside the south centre tap. Estimates with
sign-off's own solver script and power, on the database of *Top route 2*
with shapes added by script (not routed, not checked for DRC):

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - as built (*Top route 2*)
     - 1.16%
     - 0.86%
   * - two 10 um TopMetal1 trunks per net in the column, joined to TopMetal2 only
     - 0.86%
     - 0.68%
   * - and two 8 um trunks per net in the west and east strips
     - 0.74%
     - 0.61%
   * - and TopMetal2 straps widened from 14 to 30 um
     - 0.62%
     - 0.54%

On the routed block of this run the signal routes already use nearly every
TopMetal1 track of the column outside the two existing pairs, so the trunks
cannot be added there by an ECO: a trial that cut them around those wires
read 0.95% on VSS. The trunks must be reserved at the floorplan, and over
slices 2 and 3, where the VDD_SW straps run midway between the VDD and VSS
straps, TopMetal2 can be at most 20 um wide to keep TM2.bR. Both levels'
drops together (``make ir-sum``) are 1.25% on VSS, 0.91% on VDD and 0.13% on
VDD_SW, within the requirement's 1.6%, but the block's own share of 0.7% is
missed, and this stays open in ``signoff/pending``.

Own checks on the hand-off
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``flat-timing``
     - pass; func setup +0.197 ns slow, +2.796 ns fast; hold +0.167 ns slow,
       +0.043 ns fast; across a slice boundary setup +0.794 ns and hold +0.050 ns
       (the top's flow SPEF at both corners, the slice's sign-off SPEF)
   * - ``clock-tree``
     - pass; top registers 2.677 to 3.193 ns (skew 0.516 ns) slow, 1.225 to
       1.521 ns fast; pclk skew 0.019 ns
   * - ``scan-top``
     - pass, 11 chains with a flush and a random pattern (469 s)
   * - ``fourstate``, ``fourstate-netlist``, ``fourstate-bad``
     - pass, pass, and the bad input fails as it should
   * - ``layout-tm2``, ``layout-tm2-bad``
     - pass (closest run beside a wide TopMetal2 line 11.0 um), bad input fails
   * - ``layout-vddsw``, ``layout-vddsw-bad``
     - pass (VDD_SW reaches exactly ``u_slice2`` and ``u_slice3``), bad input fails
   * - ``ir-sum``, ``ir-sum-bad``
     - pass (1.25% on VSS), bad inputs fail
   * - ``upf-check``, ``top-check``
     - pass
   * - ``upf-check-place``
     - **fail**: ``place6458``, a buffer from global placement, sits on the net from
       ``u_slice2/cfg_ack`` to its clamp

The isolation miss is real. ``isolation_nets.tcl`` holds the 106 nets from
the switched slices to their clamps only after global placement, and the
timing-driven global placement had already kept a buffer on one of them. That
buffer sits on the always-on supply with a floating input while VDD_SW is
off. The nets must be held before global placement, and the ECO database
still has the buffer. Run on the ECO database, the same script also names the
106 antenna diodes on those nets, which have no supply and need an exemption
in the check. Neither was changed in this run, so that the flow in the
repository builds exactly this database.
