Gyumri-AQM design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Every
fault that they could show is listed below with its failing case, its
severity, the fix now in the design and the run that covers it. No
requirement was eased. A later change of the architecture is reviewed in the
same way and added here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After power-up, or when VDD_SW returns, the PI state, sojourn and
       bucket words are random (unknown in simulation). The first descriptor
       reads an unknown p', and its drop bit reaches ``verdict0_data`` as an
       unknown. The PI and bucket updates read before they write,
       so the unknown never clears. From all ones, p' is at full scale and almost
       every classic packet is dropped.
     - high
     - After every slice reset the slice sweeps the three memories to defined
       values in 512 cycles. Descriptors get a plain verdict at the fixed
       latency, reports are ignored, and the slice shows not ready until the
       sweep ends.
     - ``aqm_slice_tb +test=reset``, run from unknown, random
       (``+verilator+rand+reset+2``) and all-ones (``+verilator+rand+reset+1``)
       memory contents, which checks every verdict from the first descriptor
       after each reset. ``aqm_top_tb +test=power`` for the return of VDD_SW.
       The four-state simulation is planned.
   * - DR-2
     - A classic report of flow 3 writes bits 31:16 of its sojourn word under
       a mask at the edge where a low-latency descriptor of flow 3 reads the
       word. Forwarding the whole write word gives the read an unwritten
       lower half, so the ramp, the mark and the charge come from a wrong
       delay. A PI read meets a low-latency report in the same way.
     - high
     - The two-port wrapper never presents one address on both ports. The
       write is held for one cycle and merged under its mask into the read
       data.
     - ``aqm_slice_tb +test=sojourn`` and ``aqm_top_tb +test=scrub``, which
       place a report and a descriptor of one flow at every offset from -3 to
       +3 cycles, for both queues.
   * - DR-3
     - Flow 9's classic queue drains with a last report of 40 ms against a
       15 ms target. No later report comes, every update reads 40 ms, and p'
       climbs to full scale. A new classic connection of the flow then loses
       almost every packet.
     - high
     - A flow with no classic report for ``IDLE_UPDATES`` updates is updated
       with a classic delay of 0. The low-latency delay of the ramp ages in
       the same way.
     - ``aqm_slice_tb +test=pi`` (idle decay) and ``aqm_top_tb +test=gains``
       (idle queues), which stop a flow's reports and check that p' falls at
       the rate the gains give.
   * - DR-4
     - ``ISO_EN`` resets to 1, which holds slices 2 and 3 in reset and clamps
       their scan outputs to 0. The tester reads 0 on 4 of the 11 chains, and
       the ``ISO_EN`` flop, itself on a chain, resets the slices whenever a 1
       shifts through it.
     - high
     - In ``scan_mode`` ``ISO_EN`` neither clamps nor holds a slice in reset.
       Shift requires VDD_SW on.
     - The scan shift simulation through all 11 chains on the final netlist,
       started with ``ISO_EN`` at its reset value (planned).
   * - DR-5
     - After an odd number of accesses, ``presetn`` alone resets the request
       toggle and the core performs an access that nobody issued. ``rst_n``
       alone during a pending access clears the core's toggles, the core
       replays the failed access after the reset, and the next access ends at
       once with stale data.
     - high
     - Each reset asserts and releases on its own domain's clock edges.
       ``presetn`` clears only the APB half's transfer state and leaves the
       request and acknowledge toggles in step, so an access passed to the
       core completes there once and is never replayed. The core reset clears
       the core half and reaches the APB half's toggle, acknowledge and
       response registers through a synchronizer in ``pclk``, so accesses end
       with ``pslverr`` until both halves are out of reset. Each reset lasts
       at least 3 periods of the slower clock.
     - ``aqm_top_tb +test=reset_core``, ``+test=reset_apb`` and
       ``+test=reset_both``, which assert the resets for 3 ``pclk`` periods at
       every ``clk`` offset across a transfer, in traffic, and check that no
       access is repeated and that the first access after the reset returns
       correct data.
   * - DR-6
     - The VDD and VSS taps are on the north and south edges and TopMetal2
       runs east to west. The only north-south conductors were the slices'
       TopMetal1 pins, which the slice run held at the supply and the top run
       saw only as abstract pins. About 0.3% fell between the two runs, and
       0.8% + 0.8% + 0.3% gave 2.38% at 1.25 times the power.
     - high
     - The top carries current north to south on TopMetal1 straps of its own,
       and its TopMetal2 straps cross every slice about every 100 um. The
       slice run is fed at those crossings. Each level may drop 0.7%, 0.2% is
       held for what the runs model apart, and a script holds the sum to
       1.6%.
     - The IR check of both levels' sign-off on every rail, and the script
       that adds them (planned).
   * - DR-7
     - After reset ``ISO_EN`` is 1 and slices 2 and 3 are held. A write to a
       group 2 flow entry raises ``cfg_req`` to slice 2, whose ``cfg_ack`` is
       clamped to 0, and ``pready`` stays low until a core reset.
     - high
     - An access to an isolated or held slice ends at once with ``pslverr``
       and read data 0 and raises no ``cfg_req``. The update sequencer and
       the broadcast skip the slice.
     - ``aqm_top_tb +test=registers``, which accesses the flow tables, slice
       registers and PI state of slices 2 and 3 right after reset, and
       ``aqm_top_tb +test=power``, which does the same while they are off and
       groups 0 and 1 carry traffic.
   * - DR-8
     - The PI update needs ``ALPHA`` and ``BETA``, which are kept in the top,
       but no slice port carried them.
     - medium
     - The configuration bus also writes the slice registers in
       ``aqm_slice_cfg``, and the top broadcasts each write to every powered
       slice.
     - ``aqm_top_tb +test=gains`` and ``aqm_slice_tb +test=pi``, which change
       the gains in mid-traffic and check the following updates against the
       model.
   * - DR-9
     - Bucket 17's flow goes idle with expiry E. Half a wrap of ``time_now``
       later, E - now reads as positive again, and the next low-latency
       packet hashed there is redirected with no backlog.
     - medium
     - A scrubber rewrites every expired bucket in free cycles and visits
       each one within 32,768 cycles, far inside half the wrap.
     - ``aqm_slice_tb +test=wrap`` and ``aqm_top_tb +test=scrub``, which idle
       buckets across more than half the wrap and check that the next packets
       are not redirected.
   * - DR-10
     - Length times probability was registered at the edge that ended cycle
       6, the edge at which the bucket also had to be written back. Merging
       the two left about 0.3 ns at the slow corner before global-route
       pessimism.
     - medium
     - The bucket word is captured at edge 7 and written back at edge 8,
       and the verdict is registered at edge 9. The slice latency is 9
       cycles and the block latency 12.
     - ``FIGURE latency_cycles`` of ``aqm_slice_tb +test=workload`` and
       ``aqm_top_tb +test=workload``, ``aqm_slice_tb +test=bucket`` and
       ``+test=scrub`` for back-to-back descriptors on one bucket, and placed
       timing at the slow corner on the bucket update path.
   * - DR-11
     - A slice as narrow as its north row (about 1,550 um) gave a die of
       about 3,400 x 2,000 um at 52%, a ratio of 1.7.
     - medium
     - The slice core is about 1,800 um wide and its height follows from the
       utilization. The die is about 3,850 x 1,920 um.
     - The floorplan check of the placed block, and the outline goal set at
       RTL freeze. The placed area of the current slice gives a ratio of
       1.90.
   * - DR-12
     - The west half of a 130 um spine carries about 422 horizontal wires on
       618 Metal3 and Metal5 tracks, 68% before the spine's own logic and the
       power vias.
     - medium
     - The spine is about 200 um high, with about 950 tracks.
     - The global route overflow and congestion map of the top.
   * - DR-13
     - A core of (280,000 + 436,364) / 0.52 um2 holds 55 to 56% after the
       clock tree and repair add 15 to 20% to the placed area.
     - medium
     - Utilization is measured on the routed database, and the core is
       sized from 1.2 times the placed area.
     - The utilization step of the floorplan check on the routed slice.
       Until the slice is routed it projects from the placed slice, which
       gave 51.9% in *Slice placement 3: core sized from the placed area*.

