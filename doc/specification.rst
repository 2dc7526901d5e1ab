Gyumri-AQM specification
========================

Gyumri-AQM is the dual-queue coupled AQM with queue protection of a
remote-MACPHY cable node chip, built in IHP SG13G2 for a 120 MHz core clock.
It serves up to four service groups. Each group has 256 aggregate service
flows, and every flow has a classic queue and a low-latency queue. For every
packet that the queue manager enqueues, the block receives a descriptor and
returns a verdict a fixed 12 cycles later. The verdict tells the queue manager
which queue the packet joins and whether it is dropped, marked with CE or
redirected by queue protection. Dequeue reports tell the block how long
packets waited. You configure the block over APB.

The block (``aqm_top``) contains one hardened partition (``aqm_slice``) for
each group, placed four times as ``u_slice0`` to ``u_slice3``, and the common
top logic. Slices 2 and 3 are on the switched supply VDD_SW, which the board
turns off on nodes with two groups. Port lists, field layouts, the register
map and the exact arithmetic are given in *Gyumri-AQM interface* and are not
repeated here.

How a packet is decided
-----------------------

Every flow has a base probability p'. Its PI controller updates p' once per
update interval from the flow's classic queue delay, its previous delay and
its target delay. A classic packet is dropped with probability p'^2, or marked
instead when it is ECT(0) and classic ECN is enabled. A low-latency packet is
marked with the higher of the coupled probability 2p' and the native ramp of
the low-latency queue delay. Low-latency packets are never dropped.

Queue protection keeps flows that do not respond to marks out of the
low-latency queue. The 5-tuple and flow index of a low-latency packet are
hashed to one of 512 microflow buckets. The packet advances its bucket's
expiry time by its length times its marking probability, and the score is the
time by which the new expiry is ahead of the current time. When the score exceeds
the flow's protection threshold, the packet is redirected to the classic
queue and treated there as a classic packet that may be marked.

Probabilities are held in ``PROB_W`` bits, set in ``aqm_pkg``. Any width from
12 to 20 is accepted, and it moves the slice area more than any other choice,
while throughput and latency do not depend on it. This release uses 12, the
width at which the synthesized slice comes nearest the estimate of 18,000
cells.

All times are in ticks of ``time_now``, a 24-bit count that the top advances
every ``TICK_DIV`` clock cycles (1 us at the reset value).

Slice
-----

A slice serves one group. It contains five units, a configuration endpoint
and four memories.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - enqueue intake
     - ``aqm_enq_intake``
     - registers the descriptor at the west pins and hashes the 5-tuple and
       flow index to a 9-bit bucket index
   * - PI controller
     - ``aqm_pi_ctrl``
     - on each update request, reads the flow's target, PI state and classic
       delay and writes the new p', ages and previous delay
   * - decision
     - ``aqm_decision``
     - forms p'^2, the coupled probability and the ramp, draws the random
       number and sets drop and mark
   * - queue protection
     - ``aqm_qprot``
     - charges the bucket, writes it back, decides the redirect and runs
       the bucket scrubber
   * - dequeue intake
     - ``aqm_deq_intake``
     - writes each report's sojourn time into its queue's half of the
       sojourn word
   * - configuration endpoint
     - ``aqm_slice_cfg``
     - serves the configuration bus, holds the slice registers, arbitrates
       the memories and runs the sweep after reset

Pipeline
~~~~~~~~

Edges are counted from the ``clk`` edge that samples the descriptor at the
slice pins (edge 0), and cycle n lies between edges n and n + 1. Every
descriptor takes the same path, so the latency never depends on traffic or
state.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - The descriptor is sampled into the intake register at the west pins.
   * - 1
     - The flow configuration, PI state and sojourn macros sample the read
       of the descriptor's flow. The bucket index is registered.
   * - 2
     - The three read words are captured at the macro pins.
   * - 3
     - The unpacked fields, the aged low-latency delay and the saturated
       coupled probability are registered.
   * - 4
     - The partial products of p'^2 and of the ramp are registered.
   * - 5
     - p'^2 and the low-latency probability, the higher of the coupled
       probability and the ramp, are registered.
   * - 6
     - The bucket macro samples the read of the descriptor's bucket. The
       partial products of length times probability are registered.
   * - 7
     - The bucket word is captured at the macro pins, and the saturated
       charge and ``time_now`` are registered.
   * - 8
     - The bucket write-back, formed in cycle 7, is sampled by the write
       port. The score is registered and the random generator steps.
   * - 9
     - The verdict register drives the east pins.

The slice latency is therefore 9 cycles, within the limit of 10. The top adds
two register stages on the descriptor path and one on the verdict path, so the
latency at the block pins is 12 cycles in every group, within the limit of 14.

The bucket update is the one-cycle loop of the design. In cycle 7 it
compares the tag, tests the expiry, adds the charge and applies the cap,
because a second descriptor to the same bucket can follow two cycles later.
That descriptor's bucket read is sampled at its own edge 6, which is edge 8
of the first one and the same edge as the first one's write-back. The
two-port wrapper serves that read from the write data (see below), and this
is the bypass for back-to-back packets. No other forwarding path
exists. The score leaves the loop at edge 8 and is compared with the flow's
threshold in cycle 8.

The distance of the expiry from ``time_now`` and the charge are added in
carry-save form, so the loop has a single carry chain. Every multiply is split
into two partial products in one cycle and their sum in the next, and none
starts in a capture cycle of a macro, because the capture registers of three
macros far apart feed cycle 2. The hash is one XOR tree per bucket bit and
needs only cycle 0.

Access to the memories
~~~~~~~~~~~~~~~~~~~~~~

The descriptor path has priority on the single-port flow memory and on the
read ports of the two-port memories. A group sends a descriptor at most every
second cycle, so each of these ports is free in at least one of any two
consecutive cycles. The configuration bus, the PI controller and the scrubber
use those free cycles. A configuration access therefore ends within 8 cycles,
and a PI update writes its result within 8 cycles of ``upd_valid``. The top
requests one update every ``UPD_PERIOD`` cycles, which is 64 or more, so only
one update is ever in flight.

