Gyumri-AQM release notes
========================

Each release is one commit of this repository, signed off by one run of its
flow files. The run records in ``runs/`` give the steps, their times and the
tool's verdicts.

Release 1.0
-----------

.. list-table::
   :header-rows: 0

   * - commit
     - ``5377de2``
   * - run
     - *Closing run*: ``make signoff`` from a clean checkout at ``248f114``
       with an empty build folder, then ECO round 2 of the block (``8486b8e``)
       in the same clone
   * - sign-off
     - slice SIGNOFF PASS (29 checks), block SIGNOFF PASS (29 checks with
       ``--record``); ``signoff run --release`` SIGNOFF PASS at both levels
       (slice 29 checks, block 30)

This is the first release at full size. Both levels are routed to GDS and
signed off in ``func``, ``func_sw_off`` and ``shift`` at the slow, typical and
fast corners. The block met its IR drop share after TopMetal1 trunks were
joined to TopMetal2 alone and the TopMetal2 straps were widened, and ECO
round 2 mended a register that the tree builder had placed 950 um down a
clock net and a driver over its capacitance limit.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - block
   * - setup WNS, slow / fast
     - +0.244 / +3.756 ns
     - +0.523 / +2.571 ns
   * - hold WNS, slow / fast
     - +0.222 / +0.055 ns
     - +0.176 / +0.026 ns
   * - clock latency, skew (slow)
     - 1.533 ns, 0.299 ns
     - 2.943 ns, 0.596 ns
   * - power
     - 25.14 mW
     - 138.47 mW
   * - IR drop
     - VDD 0.06%, VSS 0.05%
     - VSS 0.49%, VDD 0.37%, VDD_SW 0.12%

What stayed open at 1.0:

- Flat timing missed hold by 0.022 ns at the fast corner (input
  ``desc2_data[46]`` into ``g_group[2].u_pipe``), where sign-off read
  +0.026 ns.
- Detailed routing spent about 30 minutes in each of two iterations at the
  north-east corner of ``u_slice1``.
- The hand-off Liberty model check missed its 10 ps tolerance by 0.9 ps on
  one clock-to-output arc at the fast corner.

After 1.0 and before 1.1, *Closing run 2* (``make signoff`` at ``c48498d``)
rebuilt both levels with three changes: the slice views leave out the SDC's
port load, the column's west strap pair joins TopMetal2 alone (detailed
route 45 min instead of 2 h), and the block gets ECO round 3, a hold repair
after round 2. It closed the three items above. No release was declared on
it, because the integration notes kept the figures of 1.0.

Release 1.2 (in preparation)
----------------------------

Release 1.2 fixes faults of releases 1.0 and 1.1 that a functional review
and later checks of the RTL found:

- F1. A broadcast register write in the cycle before an update tick dropped
  that flow's PI update. The sequencer now takes the slice's ready and held
  state alone.
- F2. A ``SEED`` write that met a generator step handed the raw seed to that
  descriptor. The load now waits one edge when it meets a step.
- The interface gives the edge at which each slice register field is
  sampled for a descriptor in flight (F3), with no design change.
- F4. A ``TIME`` write left the stored bucket expiries ahead of
  ``time_now``, and queue protection redirected idle microflows. ``TIME``
  is now read only.
- F5. ``presetn`` or ``rst_n`` alone cleared registers of the other reset
  domain between clock edges. Every reset now asserts and releases on its
  domain's clock edges, and ``presetn`` leaves the handshake toggles in step.
- F6. A core reset reached the flow-table macro's pins between clock
  edges, so a write in flight could change another entry that the reset
  kept. Each slice now takes its reset on a ``clk`` edge, holds the flow
  table's enable low from that edge, and clears its registers only after
  it, so a flow-table write is performed whole or not at all.

F1 and F2 were first planned as a metal-only ECO on the databases of 1.1
(*ECO run 1*, at commit ``6dc6887``). The mends of F5 and F6 add registers
and change the reset logic, so both levels are laid out anew from the RTL.
*Release run 5* laid out and signed off the present sources: slice SIGNOFF
PASS (28 checks with ``--record``, 29 with ``--release``), block SIGNOFF
PASS (29 checks with ``--record``, 30 with ``--release``). The release itself, from a
clean checkout of the release commit, is still to be run.