Second review
-------------

A second review of the plan found four more cases. Each is settled in the
specification and in *Gyumri-AQM interface*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - status
     - fix
     - covered by
   * - DR-14
     - The broadcast writes skip slices 2 and 3 while they are held. When
       ``ISO_EN`` is cleared, the slices leave reset with the reset values of
       the gains, shifts, controls and seed instead of the values that were
       written.
     - fixed
     - The top keeps a copy of each broadcast register and a delivery mark
       for each slice. Every slice reset release marks all four registers
       again, and a slice reports ready only after delivery.
     - ``aqm_top_tb +test=power``, which writes the broadcast registers while
       slices 2 and 3 are isolated, releases them and checks their registers
       and updates against the model.
   * - DR-15
     - A backlogged classic queue that the scheduler serves less often than
       once per update interval has no report at an update. With aging after
       one update, its delay is taken as 0 and p' falls while it is
       backlogged.
     - settled by a rule, with a limit
     - ``IDLE_UPDATES`` sets the number of updates without a report after
       which a queue counts as idle, from 1 to 3, and 0 turns aging off, for
       both queues. You must choose it so that its number of update
       intervals exceeds the longest dequeue gap. The 2-bit age limits the
       idle time to 3 intervals.
     - ``aqm_slice_tb +test=pi``, which sends a flow's reports every 1.5
       update intervals with ``IDLE_UPDATES`` at 2, 3 and 0.
   * - DR-16
     - A heavy microflow charged by every packet while redirected pushes its
       expiry more than 2^23 ticks ahead of ``time_now``. The signed
       difference then reads as negative, the bucket counts as expired and
       the flow escapes protection.
     - fixed
     - The expiry is limited to 2^18 ticks ahead of ``time_now``. The largest
       threshold plus the largest charge (131,070) is below the cap, so the
       cap never hides a redirect.
     - ``aqm_slice_tb +test=wrap``, which drives one heavy microflow for more
       than half the wrap period.
   * - DR-17
     - A report write is held after meeting a descriptor read of its sojourn
       word. In the next cycle a PI read of the same flow would present that
       address on port A while the held write is on port B, a collision that
       the macro does not handle.
     - fixed
     - The two-port wrapper does not send a read that meets the held write to
       the macro and serves it from the last captured word, which is the
       merged word of that address.
     - ``aqm_slice_tb +test=sojourn``, which places a report and a
       descriptor of one flow at every offset from -3 to +10 cycles of a PI
       update of that flow.

Review of the block power grid
------------------------------