Memories
~~~~~~~~

Every memory is a macro of the kit's SRAM library behind a wrapper of its own
that ties the BIST pins off and ``A_DLY`` and ``B_DLY`` to 1. The two-port
macros use port A for reads and port B for writes.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macro
     - size (um)
     - read delay (ns)
   * - flow configuration, 256 x 64
     - ``aqm_sram_1p_256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 5.2
   * - PI state, 256 x 32
     - ``aqm_sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.3
   * - sojourn times, 256 x 32
     - ``aqm_sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 5.3
   * - buckets, 512 x 32
     - ``aqm_sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 6.6

The read delays are from clock to data at the slow corner. They take most of
the 8.333 ns period, so every read data bus is captured by a register placed
at the macro pins. The only logic before that register is the merge gate of
the two-port wrapper. The bucket macro, at 6.6 ns and 6.9 ns with the 5% late
derate, leaves about 1.15 ns for that gate, the setup time and the clock skew
after the 0.25 ns setup uncertainty. Global placement pulls these registers
towards their loads in the band, so the flow moves every capture register and
its merge gates in front of the macro pins, just outside the halo (*Slice
placement 4: read data registers at the macro pins*).
The four macros take 436,364 um2 in each slice.

The kit's two-port macros have no collision handling, so the two-port wrapper
(``aqm_sram_2p_ctrl``) never presents one address on both ports in one cycle.
When a write meets a read of its own address, the write is held for one cycle
and its bits are merged under its mask into that read's data. The held write
goes into the macro at the next edge, and the wrapper asserts ``wr_busy`` for
that cycle, in which its users must not write. This matters most for the
sojourn memory, where a report writes only its own queue's half of the word
and the merge keeps the stored other half.

The bucket memory is always written whole, so its wrapper is built with
``FULL_MASK``. There a write that meets a read of its own address goes into
the macro at once, the read is not sent to the macro, and the read takes the
write data. No write is held and ``wr_busy`` stays low. A held write-back
would take port B in every free cycle of a flood of one bucket, which is the
only cycle in which the scrubber can write (see *Bucket expiry*).

A second read of the same address can follow in the cycle of the held write,
for example a PI read after a descriptor read of the same flow. The macro
would then see the address on both ports. The wrapper does not send that read
to the macro and serves it from the last captured word, which is the merged
word of that address.

Slice reset and sweep
~~~~~~~~~~~~~~~~~~~~~

The memories are not reset. After every slice reset the slice sweeps the PI
state, sojourn and bucket memories to defined values, which takes 512 cycles.
During the sweep descriptors get a plain verdict at the fixed latency and
reports are ignored. The values and the rest of this behaviour are given in
*Gyumri-AQM interface*, section "Slice reset and sweep". The flow table keeps
its contents across a reset, and no reset changes an entry (*Resets*). Write
every flow's entry before the group carries traffic, and again after the
slice's supply returns.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - APB slave
     - ``aqm_apb``
     - ``pclk`` domain, passes each access to the core domain by a toggle
       handshake and holds ``pready`` low until it returns
   * - registers
     - ``aqm_regs``
     - core domain, global controls, broadcast copies, indirect access to each
       slice's flow table and PI state
   * - timebase
     - ``aqm_timebase``
     - the ``time_now`` count
   * - update sequencer
     - ``aqm_update_seq``
     - walks the 256 flows once per update interval and sends ``upd_valid``
       and ``upd_flow`` to every powered slice
   * - counters
     - ``aqm_counters``
     - five verdict counters for each group
   * - isolation clamps
     - ``aqm_iso_clamp``
     - AND gates in ``PD_TOP`` on every output of slices 2 and 3
   * - stream pipeline
     - ``aqm_stream_pipe``
     - two descriptor stages, one verdict stage and two report stages for
       each group
   * - reset synchronizers
     - ``aqm_reset_edge_sync``, ``aqm_reset_sync``
     - assertion and release of ``rst_n`` and ``presetn`` on the clock edges
       of their own domains, and of the core reset into ``pclk``; release
       of each slice's reset from the core reset

Configuration rules
-------------------

Broadcast registers
~~~~~~~~~~~~~~~~~~~

The PI gains, shifts, slice controls and seed are written once in the top and
delivered to every slice. The top keeps a copy of each of the four registers
and one delivery mark for each register and slice. A write updates the copy
and sets the register's marks for all slices. Each slice's configuration bus
delivers its marked registers before any other access. Whenever a slice leaves
reset, after a core reset or when ``ISO_EN`` is cleared for slices 2 and 3,
all four marks of that slice are set again. A slice that was off or held in
reset during a write therefore starts with the values that you last wrote, and
never with the reset values. A slice reports ready only after its sweep has
ended and all its marks are clear. The timing of a broadcast write against a
PI update is given in *Gyumri-AQM interface*, section "Ordering and shared
resources".

Idle queues
~~~~~~~~~~~

The PI state word keeps a 2-bit age for each queue of the flow. An update of
a flow that saw no report of a queue since its last update increases that
queue's age, up to 3, and a report resets it to 0. Once the age of the classic
queue reaches ``IDLE_UPDATES``, the flow is updated with a classic delay of 0,
so p' falls while the queue is empty. The native ramp uses a low-latency delay
of 0 under the same rule. ``IDLE_UPDATES`` is 1 at reset, can be set from 1
to 3, and 0 turns aging off for both queues.

A backlogged queue that drains slowly must not be taken for an empty one. You
must choose ``IDLE_UPDATES`` so that ``IDLE_UPDATES`` update intervals of 256
times ``UPD_PERIOD`` cycles exceed the longest gap between two dequeues of a
backlogged queue. The 2-bit age limits the longest idle time to 3 intervals.
A scheduler that can leave a backlogged queue for longer needs a longer
update interval or aging turned off.