Release 1.1
-----------

.. list-table::
   :header-rows: 0

   * - commit
     - ``a504d16``
   * - run
     - *Release run 3*: ``make signoff`` from a clean checkout at ``a504d16``
       with an empty build folder, then ``make handoff`` and ``signoff run
       --release`` at both levels in the same clone
   * - sign-off
     - slice SIGNOFF PASS (29 checks), block SIGNOFF PASS (30 checks),
       ``record`` included; ``signoff run --release`` SIGNOFF PASS at both
       levels (slice 29 checks, block 30)

Release 1.1 is built on the same RTL, outlines, pins, grid and memories as
1.0, with one attribute added to the reset synchronizers. It adds what a
production block carries and fixes the findings of the release review.

- Spare cells at both levels, 26 clusters of seven cells in each slice and
  35 in the top, for fixes in the metal layers alone. The hand-off lists
  them in a spare map for each level.
- The top's clock tree is built on a trunk of its own down the centre column
  and along the spine, the west channel and the east strip, with taps at most
  300 um apart and delay buffers that balance the branches.
- Each slice's reset synchronizer stays apart in synthesis and sits beside
  the slice's ``rst_n`` pin. The slice timing views are written from
  sign-off's extraction, with on-chip variation and setup and hold values
  that follow the pin's slew.
- The ECO rounds, the views and the figures read the cell Liberty that
  sign-off reads (revision 0.1.3). Flat timing runs against both revisions.
- The timing exceptions of the sign-off modes end on registers and pins
  that the RTL names, so the count of excepted endpoints no longer moves with
  the antenna diodes that routing adds.
- The ECO rounds buffer the loads of a slow driver that has no larger size.
- After global placement each reset synchronizer is relinked into the scan
  chain beside its new place, and each isolation clamp of slices 2 and 3 is
  placed beside its slice pin, since the net from the pin to the clamp is
  held from repair.
- Placement repair and the ECO rounds' slew and capacitance pass read the
  nets that carry ``scan_mode`` alone with ``scan_mode`` free, as in shift.
- ECO round 2 sizes and buffers the slow stages of the setup paths within
  0.3 ns on sign-off's extraction, launch registers included, because the
  flow reads long nets lighter than sign-off does.
- Every block pin is placed at its release 1.0 position. The pin placer had
  placed them afresh in each run, and the development runs of 1.1 moved 749
  of the 829 pins by up to 89.9 um within their regions.

.. list-table::
   :header-rows: 1

   * - figure, *Release run 3*
     - slice
     - block
   * - setup WNS, slow / fast
     - +0.269 / +3.773 ns
     - +0.309 / +2.759 ns
   * - hold WNS, slow / fast
     - +0.183 / +0.036 ns
     - +0.257 / +0.076 ns
   * - clock latency, register skew (slow)
     - 1.528 ns, 0.196 ns
     - 2.950 ns, 0.429 ns
   * - power
     - 25.15 mW
     - 133.92 mW
   * - spare cells
     - 182 in 26 clusters
     - 245 in 35 clusters
   * - utilization, with / without spares
     - 51.92% / 51.68%
     - 88.64% / 88.58%

Every timing figure rests on the platform's cell Liberty, revision 0.1.3,
which sign-off reads.

What stays open at 1.1:

- Flat timing passes its 0 ns bar with both cell Liberty revisions, but
  misses the release's 0.1 ns goal in three places: hold at the fast corner
  (+0.032 ns with revision 0.1.3, +0.018 ns with 0.1.4) and setup at the slow
  corner with 0.1.4 (+0.050 ns). The causes are traced in the record of
  *Release run 3*, and their fixes need a rebuild of both levels.
- The top's register skew is 0.429 ns at the slow corner, above the 0.3 ns
  aim. It was 0.311 ns with the pins of the development runs (*Release run
  2*) and 0.454 ns in *Closing run 2*.
- DR-36, DR-44 and DR-64 of the review table.