The block's drop missed its share of 0.7% in *Top route 3* (VSS 1.19%), so
the block grid was changed: TopMetal2 VDD and VSS straps of 30 um in place of
14 um, VDD_SW straps of 8 um, and TopMetal1 trunks joined to TopMetal2 only,
four of 10 um in the centre column and two of 8 um in each strip. The change
was reviewed from the requirements, the specification and a description of
the change alone, with hand calculations and a resistor mesh of the straps
and the slice pins. The mesh gave VSS 1.14% on the old grid, against 1.19%
from sign-off, and 0.37% on the new one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - case
     - status
     - fix or result
     - covered by
   * - DR-18
     - Tap and strap currents at the workload: 115.5 mA on VSS, 73.4 mA on
       VDD and 42.1 mA on VDD_SW. A centre VSS tap carries 24.4 mA, an outer
       one about 16.7 mA, and a 10 um column trunk at most 4.0 mA.
     - passes
     - The heaviest TopMetal2 segment, beside a centre tap, carries
       0.41 mA/um against 16 mA/um. A trunk carries 0.40 mA/um against
       15 mA/um, and 0.054 mA in each of the 75 cuts at a strap against
       10 mA. Every margin exceeds 25 times at 1.25 times the power.
     - The review's calculation. No check of the project or of sign-off
       compares currents with the density limits; the tap currents that the
       sign-off IR solution of *Top route 4* gives are in *Gyumri-AQM
       integration notes*.
   * - DR-19
     - First-order VSS drop from an outer south tap along the edge strap,
       across the slice row and along the spine.
     - passes
     - 4.3 mV (0.36%), of which the slice row takes 2.1 mV. The wider south
       edge strap now overlaps the slice pins, which the 14 um strap missed
       by 0.12 um, and that join removes the old bottleneck of 17 um of
       channel TopMetal1 beside the taps.
     - Sign-off IR of *Top route 4* and of the *Closing run*, and ``make
       ir-sum``.
   * - DR-20
     - VDD_SW with its four taps after the straps are narrowed to 8 um. Each
       tap carries 10.5 mA.
     - passes
     - 455 um of 8 um strap from a tap to the slice edge measures 0.82 ohm,
       which gives 2.2 mV (0.18%) with the load taken off evenly. The 0.7%
       share holds.
     - Sign-off IR of *Top route 4* and of the *Closing run*.
   * - DR-21
     - TopMetal2 lines wider than 5 um side by side for over 50 um (TM2.bR).
     - passes
     - VDD and VSS straps keep 20 um apart, and each VDD_SW strap keeps
       6.00 um from the straps on either side. A VDD_SW strap over 10 um wide
       would fail.
     - ``make layout-tm2`` on the GDS of the *Closing run*.
   * - DR-22
     - The south edge VSS strap (y 0.34 to 30.34 um) lies 0.34 um inside the
       outline, so a wide chip TopMetal2 line along the south edge could come
       within 5 um of it, which no check of the block can see.
     - settled by a rule
     - The chip must keep its TopMetal2 5 um clear of the block outline, and
       *Gyumri-AQM integration notes* give that keep-out. Narrowing the edge
       strap would move its centre off the slice feed points.
     - *Gyumri-AQM integration notes*, outline and keep-out.
   * - DR-23
     - The column trunks take 15 of the 33 TopMetal1 tracks that the column
       had outside its two pairs, and *Top route 3* used nearly all of them
       for the clock, reset, APB and scan wires that run north-south there.
     - passes
     - Those wires move to Metal2 and Metal4, which have over 300 tracks each
       across the column. Without the column trunks VSS would still read
       0.43% to 0.51%, so they can be dropped if the column does not route.
     - Global route of *Top route 4*: 0 overflow on every layer, TopMetal1
       at 950 of 37,155 (2.6%).
   * - DR-24
     - Slice feed points under the wider straps.
     - passes
     - The strap centres do not move, so the slice's own IR run keeps its
       feed points. The wider straps also reach the pin ends and add feed
       points that the slice run leaves out, so its figure stays on the safe
       side.
     - Sign-off IR of the slice and ``make ir-sum``.
   * - DR-25
     - LVS of VDD_SW against VDD with the trunks, the wider straps, the moved
       strip pairs and the east-strip join. The 30 um VDD straps over slices 2
       and 3 now also cover the ends of VDD_SW slice pins.
     - passes
     - No new shape touches a VDD_SW shape. The join keeps 3.00 um from the
       moved strip pair, and the VDD crossings over slices 2 and 3 carry no
       via.
     - Sign-off LVS of *Top route 4* and of the *Closing run*, and ``make
       layout-vddsw`` on the GDS of the *Closing run*.
   * - DR-26
     - TopMetal1 spacing of the wide trunks, 2.00 um apart and 3.32 um from
       the column and strip pairs.
     - passes
     - Above the 1.64 um minimum. The kit's rules for wide TopMetal1 lines
       are left to the kit's DRC deck.
     - Sign-off DRC of *Top route 4* and of the *Closing run*.

Review of the column strap pair
-------------------------------