Bucket expiry
~~~~~~~~~~~~~

The 24-bit ``time_now`` wraps after 2^24 ticks, and an expiry is compared
with it as a signed difference, which is valid within half the wrap (2^23
ticks). Three rules keep every stored expiry inside that range.

``time_now`` only counts forward from 0 after a core reset. ``TIME`` is read
only, because a write that moved the count back or far forward would leave
every stored expiry up to 2^23 ticks ahead of it, and queue protection would
redirect idle microflows until the count caught up.

A bucket's expiry is never set more than 2^18 ticks ahead of ``time_now``.
The largest threshold (65,535) plus the largest charge (65,535) is 131,070,
which is below 2^18. A bucket at or below its threshold therefore never
reaches the cap with one more charge, and the capped score still exceeds
every threshold, so the cap never hides a redirect. A heavy microflow
therefore cannot push its expiry past half the wrap.

The scrubber reads one bucket every 64 cycles in a free cycle and rewrites an
expired bucket with expiry ``time_now``. A descriptor read takes at most every
second cycle of the bucket port, so the scrubber's read is at most one cycle
late, and its write never meets another write because the bucket wrapper
holds none. Each bucket is therefore visited once in every 32,768 cycles,
give or take one cycle, and within 32,772 cycles of the sweep after a reset.
That is at most 32,772 ticks, far inside half the wrap, so an idle bucket
never looks backlogged. A scrubbed bucket gives the same verdicts as the
expired bucket it replaces.

Floorplan
---------

Slice
~~~~~

The slice places its four macros in two rows along its north and south edges,
with their pins facing a logic band in the middle. The macros have their
signal pins on one long edge, so the north row is placed R0 and the south row
MX.

.. list-table::
   :header-rows: 1

   * - macro
     - row
     - corner
     - orientation
   * - flow configuration
     - north
     - west
     - R0
   * - PI state
     - north
     - east
     - R0
   * - buckets
     - south
     - west
     - MX
   * - sojourn times
     - south
     - east
     - MX

Each macro is placed flush with its core corner and has a 20 um halo that
keeps standard cells out. Descriptors enter the band on the west, and
verdicts and reports use the east edge of the band, so no stream wire crosses
a macro. The clock, reset, configuration bus, update request, ``time_now``,
``slice_ready`` and scan pins are placed on the south edge in the gap between
the two south macros, clear of their halos.

Block
~~~~~

The block places the slices in a 2 x 2 array with slices 0 and 1 in the west
half and the switched slices 2 and 3 in the east half.

.. list-table::
   :header-rows: 1

   * - instance
     - half
     - row
     - orientation
   * - ``u_slice0``
     - west
     - north
     - R0
   * - ``u_slice1``
     - west
     - south
     - MX
   * - ``u_slice2``
     - east
     - north
     - R0
   * - ``u_slice3``
     - east
     - south
     - MX

The south row is mirrored, so every slice's south gap faces a horizontal
spine between the rows. A centre column runs from the north edge to the south
edge between the halves, and the top logic is placed in the spine and the
column. Descriptors of groups 0 and 1 enter the west edge level with their
slices and cross a 40 um channel into them. The spine carries the descriptors
of groups 2 and 3 east from the west edge, the verdicts and reports of groups
0 and 1 to and from the east edge, and the configuration, update, time and
scan wires of all four slices. Verdicts and reports of groups 2 and 3 use the
east edge level with their slices. A strip of top logic beside the east edges
of slices 2 and 3 holds their verdict clamps and output registers.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
   * - west channel
     - 40
   * - centre column
     - 150
   * - east strip
     - 40
   * - spine
     - 200
   * - north and south edge channels
     - 10

The column and the spine are the only channels wider than the 40 um that the
chip floorplan allows for plain channels, and both hold top logic.

.. list-table::
   :header-rows: 1

   * - block pins
     - edge
   * - ``desc{g}_valid``, ``desc{g}_data``
     - west
   * - ``verdict{g}_valid``, ``verdict{g}_data``, ``report{g}_valid``,
       ``report{g}_data``
     - east
   * - clock, reset and APB
     - north, over the column
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, under the column

