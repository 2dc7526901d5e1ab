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

Sign-off
--------

The first whole run, on the ECO database (``signoff run signoff/aqm_top.toml
-j 8``), passed 26 checks and failed five:

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - answer
   * - structure
     - ``paddr[0]`` and ``paddr[1]`` are read by no cell
     - listed under ``[[allow]]``: every register is a word, so the interface
       ignores address bits 1:0
   * - crossings
     - 95 crossings and no ``[[crossing]]`` entry
     - the four crossings of the APB slave are listed (the request and
       acknowledge toggles and the core half's link-up level into two-flop
       synchronizers, both resets into their synchronizers, the held request and
       the held response as qualified data); ``--only crossings`` then passes 8
       of 8 items (``build/signoff/aqm_top_crossings``)
   * - drc
     - 32 markers of ``topmetal2_pin_Offgrid``: the tap pin shapes at x =
       635.169 and 3215.071 um lie off the kit's 5 nm grid
     - ``make top-handoff`` moves every supply pin shape onto the 10 nm grid
       (``snap_taps.tcl``, 8 shapes)
   * - ir
     - VSS 1.19%, VDD 0.86% against 0.7%
     - open (below)
   * - record
     - no row for ``aqm_top`` in ``runs/signoff.csv``
     - the next whole run ran with ``--record``

Every other check passed, among them slack in every mode and corner
(setup +0.079 ns and hold +0.075 ns worst of all), electrical, clocks, lvs,
routing, antenna, grid, power, bench, coverage, mutants, gatesim, rtl and
equiv.

The second whole run, on ``make top-handoff`` with the taps on the grid and
with ``--record``, gave **SIGNOFF OPEN**: 29 checks pass and ir is open, as
``signoff/pending`` lists it. Its figures are in ``runs/signoff.csv``:

=========================  =============================================
figure                     value
=========================  =============================================
setup WNS, slow / fast     +0.079 / +2.850 ns (func and func_sw_off)
hold WNS, slow / fast      +0.246 / +0.075 ns
shift setup / hold         +34.950 ns slow / +0.075 ns fast
clock latency, skew        2.995 ns, 0.532 ns (slow)
port skew                  0.264 ns
IR drop                    VSS 1.19%, VDD 0.86%, VDD_SW 0.07%
power                      138.6 mW (each slice counted at 25.26 mW)
standard cells             319,485 um2 of the block's own
core, die                  7,402,531 um2, 7,490,308 um2
utilization                88.7%, the four slices counted as macros
DRC, LVS                   0, pass
=========================  =============================================

The third whole run, on the hand-off after the isolation ECO below
(``build/signoff/aqm_top``), gave **SIGNOFF OPEN** again: 30 checks pass,
record among them, and ir is open. Setup +0.079 ns slow and +2.849 ns fast,
hold +0.247 ns slow and +0.075 ns fast, shift setup +34.950 ns, DRC 0, LVS
pass, IR as before.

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
     - **fail** (listed miss) on the hand-off with both levels' sign-off SPEF: func
       and func_sw_off setup -0.083 ns slow (TNS -0.144 ns), +2.818 ns fast; hold
       +0.173 ns slow, +0.043 ns fast; shift passes. The failing path lies inside
       the top (``u_apb.core_req_addr[3]`` to ``u_regs.resp_rdata[30]``, launch clock
       3.089 ns, capture 2.745 ns); sign-off, with the slices as Liberty views, read
       +0.079 ns. Across a slice boundary the worst setup is +0.524 ns and hold
       +0.107 ns. An earlier run on the ECO database with the top's flow SPEF had
       passed (+0.197 ns).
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
     - **fail** (listed miss): ``place6458``, a buffer from global placement, sits on
       the net from ``u_slice2/cfg_ack`` to its clamp in the placed database
   * - ``upf-check-final``, ``upf-check-final-bad``
     - pass on the hand-off (53 outputs of each switched slice meet only their clamps and 108 antenna diodes); the bad input, the ECO database, fails on the buffer

The isolation miss was real. ``isolation_nets.tcl`` holds the 106 nets from
the switched slices to their clamps only after global placement, and the
timing-driven global placement had already kept a buffer on one of them. That
buffer sits on the always-on supply with a floating input while VDD_SW is
off. ``make top-handoff`` now removes every buffer that a switched slice
output drives (``isolation_eco.tcl``: ``place6458``), routes the joined net
again, repairs its antenna ratio (208 against 200 on Metal3 at the clamp gate
once the buffer was gone) and holds the net again. The placed database keeps
the buffer, so ``upf-check-place`` still fails and stays in as a listed miss;
``upf-check-final`` passes on the hand-off, where the check now accepts the
antenna diodes on those nets (they have no supply), and ``upf-check-final-bad``
fails on the ECO database, which still has the buffer. The flow should hold
the nets before global placement; that change was not made, so that the flow
in the repository builds exactly this database.