Detailed routing of the block stalled at the north-east corner of
``u_slice1``, where the descriptor nets of group 3 turn into a 29 um lane
between the slice edge and the via stacks of the column's west strap pair
(*Column lane trial*). That pair now joins TopMetal2 alone, like the column
trunks, and the column rows draw from the east pair. The change was reviewed
on the closing run's database and its sign-off IR solution, with a resistor
ladder of each Metal1 rail and its stacks. Applied to the old grid, the ladder
gave the sign-off voltage of every cell pin west of x 1,886 um to within
0.38 mV.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - case
     - status
     - fix or result
     - covered by
   * - DR-27
     - Drop along the Metal1 rails of the column rows, which now draw from
       the east pair alone. The longest run is 104.9 um, from the east stack
       to the westmost cell at x 1,866.72 um.
     - passes
     - The worst rail (VSS at y 1,069.74 um) rises from 0.7 to 2.7 mV of
       local drop. The block's worst moves into the column, estimated at
       VDD 0.46% (was 0.37%) and VSS 0.50% (was 0.49%), against 0.7%.
       *Closing run 2* measured VDD 0.368% and VSS 0.469%, with the worst
       drop still in the east spine.
     - Sign-off IR of *Closing run 2*.
   * - DR-28
     - Spine rows that cross x 1,886 to 1,906 um lose their stacks there.
     - passes
     - The gap between stacks in the spine grows from 81.9 to 156.5 um, and
       the farthest cell sits 77.4 um from a stack (40.2 um before). The
       spine's estimated worst, VDD 4.3 mV and VSS 4.7 mV, stays under the
       column's.
     - Sign-off IR of *Closing run 2*.
   * - DR-29
     - Current in the west pair, which now only ties TopMetal2 straps of its
       own net.
     - passes
     - At most 1.9 mA (VDD) and 2.4 mA (VSS) on the 6 um line and 0.05 mA
       per TopVia2 cut, from the closing run's current files, which bound the
       new grid. No check compares these with the kit's current limits.
     - Sign-off power grid check of *Closing run 2*.
   * - DR-30
     - Every column rail must still reach a stack.
     - passes
     - Each of the 456 column rails runs unbroken from x 1,862.88 to
       2,007.36 um, because the keep-out bands block placement only, and
       each keeps its east stack. Each column rail now has exactly one stack,
       so a stack that pdngen left out would leave its rail floating.
     - Sign-off IR connectivity and LVS of *Closing run 2*.
   * - DR-31
     - TopMetal1 spacing of the new pair. The trunk script starts a strap at
       the value that pdngen took as its centre, so the pair sits 3.00 um
       east of the old one.
     - passes
     - VDD 1,889.80 to 1,895.80 um and VSS 1,899.80 to 1,905.80 um, 6.32 um
       from the first trunk, above the 1.64 um space. The spacing check of the
       trunk script runs before any trunk is laid, so it does not compare
       trunks with each other.
     - Sign-off DRC of *Closing run 2*.
   * - DR-32
     - TM2.bR, VDD_SW, the slice feed points and ``make ir-sum``.
     - passes
     - No TopMetal2 or VDD_SW shape changes and the slice feeds stay. The
       estimated sums are VDD 0.52% and VSS 0.55%, or 0.65% and 0.69% at
       1.25 times the power. ``make ir-sum`` on *Closing run 2* gave VDD
       0.432% and VSS 0.520%.
     - ``make layout-tm2``, ``make layout-vddsw``, sign-off LVS and ``make
       ir-sum`` on *Closing run 2*.

Review of release 1.1 plans
---------------------------