Every pin stays where release 1.0 placed it, because the chip's wiring to the
block is drawn to those positions. Up to release 1.0 the pin placer placed the
pins in a region for each interface (the descriptors of groups 0 and 1 in a
window centred on their slice's descriptor pins), and it placed them again in
every run. The first runs of release 1.1 moved 749 of the 829 signal pins by
up to 89.9 um within their regions (*Release run 2*). The flow now places each
pin at its release 1.0 position from ``flow/aqm_top/pin_positions.tcl``,
which ``flow/aqm_top/freeze_pins.py`` generates from the block abstract of the
release 1.0 hand-off, and stops on a port that has no position. A change of
pins is a change of the block's interface and needs a new file.

Sizes and margins
~~~~~~~~~~~~~~~~~

Utilization is counted as standard-cell area plus macro area over the core
area, on the routed database, and must be 52%. The clock tree and repair add
15 to 20% to the placed standard-cell area. A core sized from the placed area
alone would end at 55 to 56% after routing, so the core is sized from 1.2
times the placed area::

   core area = (1.2 x placed area + 436,364 um2) / 0.52

The core width follows from the south row. The bucket macro (685.49 um) and
the sojourn macro (702.83 um) leave a gap of 411.68 um in a 1,800 um core, and
371.68 um of it is clear of the halos for the south pins. The north row's
macros take 1,487.31 um and leave 312.69 um between them. A width of 1,800 um
also gives the block an outline of about twice as wide as tall.

The core height follows from the area. The first outline was sized from the
placed area of *Slice placement 2* with the 1.2 growth factor, which gave 235
rows (888.30 um). The routed slice then measured only 5.3% above its placed
area, so its utilization came out at 48.9% (*Slice route 2*). At RTL freeze
the core is sized from the routed area of the frozen RTL instead::

   core area = (345,012 + 436,364) / 0.52 = 1,502,646 um2

At 1,800 um this is 834.8 um, rounded up to 221 rows of 3.78 um (835.38 um).
The slice routed on that core measures 52.0% (*Slice route 3*). The logic
band lies between the 219.77 um bucket macro and the 136.97 um PI state macro
and is 438.6 um high inside the halos. Margins of 10.08 um on the east and
west and 11.34 um (three rows) on the north and south give a slice outline of
1,820.16 x 858.06 um.

The die width is the west channel, two slices, the column and the strip,
which is 3,870.24 um. The die height is two slices, the spine and the two edge
channels, which is 1,935.36 um on the row grid. The ratio is 2.00.

The spine height is set by its wires. The west half carries about 420
horizontal stream and configuration wires, of which 358 are stream wires (258
descriptor wires of groups 2 and 3, 66 report wires and 34 verdict wires of
groups 0 and 1). Metal3 and Metal5 are the horizontal layers, each at a 0.42 um
pitch, which gives 4.76 tracks per um. The spine comes out at 196.56 um on the
row grid and has 936 tracks. Next to the centre column, where the register
file and the update sequencer sit, about 615 nets cross the spine on a placed
block (*Top route 1*), so the router keeps only 0.2 of Metal3 and 0.1 of
Metal5 in reserve there.

The 40 um west channel holds the two descriptor stages of groups 0 and 1
(258 flops for each slice) at about 70% density. The TopMetal1 pairs that
feed the cells in the two 40 um strips are therefore 2.5 um wide, because the
via stacks from a strap down to Metal1 close Metal2 and Metal4 beneath it. The
supply trunks beside them have no stacks and close only TopMetal1 tracks.

Spare cells
-----------

Both levels carry spare cells, so that a functional or timing fix found after
tape-out can be made in the metal layers alone. A fix of this logic most often
needs a gate to change a condition (NAND, NOR, an AND-OR or OR-AND term), a
multiplexer to select or bypass a value, an XOR to correct a compare or a
count bit, an inverter for polarity, a buffer to repair a slow or long net,
and now and then a flop for a missed state bit or pipeline stage. The spares
are grouped in clusters of seven cells of two kinds, and the kinds alternate
over the layout, so that every cluster has one of the other kind as a
neighbour.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - A
     - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``,
       ``sg13g2_dfrbp_1``
   * - B
     - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_8``,
       ``sg13g2_dfrbp_1``

The two buffer strengths cover a local net (``buf_2``) and a long one or a
high fanout (``buf_8``). An XNOR is an XOR and the inverter of the same
cluster. The flop has an asynchronous reset like every flop of the design.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - logic cells
   * - slice
     - 26
     - 182
     - about 18,000
   * - top
     - 35
     - 245
     - about 12,400

The logic cells are counted on the placed database, with the port and
repair buffers. In the slice the 182 spares are about 1% of its logic. The
top's logic lies in the long, narrow west channel, spine, column and east
strip, so its cluster count is set by the distance to a spare rather than by
its cell count. On the placed block of *Closing run 2*, 14 clusters left a
logic cell 475 um from the nearest spare, and 35 clusters are the fewest
that bring every cell within 200 um (195 um). The top therefore carries 245
spares, 2% of its logic, in 4,800 um2, which is 0.4% of its channel area.

The clusters are placed after global placement. Their centres are chosen
among the placed logic cells by a farthest-point search, which starts at the
cell nearest the centroid and adds each time the logic cell farthest from
every centre chosen so far. Every logic cell of the level must then have a
cluster centre within about 200 um. In the slice the centres fall in the logic
band and beside the macros, and in the top in the spine, the centre column,
the west channel and the east strip. The detailed placer legalises the spares
with the rest of the cells.

Every spare input is tied to a ``sg13g2_tielo`` of its cluster, with at most
eight inputs on a tie cell because of the library's fanout limit. The outputs
are left open. The reset pin of a spare flop is tied low as well, so the flop
is held in reset and has a known state in simulation. Its clock pin is tied
low, so it is not a sink of the clock tree. Spare gates and tie cells are
marked ``dont_touch``, which keeps them from timing repair and from every ECO
round. Spare flops cannot be marked, because the tree builder stops on a
``dont_touch`` flop, but no path ends at them and no repair changes them. The
spares are made after the scan chains are stitched, so spare flops are in no
chain, and the scan checks count them apart. Slices 2 and 3 carry their own
spares on VDD_SW, and the top's spares are on VDD.

A metal-only fix uses the spare map of the hand-off, which lists each spare
(``name, cell, x, y``). The fix disconnects the chosen spare's inputs from
their tie cell and connects them and its output to the nets of the fix,
using the cluster nearest the logic that changes.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - use
   * - ``clk``
     - 120 MHz
     - 8.333
     - core, every slice and most of the top
   * - ``pclk``
     - 50 MHz
     - 20
     - APB slave, asynchronous to ``clk``
   * - shift clock
     - 20 MHz
     - 50
     - scan shift, on both ``clk`` and ``pclk`` ports in ``shift`` mode

The block is timed in three modes: ``func``, ``func_sw_off`` (slices 2 and 3
off, clamps on) and ``shift``. A powered slice runs in ``func_sw_off`` exactly
as in ``func``, so the slice uses its ``func`` constraints in both modes.
Clock gates (``aqm_clock_gate``, on ``sg13g2_slgcp_1``) serve the PI
controller, the register file and the counters.

At the slice pins, the top's part of every port path is 2.5 ns in each
direction, counted from the mean clock arrival, and the slice keeps 5.58 ns.
The top balances its clock tree to the insertion delay of the slice timing
views. The derivation is in *Slice port budgets*.

Only the APB handshake and the resets cross between ``clk`` and ``pclk``.
Every single-bit crossing passes an ``aqm_sync`` (two flops). A multi-bit
value is launched at the same edge as the toggle that announces it and held
until the next transfer, so it is sampled no earlier than two periods of the
destination clock after it was launched.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - method
   * - request toggle
     - ``pclk`` to ``clk``
     - ``aqm_sync``
   * - direction, address and write data
     - ``pclk`` to ``clk``
     - held with the request toggle
   * - acknowledge toggle
     - ``clk`` to ``pclk``
     - ``aqm_sync``
   * - error and read data
     - ``clk`` to ``pclk``
     - held with the acknowledge toggle
   * - core half out of reset
     - ``clk`` to ``pclk``
     - ``aqm_sync``
   * - core reset into the handshake's APB half
     - ``clk`` to ``pclk``
     - assertion and release through ``aqm_reset_edge_sync``

The constraints bound the path delay of every held value to one period of
the destination clock (8.333 ns into ``clk`` and 20 ns into ``pclk``), without
clock skew, which leaves a full period of margin against the two-period
sampling delay.

Top clock tree
~~~~~~~~~~~~~~

The top logic lies in a cross of narrow regions around the four slices: the
40 um west channel, the 200 um spine, the 150 um centre column and the 40 um
east strip. A tree that divides the die into equal squares puts its branch
buffers inside the slices, where they cannot be placed, and the legalizer
moves them into the spine far from their loads. The top therefore builds its
own trunk along these regions and lets the tree builder build only the local
trees below fixed tap points (``flow/aqm_top/clock_trunk.tcl``, run before
the tree builder).

The ``clk`` pin is on the north edge over the column. A trunk runs south
down the column to the hub, where the column crosses the spine. From the
hub, one trunk runs west along the middle of the spine to the west channel
and one east to the east strip, and at each end a trunk runs north and south
along the channel. The column north and south of the spine is fed from the
hub. Trunk buffers are ``sg13g2_buf_16`` and stand at most 300 um apart.

Every top register and clock gate hangs on the tap of its own region. A
region is cut along its length into bins of at most 300 um, and every bin
with a sink gets one tap buffer at the centre of its sinks. The tree builder
then builds the tree below each tap in the spine and the column
(``clock_tree_synthesis -clk_nets`` with the tap nets, the gated nets and
``pclk``), with clusters of at most 8 sinks, because the kit's fanout limit
of 8 holds on clock nets too.

The west channel and the east strip are too narrow for the tree builder's
trees, which round every tap up to 16 leaves of ``sg13g2_buf_16`` with dummy
loads. There a bin also closes at 64 sinks, and each tap
(``sg13g2_buf_8``) drives up to 8 leaf buffers (``sg13g2_buf_4``) of up to
8 neighbouring sinks each, which the trunk script places itself. The channel
taps hang on the channel's own trunk, whose spine end is the channel root,
and no channel net has a non-default rule.

.. list-table::
   :header-rows: 1

   * - region
     - extent of the sinks (um)
     - top registers on ``clk`` (*Closing run 2*, placed)
     - taps
   * - west channel
     - x 0 to 40, y 180 to 1,740
     - 501
     - one every 300 um of height or 64 sinks, on the channel's own trunk
   * - spine, west half
     - x 40 to 1,860
     - 270, and the register file gate (115 behind it)
     - one every 300 um of length, fed from the west trunk
   * - centre column, with the hub
     - x 1,860 to 2,010, y 555 to 1,540
     - 790
     - one every 300 um of height, fed from the hub
   * - spine, east half
     - x 2,010 to 3,830
     - 92, and the four counter gates (640 behind them)
     - one every 300 um of length, fed from the east trunk
   * - east strip
     - x 3,830 to 3,870, y 380 to 1,550
     - 170
     - one every 300 um of height or 64 sinks, on the channel's own trunk

No leaf net runs more than 300 um from its driver to any of its loads, and
the trunk's buffers stand at most 300 um apart. In *Closing run 2* the tree builder's own tree
had nets up to 1,360 um long (``clknet_6_63_0_clk_regs``), and the one at
950 um (``clknet_6_57_0_clk_regs``) is what ECO round 2 mends. A trunk
chain also runs south of the hub down the column. With this tree ECO round 2
should find no register clock pin over its slew limit, and it is kept as a
guard.

The clock-tree check (``make clock-tree``) measures every leaf net of the top,
that is every clock net that drives a register or slice clock pin, from its
driver pin to its farthest load pin, and fails above 300 um. It gives the
routed length of each net beside it without a limit, and a routed database
with no wire on a leaf net fails. The trunk, tap and gate nets above the
leaves are listed as well, without a limit, because a trunk net's pins lie
a few um beyond its buffers' spacing. On the routed database of *Release run
1* before its ECO rounds, the longest leaf net
(``clknet_5_0__leaf_g_group[0].u_counters.counter_clk``) runs 173.3 um from
its driver to its farthest load, on 267.1 um of routed wire, and the longest
trunk net (``clk_trunk_east_north_1``) 304.9 um. On the signed-off block of
*Release run 3* the longest of 462 leaf nets runs 217.8 um and the longest
trunk net (``clk_root_east``) 301.1 um. The ``pclk`` port net, whose
length the pin placement sets, is not counted.

Slice clock pins
^^^^^^^^^^^^^^^^

Every slice has its ``clk`` pin on the spine edge, in the gap between its
south macros (x 994 um for slices 0 and 1, x 2,964 um for slices 2 and 3).
The registers inside a slice are reached 1.093 to 1.425 ns after its pin at
the slow corner and 0.508 to 0.683 ns at the fast corner (slice timing views
of *Closing run 2*). The port budgets count from the mean arrival on both
sides, so a slice's pin must be reached earlier than the top's registers by
the midpoint of that range, 1.259 ns at the slow corner.

Each pair of slices above and below the spine shares one buffer placed in
the spine between their pins, about 100 um from each. These two buffers are
fed from the spine trunks by branches of their own, and the tree builder
does not touch them. The slice pins are the nearest sinks to the hub in
wire, but their 1.26 ns of internal delay sets the least insertion delay of
the top's registers: the top's registers are delayed to the slices, not the
other way round.

Balance
^^^^^^^

After the tree is built, each tap and each slice branch is balanced at the
slow corner. The latency of a tap is the mean arrival at its registers, and
that of a slice branch is its pin arrival plus the midpoint of the slice
view's clock latency. The target is the latest branch of the first pass.
Every branch more than half a step earlier gets delay buffers
(``sg13g2_buf_4``, about 0.12 ns each) in front of its tap, and the step is
repeated with the new arrivals, in up to five passes. The delay that every
tap of a channel needs is put in front of the channel root, 120 um into the
spine, so that only the remainder stands in the channel.
The gated branches have the gate and a deeper tree below it, so their gates
are fed from the trunk as near the hub as their place allows.

Skew aim and its limits
^^^^^^^^^^^^^^^^^^^^^^^

The aim is 0.3 ns of skew over the top's registers at the slow corner, from
0.454 ns in *Closing run 2*. Three things limit it:

* the tree below a tap, whose depth and leaf loads the tree builder sets
  (it does not balance trees that it builds from different nets);
* the step of a delay buffer, which leaves each branch up to half a step off
  its target;
* the corners: a branch balanced with buffers is slower at the slow corner,
  in proportion, than one balanced with wire, so the skew at the fast corner
  can be larger than at the slow one.

On the placed database of *Release run 1*, with wires estimated from
placement, the project's clock-tree check measures (*Trunk channel trial*):

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder alone
     - trunk with channel leaves
   * - skew over the top's registers, slow / fast (ns)
     - 0.984 / 0.803
     - 0.196 / 0.173
   * - clock cells in the west channel
     - 78 (3,366 um2)
     - 89 (1,624 um2)
   * - delay buffers
     - none
     - 222 ``sg13g2_buf_4``
   * - global-route overflow
     - 28 edges
     - 0

These are estimates. On the routed and signed-off block of release 1.1
(*Release run 3*) the skew over the top's registers is 0.429 ns at the slow
corner (2.664 to 3.093 ns) and 0.158 ns at the fast corner, above the aim.
The balance runs on placement parasitics and sets the delay of each tap,
not the spread below it. After routing, the tree builder's subtrees below the
spine and column taps spread by 0.16 to 0.29 ns each, and the east strip's
leaves arrive about 0.25 ns before the mean. With the pins of the
development runs the skew was 0.311 ns (*Release run 2*). Balancing on the
extraction of the routed block is the next step. The least insertion delay is set by the slice branches: a slice pin is
reached at about 1.65 ns at the slow corner, and its registers 1.3 ns later.

The first form of the trunk let the tree builder build below the channel
taps too. In *Release run 1* that put 178 clock cells and 30 delay buffers
into the west channel and stopped global routing with congestion there. The
tree builder's own tree stopped there as well, by one or two tracks on 28
edges of group 1's stage window, so the block is built with the trunk.
``TOP_CLOCK_TRUNK = 0`` in the block's flow settings builds the tree
builder's tree instead, for comparison only.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB slave. Each passes
``aqm_reset_edge_sync`` in its own clock, a two-flop synchronizer that asserts
as well as releases on clock edges. Every register therefore enters and
leaves reset just after an edge of its own clock. The paths from the last
stage through the cleared registers to the APB half and its outputs meet one
clock period.

A slice's reset tree is too large for that: the clearing that it carries
reaches the memories' pins up to two ``clk`` cycles after the edge. The
swept memories are rewritten after every reset, but the flow table is kept.
Each slice therefore takes its ``rst_n`` into a flop, ``rst_sampled_n``, at
the first ``clk`` edge after it falls. From that edge the flow table's
enable, and with it its write and read, is held low, and the slice's
registers are cleared by ``rst_n`` or ``rst_sampled_n``, whichever is later,
so their clearing starts only after the enable is already low. A write that
the flow table took at or before that edge is complete; one that it did not
take is never performed. Release is not delayed: ``rst_n`` releases the
registers at once, and ``rst_sampled_n`` lets the enable follow at the next
edge, before which no access can be asked for. The path from the core reset
synchronizer through the slice's synchronizer to ``rst_sampled_n`` is timed
with the clear arcs on, and so is whatever the core reset reaches at the
flow table's pins through the top's registers in that cycle (``make
flat-timing``).

``presetn`` clears only the transfer state of the APB half. The request and
acknowledge toggles of the handshake stay in step across it, so an access
that the APB half has passed to the core domain completes there and its
response is dropped, and the APB half waits for its acknowledge before it
issues the next request. The core reset clears the core half of the
handshake, and a second ``aqm_reset_edge_sync`` in ``pclk`` carries it to
the APB half's toggle, acknowledge and response registers. The request
address, data and write bit have no reset, because a reset of the APB half
would change them while the core half may be loading them.

A core reset alone clears the stream pipelines, counters, time count, update
sequencer and registers, and every slice then sweeps its memories. While it
is asserted, descriptors and reports are ignored and APB accesses end with
``pslverr``. An APB reset alone abandons a transfer in progress and leaves
traffic, registers and counters untouched. The outcome of each reset during a
transfer, and of the first access after it, is given in *Gyumri-AQM
interface*, section "Ordering and shared resources".

Each slice has its own reset synchronizer in the top, fed by the synchronized
core reset. For slices 2 and 3 it is also held while ``ISO_EN`` is 1, except
in ``scan_mode``. All four slices therefore leave a core reset at the same
edge.

Every flop behind a reset is cleared through its asynchronous pin, in a path
timed from the synchronizer's clock edge, so the logic itself needs only a
clean pulse. The minimum length is
set by the synchronizers that the reset passes in the slower clock, so that
both flops of each synchronizer in that clock also sample the asserted reset.
Two periods of that clock and one period of margin give the minimum. Each
reset must stay asserted for at least 3 periods of the slower of the two
clocks (60 ns at the rated clocks). The same length holds when both resets
are asserted together.

Power intent
------------

The UPF defines two power domains, both on ``VSS``.

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
   * - ``PD_TOP``
     - ``VDD``
     - the top logic, ``u_slice0`` and ``u_slice1``
   * - ``PD_SW``
     - ``VDD_SW``
     - ``u_slice2`` and ``u_slice3``

Every output of ``PD_SW`` is clamped to 0 at the parent by an AND gate of
``aqm_iso_clamp``, a standard cell in ``PD_TOP``. The clamps are enabled while
``ISO_EN`` is 1 and ``scan_mode`` is 0. Inputs of ``PD_SW`` need no clamp,
because they are driven from the powered domain. Both domains use the same
voltage, so no level shifter is needed.

To turn slices 2 and 3 off, you set ``ISO_EN`` and only then let the board
drop VDD_SW. To turn them on again, you wait until VDD_SW is back and clear
``ISO_EN``. That releases the slice resets, which starts the sweep and the
broadcast delivery. The slices are ready when bits 2 and 3 of ``STATUS`` in
the top are 1. ``ISO_EN`` is 1 after reset, so slices 2 and 3 stay isolated
until you clear it.

Static IR drop must stay within 2% per rail at 1.25 times the power of the
full-rate, random-bucket workload in all four groups. The drop scales with the
current, so that limit is 1.6% at the workload's power. It is divided between
the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - part
     - drop at workload power
   * - slice, from the TopMetal2 crossing points through its own grid
     - 0.7%
   * - top, from the taps through its TopMetal2 and TopMetal1 straps
     - 0.7%
   * - what the two runs model apart, such as how the slice current spreads
       over its pins
     - 0.2%
   * - sum, 2% at 1.25 times the power
     - 1.6%

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - nets
   * - slice
     - Metal1
     - cell rails
     - 0.44
     - 3.78
     - VDD, VSS
   * - slice
     - Metal5
     - over the macros
     - 2.0
     - 12.0
     - VDD, VSS
   * - slice
     - TopMetal1
     - north-south
     - 3.0
     - 50.4
     - VDD, VSS
   * - top
     - TopMetal1
     - north-south, in pairs to Metal1
     - 6.0 (2.5 in the strips)
     - east pair of the column, strips and spine
     - VDD, VSS
   * - top
     - TopMetal1
     - north-south trunks to TopMetal2 only
     - 10.0 (8.0 in the strips, 6.0 for the column's west pair)
     - four and the west pair in the column, two in each strip
     - VDD, VSS
   * - top
     - TopMetal2
     - east-west
     - 30.0
     - 100
     - VDD, VSS
   * - top
     - TopMetal2
     - east-west, over slices 2 and 3
     - 8.0
     - 100
     - VDD_SW

The pitch of a pair of straps is given once for both nets, and the VDD and
VSS straps on TopMetal2 alternate 50 um apart. The Metal5 straps
of the slice cross the macros' Metal4 supply pins, and its TopMetal1 straps
are also its supply pins. The top uses TopMetal2 for power only. Its straps
cross every slice and join every slice TopMetal1 pin that they cross. Over
slices 2 and 3 a VDD_SW strap lies between each VSS and VDD strap and joins
the slices' VDD pins, which connects them to VDD_SW and to nothing else. The top
carries current from the north and south taps on its own TopMetal1 straps in
the west channel, the column, the east strip and across the spine, so the top
grid is connected without the slices and the top's figure includes the path
from the edge taps. Most of that current runs on the trunks, which span the
die from the south edge strap to the north edge strap and join every
TopMetal2 strap of their net that they cross. The column's west pair has no
via stacks to Metal1, so that Metal2 to Metal5 stay open beside slices 0 and
1, where the descriptor nets of groups 2 and 3 turn into the column, and the
column rows draw from the east pair. With straps of 14 um and no
trunks the block's drop was 1.19% on VSS (*Top route 3*). The slice run is fed at the points where the top's
TopMetal2 straps cross its pins, so its figure includes its own TopMetal1. A
script of the project adds the two levels' drops for each rail and holds the
sum to 1.6%.

VDD and VSS have six TopMetal2 taps each, three on the outermost strap along
the north edge and three along the south edge. VDD_SW has four taps, two over
each of slices 2 and 3 on the strap nearest its middle.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's TM2.bR), in straps and rings too. The
VDD and VSS straps keep 20 um apart, and over slices 2 and 3 each VDD_SW strap
keeps 6 um from the straps on either side of it.

Test
----

Every flop is a scan flop. Each slice has 2 chains between its own scan
ports, and the top has 3 of its own, so the block has 11. No chain crosses a
clock domain or a supply.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 2g and 2g + 1
     - ``clk``
     - slice g
   * - 8 and 9
     - ``clk``
     - top
   * - 10
     - ``pclk``
     - top, APB slave

``scan_mode`` is 1 for the whole test, and ``scan_en`` is 1 during shift. In
``scan_mode`` the reset synchronizers are bypassed so that the tester
controls every reset, and the clock gates pass the clock while ``scan_en`` is
1. ``ISO_EN`` neither clamps nor holds a slice in reset in ``scan_mode``, so
the clamps are open for the scan outputs of slices 2 and 3 and every chain can
be shifted from the reset state. Shift requires VDD_SW to be on.

Verification
------------

The reference model (``model/aqm_model.py``) implements the arithmetic, the
sweep and the memory state of *Gyumri-AQM interface*, and places every event
at its edge at the slice pins. ``model/gen_slice_cases.py`` builds each slice
case from it and writes the stimulus and the expected verdicts and register
reads into ``tests/cases/`` (``slice_NAME.stim`` and ``slice_NAME.verdicts``). The slice
testbench (``aqm_slice_tb``) replays a case and compares every verdict,
register read and ready flag. The block testbench (``aqm_top_tb``) drives all
four groups and APB with a model of its own and checks every verdict, counter
and register read. You select a run with ``+test=NAME``, and the block runs
also take ``+seed=N``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``aqm_slice_tb +test=workload``
     - full-rate descriptors and reports on all 256 flows, with PI updates
   * - ``aqm_slice_tb +test=reset``
     - sweep from unknown memory contents, resets in traffic and during the
       sweep, an access in the first cycle after each reset; outputs hold
       until a ``clk`` edge samples ``rst_n`` and are 0 from it. It is also run
       with ``+verilator+rand+reset+2`` (random start) and
       ``+verilator+rand+reset+1`` (all ones)
   * - ``aqm_slice_tb +test=sojourn``
     - reports against descriptor and PI reads of the same sojourn word at
       every offset, for both queues
   * - ``aqm_slice_tb +test=pi``
     - idle decay, ``IDLE_UPDATES`` 0 to 3 with slow queues, gain changes,
       flow-table writes against descriptors
   * - ``aqm_slice_tb +test=wrap``
     - idle buckets across a wrap of ``time_now``, a heavy microflow held by
       the expiry cap
   * - ``aqm_slice_tb +test=scrub``
     - descriptor pairs two cycles apart on one bucket while the scrubber
       runs
   * - ``aqm_slice_tb +test=lap``
     - full-rate descriptors to one bucket in the phase that takes every
       free cycle of the scrubber, reports between them, PI updates every
       64 cycles and configuration reads, for two laps of 32,768 cycles, then
       one probe of every other bucket, which must read as idle
   * - ``aqm_slice_tb +test=bucket``
     - back-to-back descriptors of several flows that hash to four buckets
   * - ``aqm_slice_tb +test=registers``
     - reset values, register fields, overrun flags, control bits, coupling
       shift and seed
   * - ``aqm_top_tb +test=workload``
     - full rate in all four groups, counters, and the throughput and latency
       figures
   * - ``aqm_top_tb +test=registers``
     - register map, unmapped addresses, accesses to isolated slices right
       after reset, flow tables
   * - ``aqm_top_tb +test=reset_core``, ``reset_apb``, ``reset_both``
     - each reset alone and both together, at the minimum length, at every
       offset across a transfer, in traffic
   * - ``aqm_top_tb +test=power``
     - power-down and power-up of slices 2 and 3 while groups 0 and 1 carry
       traffic, broadcast writes while they are isolated
   * - ``aqm_top_tb +test=gains``
     - gain and shift changes in mid-traffic, idle classic queues
   * - ``aqm_top_tb +test=scrub``
     - scrubber across half the wrap, report and descriptor alignment,
       overruns

The workload runs print ``FIGURE group_mpps`` and ``FIGURE latency_cycles``.
The block must show at least 60 Mpps in its slowest group and the 12 cycles
given above in every group. The block workload also gives the switching
activity for the power and IR runs. The sign-off runs the testbenches on the
RTL and the netlists, with coverage and mutants. Beside them, the following
are run:

* a scan shift simulation through all 11 chains on the final netlist, started
  with ``ISO_EN`` at its reset value
* a four-state simulation (Icarus) in which no control output is unknown
  after reset
* a four-state simulation with slices 2 and 3 driven unknown and the clamps
  on, in which no block output or APB read data is unknown while slices 0 and
  1 keep passing traffic
* flat timing across the hierarchy
* the floorplan check, which holds the placed design and the flow settings to
  the utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers above
* the IR script, which adds the two levels' drops for each rail

Each has a make target, and ``make signoff`` runs all of them after the
sign-off of both levels: ``scan-slice`` and ``scan-top`` (``tests/scan``),
``fourstate`` and ``fourstate-netlist`` (``tests/fourstate``),
``flat-timing`` and ``clock-tree`` (``tests/timing``), ``ir-sum``
(``tests/power``), ``layout-tm2`` and ``layout-vddsw`` (``tests/layout``), and
``slice-check`` and ``top-check`` (``scripts/check_floorplan.tcl``). Each also
has a target with a bad input, which must fail. The run records give their
results.

The faults found in the review of the plan, and the runs that cover each of
them, are listed in *Gyumri-AQM design review*.

RTL freeze
----------

The RTL under ``rtl/`` was frozen at commit ``4ce0e40``. The slice and block
outlines above are sized from the routed area of that RTL, and every layout
figure in the run records from *Slice route 3* to *Slice route 5* and from
*Top route 1* to *Top route 4* is of that RTL. A later change to ``rtl/``
reopens the layout of both levels and their sign-off.

One change was made after the freeze. ``aqm_slice_tb +test=lap`` showed that
a full-rate flood of one bucket stalled the scrubber for as long as the flood
lasted: every scrubber check met the held write-back of the flood in the
bucket wrapper and retried the same bucket, so no bucket was scrubbed and
every idle bucket read as backlogged once ``time_now`` had moved half the
wrap. The bucket wrapper now writes a colliding full-mask write at once
(``FULL_MASK``). The change removes 14 word-level cells from the slice, so
the outline stands, and the closing run lays out and signs off both levels
on the changed RTL.

A second change, for release 1.1, adds a ``keep`` attribute to the flops of
``aqm_reset_sync`` and changes no function. Synthesis had merged the
synchronizers of slices that share their reset inputs (slices 0 and 1, and
slices 2 and 3), so one gate in the centre column drove the resets of two
slices across the spine, against the rule in *Resets* that each slice has
its own synchronizer. With the attribute the four synchronizers stay apart,
and the flow places each beside its slice's ``rst_n`` pin after global
placement. The scan chains are stitched before that move, so the flow then
takes each synchronizer's pair of flops out of its chain and puts it back
after the scan flop nearest to its new place, and removes any placement
buffer between the pair and its reset gate.

The layout of *Release run 5* carries five later changes to ``rtl/``. The
mends of errata F1 and F2 of releases 1.0 and 1.1, which release 1.2 had
planned as a metal-only ECO, are now in the RTL. ``TIME`` is read only
(*Bucket expiry*), every reset asserts on the clock edges of its domain, each
slice takes its reset on a ``clk`` edge and holds the flow table's enable low
before its registers are cleared (*Resets*), and the two-port wrapper again
asserts that its users leave the write port free in the cycle of a held
write. The outline and the pins stand.
