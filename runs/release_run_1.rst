Release run 1: the release 1.1 flow in a fresh clone
====================================================

This is the first run of the release 1.1 flow files: spare cells at both
levels, the slice reset driven from beside each slice, slice views with
on-chip variation and slew tables, one cell library for the ECO rounds and
sign-off, exceptions on RTL names, and at first the block's own clock trunk.
It ran in a fresh clone with its own empty build folder, 8 threads for every
flow step and 8 jobs for sign-off, from 23:31 on 2026-12-25. It found four
faults, each fixed in the flow before the run went on, so it is a
development run and not the release's clean run.

The slice was built to GDS, through its ECO round and views, and signed off.
The block stopped three times before it routed, each time for a cause that
is now fixed in the flow, and then routed with the trunk of the *Trunk
channel trial*.

Steps
-----

=====================================  ==========  ===============================================
step                                   time        result
=====================================  ==========  ===============================================
slice flow to GDS                      24 min      routed, 0 violations (placement redone once,
                                                   for a change in the spare script's messages)
slice ECO and views, first             28 min      round 2 missed the sojourn macro's write
                                                   enable slew (below)
slice ECO and views, with the fix      20 min      round 1 meets sign-off timing; views written
                                                   from sign-off's extraction, one corner a session
slice sign-off                         26 min      SIGNOFF PASS, 29 checks, ``record`` included
slice own checks                       2 min       ``slice-check``, ``slice-check-bad``,
                                                   ``scan-slice``, ``scan-slice-bad``,
                                                   ``scan-slice-stray-bad`` pass as they should
block, trunk on, first SDC             5 min       stopped at the placement report: no hold path
block, trunk on                        26 min      global route stopped with congestion
                                                   (GRT-0116) in the west channel
block, trunk off                       12 min      global route stopped with 28 overflow edges
                                                   in group 1's stage window
block, trunk with channel leaves       47 min      global route 0 overflow (2 min 35 s), detailed
                                                   route 0 violations (35 min 22 s)
block sign-off before the ECO rounds   26 min      SIGNOFF FAIL, 18 checks pass (below)
=====================================  ==========  ===============================================

Faults found and fixed
----------------------

*Flow constraints.* The block's flow reads its constraints before scan
replacement makes a new flop for every flop. The exceptions that end on
register names (this release's fix for the excepted endpoints) then lost
their ``-to`` list, and the written ``2_floorplan.sdc`` held ``set_false_path
-hold -from [get_clocks clk]``, so the placed block had no hold path at all.
The flow's constraints now end these bounds on the clocks (``687abc3``).
Sign-off's modes keep the register names.

*Slice ECO.* An ``sg13g2_o21ai_1`` drove the write enables of the sojourn
macro from 430 um away, at 0.761 ns against the macro's 0.595 ns slew limit.
The ECO round sizes up a slow driver but found no larger ``o21ai``. The
round now puts a buffer beside the loads of such a driver (``52d223e``).

.. code-block:: text

   before: FAIL  electrical   slew/func/slow_1p08V_125C: u_sojourn_mem.u_macro/B_MEN 0.7607 ns (at most 0.5952)
   after:  Slew at u_sojourn_mem.u_macro/B_MEN u_sojourn_mem.u_macro/B_WEN: _23668_ has no larger size, so a buffer at (1442.2, 148.2) um drives them
           SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

*Block clock trunk.* The trunk put 178 clock cells (5,838 um2) and 30 delay
buffers (1,359 um2) into the 40 um west channel, against 83 clock cells
(3,594 um2) of the tree builder in *Closing run 2*. Global routing went
through 30 extra iterations twice and stopped with 11,618 congested edges,
nearly all on the descriptor wires of group 1 and the channel's leaf clock
nets. The trunk is now off (``TOP_CLOCK_TRUNK = 0``, ``82d4556``).

*West channel.* With the tree builder's tree, global routing still stopped:
28 edges over by one or two tracks, all in group 1's stage window (x 0 to
43 um, y 320 to 530 um), on ``desc1_data`` and ``slice_desc_data`` nets.
The channel (x under 60 um) holds 1,400 um2 more cells than in *Closing run
2*: 45 spare cells (704 um2), 30 more hold buffers (490 um2) and slightly
more logic. *Closing run 2* needed a few extra iterations there too, so the
margin was small. A region adjustment of the channel's vertical reserve was
tried twice and backed out: set at the floorplan it did not reach the
routing stage, and set again before routing it gave Metal2 and Metal4 15.6
million resources and 2,593 overflow edges.

Two trials then took the tree builder's tree through global routing on 4
threads in scratch clones, each changing one thing. Without the top's spare
clusters (``SPARE_CLUSTERS = 0``) global routing ended with 0 overflow, and
so it did with the spares but the slice views of *Closing run 2*, whose hold
values are lighter. Each of the two adds cells to the channel, and together
they took it past its last track. The trunk of the *Trunk channel trial*,
which builds the channel leaves itself, routes the same placement with the
spares and the new views at 0 overflow, and it is on again (``2e0515d``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - slice figure
     - *Closing run 2*
     - *Release run 1*
   * - setup WNS, slow / fast
     - +0.244 / +3.756 ns
     - +0.269 / +3.773 ns
   * - hold WNS, slow / fast
     - +0.222 / +0.055 ns
     - +0.183 / +0.036 ns
   * - clock latency, skew (slow)
     - 1.533 ns, 0.299 ns
     - 1.528 ns, 0.196 ns
   * - utilization
     - 51.79%
     - 51.92% with spares, 51.68% without
   * - spares
     - none
     - 182 cells and 52 tie cells in 26 clusters, 3,585 um2, every logic
       cell within 174.5 um of a cluster
   * - IR drop, power
     - 0.064%, 25.14 mW
     - 0.057%, 25.15 mW

The ``rst_n`` setup value of the slice view now follows the pin's slew: 3.615
to 4.131 ns over 0 to 2.5 ns, against a single 3.133 ns before. The block's
placed database (before the tree) carries 35 spare clusters (210 gates, 35
flops, 70 tie cells, 4,821 um2), every logic cell within 212.4 um of one,
and each slice's reset synchronizer beside its pin, at (992, 1053), (992,
881), (2962, 1053) and (2962, 881) um. Utilization there is 87.92% with the
slices and spares and 87.85% without the spares.

Block on the release flow
-------------------------

The block then routed with the channel-leaf trunk: global route 0 overflow,
detailed route 0 violations in 35 min 22 s. A whole sign-off of that routed
database before any ECO round (``build/signoff/aqm_top_base_full``, 6 jobs,
beside ECO round 1) found these, besides the slack that the ECO rounds are
there to repair:

- *Net names.* The trunk, balance and slice reset scripts named each new net
  after its buffer. Verilog keeps nets and instances in one name space, so
  the sign-off netlist reader stopped on ``clk_gate_0`` (``rtl``,
  ``structure``, ``crossings``, ``equiv``, ``gatesim``, ``power`` and
  ``ir`` could not run), and the same 146 nets read as unextracted in
  ``parasitics``. Every such net now has a name of its own (``5f3d1a7``).
  On the same placement the tree stage then leaves no clash from the clock
  scripts.
- *Gated branches after routing.* The worst setup path, -0.533 ns, runs from
  ``g_group[1].u_pipe`` in the column into ``g_group[1].u_counters`` behind
  its clock gate, and sign-off read the gate's branch 0.44 ns before the
  column tap's registers. This was first put down to the balance, which ran
  with placement parasitics. It is not: the same sign-off found 146 nets with
  no parasitics (``parasitics``), and they are the trunk, tap, gate, leaf and
  delay nets whose names clashed with their buffers' (``clk_leaf_west_4_1``,
  ``slice_reset_branch0`` and 141 more). Every branch ran through such nets
  with their wire left out, so neither that path nor the 0.831 ns skew
  measures the tree. Read again after the run on the same routed database:
  with the flow's estimate from global routing, the branch means of the
  top's registers lie between 2.985 and 3.255 ns (5% derate in), the gated
  branches 0.05 to 0.2 ns before the column taps, against 2.970 to 3.159 ns
  with placement parasitics at the tree stage. The flow's own extraction of
  the routed database is no help here, as its SPEF names the same nets
  ambiguously. The name fix (``5f3d1a7``) removes the cause; the routed skew
  is measured in the next run.