Release 1.1 adds spare cells at both levels and replaces the tree builder's
own tree at the top with a trunk, taps and a balance step. Both plans were
reviewed from the requirements, the specification, the trunk and balance
scripts and the ECO scripts alone. The coverage of the spare clusters was
counted on the placed databases in the build folder (17,914 logic cells in
the slice, 9,452 in the top, buffers and ties aside) with the plan's own
farthest-point search. The tree figures are the trial's estimates from
placement, and every figure from a routed database is still to be run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - Coverage of the top by 14 clusters. The farthest-point search on the
       placed top leaves its farthest logic cell 393 um from a centre, and
       3,189 of the 9,452 logic cells are more than 200 um away. The west
       channel (1,560 um) gets only three centres. Measured along the wires
       (Manhattan), the farthest cell is 512 um away.
     - medium
     - The top's count now follows from its channel lengths and not from 1%
       of its cells, and the specification says so. Counted over every placed
       logic cell with the port and repair buffers (12,375), the search needs
       35 clusters to stay within 200 um (195 um), so the top carries 245
       spares. The distance is a straight line. The spare script reports the
       radius of each run.
     - The spare script's report (FLW 803) in the release run (to be run).
   * - DR-34
     - Coverage of the slice by 26 clusters.
     - passes
     - The farthest logic cell is 164 um from a centre in a straight line
       and 190 um along the wires. With 18 clusters it would be 209 um.
     - The review's count on the placed slice.
   * - DR-35
     - The balance step stops on a spare flop of the top. The spares are made
       after global placement, so they are in the database when
       ``clock_balance.tcl`` runs. ``all_registers -clock_pins`` returns
       every register, the spare flops with their tied clock pins too, and
       ``get_name [lindex [get_property $pin clocks] 0]`` is then called on
       an empty list.
     - medium
     - The balance step now collects the pins with ``all_registers -clock
       [get_clocks clk] -clock_pins``, so that the spare flops are left out.
     - ``make top-cts`` with the spares in (to be run).
   * - DR-36
     - A metal-only fix that needs a flop beside logic in the west channel,
       180 um from the nearest cluster. The spare flop's clock pin must join
       a leaf clock net, but the tree builder fills its leaf nets with up to
       8 sinks, and a ninth load breaks the kit's fanout limit of 8, which
       holds on clock nets too. The reset pin has the same problem on a full
       reset net. The fix also has to leave every other wire in place,
       although the tool notes say that the detailed router moves neighbours
       and clock trunks whatever their wire type.
     - medium
     - The integration notes say that a flop fix takes a leaf net with
       room, or the cluster's ``buf_8`` as a new leaf on such a net, and a
       spare buffer on the reset, and that the fix routes only its own nets.
       The spare map does not list the clock leaves with room, which stays
       open.
     - ``make handoff`` (the spare map) in the release run (to be run).
   * - DR-37
     - Every flop of the design is a ``sg13g2_sdfrbpq_1`` or ``_2``, and the
       specification says that every flop is a scan flop. The spare flop is
       a ``sg13g2_dfrbp_1``. The floorplan check requires 0 flops without
       scan (``scripts/check_floorplan.tcl``), and it runs in CI on the slice
       placed through global placement, where the spares already are. CI
       will therefore fail at the first landing. A flop fix would also add a
       flop that no chain can reach.
     - low
     - The spare flop stays a plain reset flop, as planned. The floorplan
       check and the chain trace accept a flop without scan only under the
       spare name prefix and only with its clock and reset tied low, so that
       a flop that misses its chain still fails (``scan-slice-stray-bad``
       plants one). A flop fix adds a flop that no chain reaches, which the
       integration notes state.
     - ``slice-check``, ``top-check``, ``scan-slice``, ``scan-top`` and
       their bad inputs (to be run).
   * - DR-38
     - Tie cell fanout. A kind A cluster has 15 tied inputs and kind B has
       14 (17 and 16 with a scan flop). The kit's default fan-out limit is 8.
       The flow's ``repair_tie_fanout`` runs only at the floorplan, before
       the spares exist, so no later step splits their tie nets.
     - passes
     - Two ``sg13g2_tielo`` per cluster, or three with a scan flop. The plan
       should give this count, which is 52 (or 78) tie cells in a slice.
     - Sign-off electrical check (fanout) of both levels (to be run).
   * - DR-39
     - Spare flop with its clock and reset tied low in the four-state
       simulation, equivalence, the logic checks and timing. Its reset pin
       holds Q at 0, and each gate with every input at 0 has a known
       output. The tool notes say that sign-off needs no entry for spares.
       The count of excepted endpoints in ``record`` takes the spares'
       constant pins in as well.
     - passes
     - No change. The spare count is fixed by the script, so the endpoint
       count still does not depend on the layout. It is recorded again with
       ``--record``.
     - ``fourstate-netlist``, sign-off ``equiv``, ``rtl``, ``structure`` and
       ``constrained`` with the spares in (to be run).
   * - DR-40
     - Spares on the rails. The slices are hardened with one rail, so the
       spares of slices 2 and 3 are on VDD_SW and those of the top are on
       VDD. A later fix in the top that connects a spare to an output of
       slice 2 or 3 ahead of its clamp gives a VDD gate an input that floats
       while VDD_SW is off, and it bypasses the clamp.
     - low, settled by a rule
     - The integration notes say that a top spare never joins a net between
       a pin of slice 2 or 3 and its clamp. ``upf-check-final`` is run on
       every fixed database.
     - ``upf-check-place``, ``upf-check-final`` and LVS with the spares in
       (to be run).
   * - DR-41
     - Spares in the ECO rounds. ``eco_timing.tcl`` frees every cell within
       20 um of a new or resized cell, spares too, for legalisation, and then
       routes their tie nets again. The resizer skips the ``dont_touch``
       gates and ties. The spare flops have no path, no load on Q and no
       slew or capacitance miss, so no round sizes them. ``post_eco.tcl``
       holds every unchanged cell FIRM.
     - passes
     - A spare can move by a few microns in a round, so the spare map is
       written from the signed-off database (round 3 at the top, round 2 in
       the slice) and not from placement.
     - ``make handoff`` against the final databases (to be run).
   * - DR-42
     - Slice utilization with the spares. Kind A takes 117.9 um2, kind B
       128.8 um2 and a tie cell 7.3 um2. 26 clusters with 52 ties take
       3,585 um2, so the routed slice goes from 51.79% to 52.03% (52.05% with
       scan flops). 26 clusters in the top take about 3,600 um2 of the
       channels.
     - passes
     - No change. The outline and the die area of 1,561,806 um2 stay, and
       the floorplan check holds 52 +- 2%. The clusters sit outside the
       20 um macro halos. Utilization is reported with and without spares.
     - ``slice-check`` and ``top-check`` in the release run (to be run).
   * - DR-43
     - Length of clock nets. The plan says that no net runs more than 300 um,
       but its own trial has a 346 um net from the hub to the southern column
       tap, because ``clock_trunk.tcl`` builds no chain south of the hub and
       ``feed`` moves a tap to a more distant node when the hub is full.
       The script only logs the longest feed. The net from a gate branch
       buffer to its gate is built by neither the trunk script nor the tree
       builder, and nothing measures it.
     - low
     - A column chain now runs from the hub south to the southernmost column
       sink, as the channels have. On the same placed block the longest feed
       is then 171 um. The trunk script reports the longest feed but does not
       stop on it, and no check measures the routed clock nets' length.
     - ``make clock-tree`` on the release run (to be run).
   * - DR-44
     - Slice clock pins. The balance puts each slice pin 1.259 ns ahead of
       the top's registers, which is the midpoint of the view's earliest and
       latest register (1.093 to 1.425 ns). The port budgets count from the
       mean arrival, which the view does not hold, so every port path
       between top and slice is off by the difference between the slice's
       mean and that midpoint. That difference can reach 0.166 ns, and the
       budgets leave 0.253 ns per path.
     - low
     - Balance to the slice's mean arrival at the slow corner, which the
       slice's clock-tree check measures, and write it beside the views.
       Otherwise state the difference in the specification.
     - ``make clock-tree`` on the slice, and ``make flat-timing`` across
       slice boundaries (to be run).
   * - DR-45
     - Gated branches. The tree builder does not balance gated against plain
       branches. Each gate of the register file and the counters gets its
       own branch buffer, and the balance step finds that branch from each
       register through the gate's clock pin. The PI controller's gates are
       inside the slices and are part of the view's latency.
     - passes
     - No change.
     - ``make clock-tree`` (to be run).
   * - DR-46
     - ``pclk`` and shift. ``pclk`` is built by the tree builder alone, and
       its root is split to 8 by ``post_cts.tcl``. It is asynchronous to
       ``clk``. In shift mode both ports carry the shift clock, but no chain
       crosses between the two trees.
     - passes
     - No change.
     - Sign-off timing in ``shift`` (to be run).
   * - DR-47
     - Fanout limit of 8 on the trunk. ``feed`` fills a trunk net to at most
       8 loads, the next trunk buffer included, and delay buffers are put in
       series, so no load count grows. The splitter in ``post_cts.tcl``
       handles only ``clknet_*`` nets, but the trunk's own nets are built
       within the limit.
     - passes
     - No change.
     - Sign-off electrical check (fanout on clocks) (to be run).
   * - DR-48
     - Corners and hold at the fast corner. The balance is done at the slow
       corner only. The trial gives a skew of 0.169 ns slow and 0.139 ns
       fast. At the fast corner the slice registers arrive 1.32 to 1.51 ns
       after the edge (pin plus view) against 1.333 to 1.472 ns for the
       top's, so the skew that works against hold across slice boundaries is
       at most 0.18 ns, against 0.24 ns with the stock tree. Flat timing had
       +0.027 ns of hold at the fast corner.
     - passes, by estimate
     - No change. ECO round 3 still repairs hold on the extracted block.
     - ``make flat-timing`` in every mode at both corners, and the sign-off
       hold checks (to be run).
   * - DR-49
     - Library behind the figures. ``clock_balance.tcl`` runs in the flow
       and reads the platform's Liberty (0.1.3), but ``tests/timing/clock_tree.tcl``
       reads the kit's (0.1.4), so the trial's skew figures come from a
       different library than the balance.
     - low
     - Move the clock-tree check to the library that sign-off reads, as
       part of the single-library change of this release.
     - ``make clock-tree`` (to be run).
   * - DR-50
     - Power of the 273 ``sg13g2_buf_16`` delay buffers. From the typical
       Liberty, one takes about 0.145 pJ internally each cycle and drives
       0.017 pF of the next input, about 21 uW at 120 MHz. The 273 buffers
       take about 5.6 mW, 4% of the block's 138.19 mW, and 12,383 um2.
     - low
     - No change is needed for the limits. A smaller buffer as the delay
       step (``sg13g2_buf_4``) costs about a quarter of the power for each
       step, if the clock slew stays within its limit at the slow corner.
     - Sign-off power and IR of the release run (to be run).
   * - DR-51
     - A change of the slice view's latency. The balance reads the slow view
       at the top's tree step, and the top's stages are built again from
       synthesis whenever the views change, so the top is never balanced to
       an older view. A view whose clock path is written as a table instead
       of a scalar stops the step with FLW 974.
     - passes
     - No change.
     - The release run, which builds both levels from a clean checkout (to
       be run).
   * - DR-52
     - ECO round 2 as a guard. ``post_eco.tcl`` moves a clock pin that is
       over its slew limit behind another buffer whose input is on the same
       net. In the new tree every leaf net drives only registers, so no such
       buffer exists, and a single miss stops the round with FLW 985
       instead of mending it.
     - low
     - ``post_eco.tcl`` now takes the master of the net's driver for the new
       leaf buffer when the net has no buffer load.
     - ``make top-eco2`` in the release run, which should list no pin (FLW
       986) (to be run).
   * - DR-53
     - Determinism of the trunk and the balance. Both scripts walk the
       database and the timer's collections in a fixed order, use no random
       choice, break ties towards the first node and name each buffer from a
       counter. Placement has a fixed seed.
     - passes
     - No change.
     - Two runs of the release's flow files, compared figure by figure (to
       be run).
   * - DR-54
     - Leaf slew and fanout in the channels at the slow corner. A 64-sink
       bin is cut into 8 leaves of exactly 8 sinks, and a bin of 57 into
       seven of 7 and one of 8, so no tap or leaf net has more than 8 loads.
       A leaf (``sg13g2_buf_4``) drives 8 clock pins of 0.0027 pF and at
       most about 300 um of clock wire (0.145 fF/um at placement), about
       0.065 pF in all. The slow Liberty gives an output transition of about
       0.12 ns there and the typical one about 0.08 ns, against the 150 ps
       that sign-off allows at the typical corner. A tap (``sg13g2_buf_8``)
       drives 8 leaf inputs of 0.0035 pF and its wire, about 0.08 pF, for
       about 0.10 ns at the slow corner. The trial's worst register clock
       pin is 0.111 ns, but the record does not say at which corner.
     - passes
     - No change. The release run's record gives the worst clock pin slew
       at each corner.
     - Sign-off clock and electrical checks (clock-pin slew, fanout on
       clocks) in the release run (to be run).
   * - DR-55
     - Sinks far from their leaf. A leaf takes the next share of sinks in
       order of height and stands at their centroid, without regard to gaps.
       In a bin of 9 sinks with 8 at y 0 to 20 um and one at y 290 um, the
       second leaf takes 4 near sinks and the far one, stands at about
       y 70 um and runs 220 um to the far sink. Across the 40 um channel the
       longest leaf net is bounded by 7/8 of 340 um, 297.5 um, before
       legalisation, so the 300 um rule holds only by the margin that the
       legaliser leaves.
     - passes
     - No change to the split. The longest net is measured on every run
       (DR-60).
     - ``make clock-tree`` on the release run, once it measures net length
       (to be run).
   * - DR-56
     - Legalising the channel clock cells. Taps and leaves are created on
       top of the stage registers at their sinks' centroid and are only
       PLACED. The detailed placement inside the tree step moves them to free
       sites before ``clock_balance.tcl`` measures, so the balance sees the
       legal positions. The remaining delay buffers of a channel tap are
       legalised by ``post_cts.tcl``. The west channel's 89 clock cells take
       1,624 um2 of its 62,400 um2, and the trial found every channel clock
       net at 299 um or less after legalisation.
     - passes
     - No change.
     - *Trunk channel trial*, and ``make clock-tree`` on the release run
       (to be run).
   * - DR-57
     - Hold at the fast corner. In the Liberty a ``sg13g2_buf_4`` step
       driving the next one takes about 0.115 ns slow and 0.054 ns fast, a
       ``sg13g2_buf_16`` trunk stage keeps about the same ratio (0.47), and
       the slice view keeps 0.47 (1.259 to 0.596 ns). Clock wire, which is
       about a quarter of a 300 um trunk stage, keeps about 0.9 of its delay.
       The west channel and east strip, at the far end of 1,900 um of spine,
       are therefore later at the fast corner than the branches balanced
       with delay steps near the hub. The trial's fast skew rose from 0.125
       to 0.173 ns while the slow one fell, and the record names neither the
       branches behind it nor the slice pin arrivals at the fast corner,
       which DR-48 needs for the hold estimate across slice boundaries.
       Paths from a slice into the east strip's verdict registers lose that
       hold margin. Hold after global-route repair is +0.060 ns.
     - passes, by estimate
     - No design change. The release run's record gives the earliest and
       latest branch and the slice pin arrivals at both corners. ECO round 3
       repairs hold on the extracted block.
     - ``make clock-tree`` at the fast corner, ``make flat-timing`` and
       sign-off hold at the fast corner in every mode (to be run).
   * - DR-58
     - Fixed target when a later pass overshoots. From the second pass the
       count is rounded to the nearest step, so a branch can end up to half
       a step (about 0.06 ns) past the target, and no pass takes delay out.
       Because the target stays at the first pass's latest branch, no other
       branch chases it, so the spread stays within one step plus the
       spread inside the branches. The first pass counts 0.14 ns a step,
       more than the 0.127 ns that a last ``sg13g2_buf_4`` takes in front
       of a ``sg13g2_buf_16`` tap, so it cannot overshoot. The channel's
       common delay is the least count of its taps, and it is 0 only if a
       channel tap is the latest branch, which the slice branches prevent.
     - passes
     - No change.
     - The balance log (FLW 977, FLW 978) of the release run (to be run).
   * - DR-59
     - ECO round 2 on a channel leaf. A channel leaf net has only registers,
       so ``post_eco.tcl`` takes the leaf's master (``sg13g2_buf_4``) and
       places a new leaf at the register. The load count of the old net
       stays the same, and because the pins are moved only after the search,
       every listed pin of that net joins the first new leaf, at most 8. A
       moved register gains one step (about 0.12 ns slow, 0.05 ns fast) that
       no balance follows. Round 2 does not look at tap nets, which drive no
       register.
     - passes
     - No change, since round 2 is a guard.
     - ``make top-eco2`` in the release run, which should list no pin
       (FLW 986) (to be run).
   * - DR-60
     - No check of the 300 um rule. The specification states that no clock
       net runs more than 300 um, but ``tests/timing/clock_tree.tcl`` only
       tabulates arrivals and passes whatever it finds. The trial's 299 um
       came from a scratch measurement, and DR-55 shows that the channel
       leaves meet the rule by about 2 um before legalisation. A release run
       with one leaf moved 3 um further would go unnoticed.
     - low
     - The clock-tree check measures every leaf net of the top from driver
       to farthest load and fails above 300 um. It lists the trunk, tap and
       gate nets without a limit, since a trunk net's pins lie a few um
       beyond the buffers' 300 um spacing (304.9 um on Release run 1's
       routed database). It prints the skew over the top's registers beside
       the 0.3 ns aim without failing on it. ``make clock-tree-bad`` moves
       one register 600 um from its leaf driver on a copy and must see the
       check fail.
     - Leaf nets measured on Release run 1's routed database before its ECO
       rounds: longest 173.3 um, pass. On Release run 2's signed-off block:
       472 leaf nets, longest 210.7 um, pass; skew 0.311 ns against the
       0.3 ns aim. On Release run 3's signed-off block: 462 leaf nets,
       longest 217.8 um, pass; skew 0.429 ns against the aim.
       ``make clock-tree-bad`` fails the check as it should.
   * - DR-61
     - Determinism. The channel sinks are sorted by height with a stable
       sort, so sinks at one height keep the database order. Bins, taps,
       leaves and delay buffers are named from counters, ``feed`` breaks
       ties towards the first node, and the balance adds its arrivals in the
       timer's fixed order. The trial ran twice and gave identical databases
       after the tree and after global routing.
     - passes
     - No change.
     - Two runs of the release's flow files, compared figure by figure (to
       be run).
   * - DR-62
     - ``TOP_CLOCK_TRUNK = 0``. The flow then runs the stock tree step and
       skips the balance, which works. On the placement of *Release run 1*
       that tree stopped global routing with 28 overflow edges (GRT-0116),
       and ECO round 2 mends its long nets. The specification and
       ``config.mk`` offer the switch as an alternative build without saying
       that it does not route there.
     - low
     - The specification says that the switch gives the tree builder's
       tree for comparison, which stopped at global routing in *Release
       run 1*, and that the release is built with the trunk.
     - *Release run 1* and *Trunk channel trial*.
   * - DR-63
     - Figures of the specification. The table under "Skew aim and its
       limits" still gives the first trunk on the placement of *Closing
       run 2* (skew 0.169 and 0.139 ns, 346 um, 1,020 ``sg13g2_buf_16`` of
       which 273 are delay buffers). The text says that the southern column
       tap has no trunk buffer, but ``clock_trunk.tcl`` now builds
       ``clk_trunk_column_south``. The region table gives one channel tap
       every 300 um of height, whereas bins close at 64 sinks and the west
       channel gets 8 taps. The buffer row no longer counts the
       ``sg13g2_buf_8`` taps and ``sg13g2_buf_4`` leaves and delay steps.
     - low
     - Give the trunk with channel leaves (*Trunk channel trial*, estimates)
       in the table, with the placement that it was measured on, drop the
       346 um sentence, and give the channel taps as bins of at most 300 um
       and 64 sinks. The release run's routed figures replace them.
     - Review of the specification against the release run's record (to be
       run).
   * - DR-64
     - Setup cost of the trunk. In the trial, setup after the tree's repair
       is +0.10 ns with the trunk against +0.45 ns with the tree builder's
       tree on the same placement, and +0.063 ns after global-route repair.
       The record does not name the paths that lost 0.35 ns, although
       flat timing must keep 0.1 ns of setup in every mode and corner.
     - low
     - The release run's record names the worst setup path of the block
       after the tree and at sign-off, with its launch and capture branch.
       Global route reads setup about 0.6 ns worse than extraction on this
       kit, so no design change is made before the figures are traced.
     - Sign-off setup and ``make flat-timing`` in the release run (to be
       run).