- *Moved reset synchronizers.* The synchronizers are placed beside the slice
  pins after the scan chains were stitched, so ``stage2`` of slice 3 still
  drives its chain successor far away: 313.4 fF against 300 fF, and the
  gates behind it see 3.06 ns of slew against 2.51 ns. In ``shift`` mode a
  reset gate (``_07984_``) drives 488 fF. Not fixed.
- *Output hold.* ``verdict2_data[9]`` misses output hold by 7 to 30 ps, and
  ``u_slice1/desc_data[108]`` hold by 11 ps at the fast corner, before any
  hold repair of the ECO rounds.
- *Antenna.* ``desc2_data[1]`` breaks the ratio on Metal3 at ``input310/A``
  (1,407 against 200) before the ECO rounds add their diodes.

The other checks passed: ``size``, ``design``, ``bench``, ``coverage``,
``mutants``, ``placement``, ``grid``, ``macros``, ``routing``,
``corners``, ``clocks``, ``exceptions``, ``constrained``, ``sdc``, ``lvs``
(spares in, VDD_SW on slices 2 and 3 alone), ``drc`` (the kit's deck, 0
violations), ``levels`` and ``goals``. ``record`` failed on the slack, the
cell area (312,334 against 321,789 um2) and the excepted endpoints.

.. code-block:: text

   SIGNOFF FAIL aqm_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, antenna, power, ir, parasitics, slack, electrical, record; not applicable: lock, frozen, rebuilt, faults

The block counts 6,162 excepted endpoints here. The rewritten exceptions
gave 6,154 on both databases of the earlier runs, and the 8 more are the
reset pins of the two synchronizers that the ``keep`` attribute no longer
lets synthesis merge, each under the maximum and the hold bound of
``shift``. Sign-off reads the top's clock latency at 2.600 ns and its skew
at 0.831 ns, against 2.930 and 0.454 ns in *Closing run 2*; with 146 clock
and reset nets unextracted (above) these two figures do not measure the
tree.

Not run
-------

A whole sign-off of the block after its ECO rounds, flat timing on either
library, the clock-tree, four-state, power-intent, layout and IR checks of
the block, ``make handoff`` with the spare maps and the extended Liberty
model check. The block's figures for the reset into each slice, the skew
after routing and the excepted endpoints on this layout are therefore not
yet known, and the ``spare-map`` check has not run.