Functional review of release 1.1
--------------------------------

The RTL of release 1.1 was reviewed against *Gyumri-AQM interface* by reading
and by simulation of the RTL with behavioural memory models. The review
worked the verdict arithmetic at its limits (widths and saturation at
p = 4095, length 2047, sojourn 65535, ``RAMP_SCALE`` 65535, thresholds 0 and
65535, the 2^18 cap and the signed expiry test across the ``time_now`` wrap),
the hash, the bucket bypass and the scrubber's drop rule, a report and a
descriptor of one flow in one cycle, held memory writes against reads, the
PI controller's pipeline under its clock gate, the register map and every
``pslverr`` case, counter clears, the APB handshake under each reset alone,
the sweep length and ``ISO_EN`` in traffic, and found them correct. It did
not check the netlists, scan, four-state behaviour, ``PROB_W`` other than 12
or timing. It found the two faults and the gap below. The faults are errata
of releases 1.0 and 1.1 and are fixed in release 1.2 by a metal-only ECO on
the spare cells. Each directed test was first run on the 1.1 RTL, where it
fails, and passes on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-65
     - F1. A broadcast write just before an update tick drops that flow's PI
       update. With ``UPD_PERIOD`` 64, ``IDLE_UPDATES`` 0 and a classic report
       of 60,000 ticks on every flow of group 0, ``GAINS`` is rewritten with
       its own value, write after write, for one walk. Whenever a write's
       core-side strobe falls in the cycle before the sequencer fires, no
       slice gets ``upd_valid`` for that flow, but the sequencer moves on. In
       the reproduction 15 of 256 updates were lost, and the PI-state word of
       flow 40 read 0x000F0000 (p' = 0) after the walk. The sequencer gated
       ``upd_valid`` with ``slice_ok``, which also waits for every marked
       broadcast register.
     - moderate
     - The sequencer takes the slice's ready and held state alone, and
       ``slice_ok`` stays for ``STATUS``. A slice is not ready until the
       sweep after its reset has ended, long after its broadcast registers
       have arrived. In the block ECO, four spare inverters feed the inverted
       ready into the nor2 gates before the four ``upd_valid`` flops.
     - ``aqm_top_tb +test=gains`` of the 1.2 tests: the reproduction, then
       a write of each broadcast register at every offset from -11 to +10
       cycles around the fires of a walk in every group, with every flow's
       PI-state word compared with the model, and the registers' arrival
       after ``ISO_EN`` is cleared in traffic and after a minimum-length core
       reset. On the 1.1 RTL the run fails with "GAINS rewrite walk: 32 PI
       words match no update". ``make formal-delivery`` proves that no
       update reaches a slice before its delivery after a reset is complete,
       with pclk tied to clk and slices that acknowledge a register write
       in one or two cycles, as the slice's own proof shows. With the
       interface's 8-cycle bound the delivery can be held back for at
       least 159 cycles, which is not settled against the 512-cycle sweep.
   * - DR-66
     - F2. A ``SEED`` write that meets a generator step hands the raw seed to
       that descriptor. Flow 5 has ``TARGET`` 0, ``QPROT_THRESHOLD`` 65535,
       ``RAMP_MIN`` 0 and ``RAMP_SCALE`` 65535, and a low-latency report of
       65535 ticks makes pl = 4095. A low-latency descriptor of flow 5 is
       sampled at edge 0 and a ``SEED`` write of 0xFFF00000 at edge 7. The
       verdict is 0x0580 (no mark, r = 0xFFF), where the interface allows
       only a marked verdict (0x05A0). The load had priority over the step,
       and the draw read the loaded state.
     - low
     - A ``SEED`` write that meets a step is loaded one edge later, into
       ``SEED`` and the generator together, so the descriptor draws from
       the stepped state. The ordering table gives the edges. In the slice
       ECO a spare flop holds the deferred load (``u_cfg.seed_defer``), and
       a spare mux, a21oi and nor2 build the new load select.
     - ``aqm_slice_tb +test=inflight``: the reproduction, then ``SEED``
       writes at every edge from n - 3 to n + 11 of seven descriptors in
       flight, seed 0 among them, against the model. On the 1.1 RTL the run
       fails with "verdict 0580, expected 05a0".
   * - DR-67
     - F3. The decision unit samples ``IDLE_UPDATES`` and ``COUPLING_SHIFT``,
       ``QPROT_EN``, ``CHARGE_SHIFT``, and ``AQM_EN`` and ``CLASSIC_ECN`` at
       different edges, so a ``SHIFTS`` or ``CONTROL`` write that reaches a
       slice while a descriptor is in flight gives that descriptor old and
       new fields together. The ordering table had no row for it.
     - gap
     - The ordering table gives the edge at which each field is sampled. The
       design is unchanged, and the model samples each field at its edge.
     - ``aqm_slice_tb +test=inflight``: each field written at every edge
       from n - 2 to n + 10 of seven descriptors in flight, with flows set
       up so that the field decides the verdict, against the model. The
       case generator checks that moving any field's edge by one changes
       verdicts.
