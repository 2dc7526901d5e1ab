Gyumri-AQM interface
====================

Gyumri-AQM takes a descriptor of every packet that a service group enqueues
and answers it with a verdict a fixed number of cycles later. The verdict tells
the queue manager which queue the packet joins and whether it is dropped,
marked with CE or redirected by queue protection. Dequeue reports tell the
block how long packets waited. You configure the block over APB.

This page gives what you see at the ports of the block (``aqm_top``) and of
the slice partition (``aqm_slice``), the register map, the arithmetic of every
verdict and the outcome wherever two requests meet on one address. The
internal pipeline and floorplan are in the specification.

Conventions
-----------

A signal is sampled at a rising edge of its clock. "Edge n" of a descriptor
is the ``clk`` edge that samples it, and later edges are counted from it.
"Cycle n" is the time between edge n and edge n + 1. All fields are unsigned
unless the text says otherwise, and ``sat(x, w)`` limits x to the range 0 to
2^w - 1. ``PROB_W`` is the internal probability width (12 in this release).
A probability p of ``PROB_W`` bits stands for p / 2^PROB_W.

Time is counted in ticks of ``time_now``, a 24-bit count that the top
advances every ``TICK_DIV`` cycles of ``clk`` (1 us at the reset value). It
starts from 0 at a core reset and only counts forward.
Delays, targets, thresholds and ramp limits all use this unit.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control; a transfer starts on ``psel``, and ``penable`` is not
       read
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 on an error and on writes
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer end and error
   * - ``desc{g}_valid``
     - in
     - 1
     - ``clk``
     - descriptor of group g (g = 0 to 3)
   * - ``desc{g}_data``
     - in
     - 128
     - ``clk``
     - descriptor fields
   * - ``verdict{g}_valid``
     - out
     - 1
     - ``clk``
     - verdict of group g
   * - ``verdict{g}_data``
     - out
     - 16
     - ``clk``
     - verdict fields
   * - ``report{g}_valid``
     - in
     - 1
     - ``clk``
     - dequeue report of group g
   * - ``report{g}_data``
     - in
     - 32
     - ``clk``
     - report fields
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - scan shift enable and test mode, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - shift clock
     - scan chains 0 to 10

Chains 2g and 2g + 1 run through slice g, chains 8 and 9 through the top's
``clk`` registers and chain 10 through its ``pclk`` registers.

Streams
-------

The three streams of a group are valid-only and have no backpressure. A
group may present a descriptor at most every second cycle, and a report at
most every second cycle, independently of each other. Every descriptor and
report offered at that rate is taken. A descriptor (or report) that arrives
in the cycle right after the previous one is discarded without a verdict,
and the slice sets its overrun flag in ``STATUS``.

Descriptor, ``desc{g}_data``:

=========  =====  ============================================
bits       width  field
=========  =====  ============================================
127:96     32     IPv4 source address
95:64      32     IPv4 destination address
63:48      16     source port
47:32      16     destination port
31:24      8      protocol
23:16      8      flow index
15:5       11     packet length in bytes
4:3        2      ECN field of the IP header
2:0        3      reserved, ignored
=========  =====  ============================================

ECN values 01 (ECT(1)) and 11 (CE) classify the packet as low latency
(L4S), and 00 (not-ECT) and 10 (ECT(0)) as classic.

Verdict, ``verdict{g}_data``:

=====  =====  ====================================================
bits   width  field
=====  =====  ====================================================
15:8   8      flow index of the descriptor
7      1      queue: 1 low latency, 0 classic
6      1      drop
5      1      mark CE
4      1      redirected to the classic queue by queue protection
3      1      plain: the slice was not ready (its sweep was running),
              so no AQM was applied
2:0    3      reserved, 0
=====  =====  ====================================================

Report, ``report{g}_data``:

=====  =====  ====================================================
bits   width  field
=====  =====  ====================================================
31:24  8      flow index
23     1      queue: 1 low latency, 0 classic
22:16  7      reserved, ignored
15:0   16     sojourn time of the dequeued packet, in ticks
=====  =====  ====================================================

Latency
-------

A descriptor sampled at edge n of ``clk`` at the slice pins gives a verdict
launched at edge n + 9, so ``verdict_valid`` is high in cycle n + 9. At the
block pins the latency is 12 cycles in every group: two register stages on
the descriptor path and one on the verdict path are added by the top.
Reports pass two register stages in the top before they reach the slice.
The latency never depends on traffic, configuration or the slice state.

Verdict arithmetic
------------------

The slice computes every verdict from the flow's configuration entry, its PI
state, its sojourn word and, for a low-latency packet, its bucket.

Classic probability
  ``pc = (p * p) >> PROB_W``, where p is the flow's base probability p'.

Low-latency probability
  ``coupled = sat(p << COUPLING_SHIFT, PROB_W)``.
  The native ramp uses the low-latency delay ``dl`` (see idle queues):
  ``ramp = 0`` when ``dl <= RAMP_MIN``, else
  ``ramp = sat(((dl - RAMP_MIN) * RAMP_SCALE) >> (24 - PROB_W), PROB_W)``.
  Then ``pl = max(coupled, ramp)``.

Random number
  Each slice has a 32-bit xorshift generator. For every descriptor that gets
  a full decision the state x steps once (``x ^= x << 13``, ``x ^= x >> 17``,
  ``x ^= x << 5``, on 32 bits) and ``r`` is the top ``PROB_W`` bits of the new
  state. Descriptors step the generator in the order of their arrival.
  Writing ``SEED`` loads the state with the written value, or with 1 when
  the value is 0. A load that meets a step waits one cycle, so the
  descriptor draws from the stepped state and the next one steps from the
  loaded seed (see the ordering table). The state starts from the reset
  value of ``SEED``.

Outcome
  Queue protection, the plain bit and the generator step do not depend on
  ``AQM_EN``. With ``AQM_EN`` at 0, drop and mark are 0. Otherwise:

  * classic, not-ECT: drop when ``r < pc``;
  * classic, ECT(0): mark when ``r < pc`` if ``CLASSIC_ECN`` is 1, else drop;
  * low latency, redirected: the packet joins the classic queue (queue bit
    0) and is marked when ``r < pc``;
  * low latency, not redirected: mark when ``r < pl``.

  Low-latency packets are never dropped.

Queue protection
  Queue protection acts on low-latency packets only, and only while
  ``QPROT_EN`` is 1. The bucket index is bits 8:0 of the CRC-16 (polynomial
  0x1021, initial value 0xFFFF, no reflection, no final XOR) over 14 bytes,
  most significant byte first: source address, destination address, source
  port, destination port, protocol and flow index. A bucket word holds a
  tag (bits 31:24, the flow index that owns it) and an expiry time (bits
  23:0). With ``now`` the value of ``time_now`` sampled at edge 7 of the
  descriptor and all time arithmetic modulo 2^24:

  * ``charge = sat((length * pl) >> CHARGE_SHIFT, 16)``;
  * the bucket is expired when its tag differs from the flow index or when
    ``expiry - now``, read as a signed 24-bit number, is 0 or less;
  * ``base = now`` if expired, else ``expiry``;
  * ``expiry' = base + charge``, limited to ``now + 2^18``;
  * ``score = expiry' - now``;
  * the packet is redirected when ``score > QPROT_THRESHOLD`` of its flow;
  * the bucket is written back with the flow index as tag and ``expiry'``.

  A redirected packet is still charged. The limit of 2^18 ticks keeps every
  expiry well inside half the wrap period of ``time_now`` (2^23 ticks), and
  it exceeds the largest threshold plus the largest charge, so the limit
  never hides a redirect. The test relies on ``time_now`` moving only
  forward, which is why ``TIME`` is read only: a write to it is ignored.

Scrubber
  The slice reads one bucket every 64 cycles in a free cycle, in index
  order, and rewrites it with expiry ``now`` when it has expired. A bucket is
  therefore visited every 32,768 cycles, give or take one cycle, under any
  traffic, far inside half the wrap period. A
  scrubbed bucket behaves exactly as an expired one, so the scrubber never
  changes a verdict; it only keeps an idle bucket from looking backlogged
  after ``time_now`` wraps.

PI update
  The top sends ``upd_valid`` with a flow index every ``UPD_PERIOD`` cycles
  and walks the 256 flows in order. Only a change of ``UPD_EN`` from 0 to 1
  starts the walk at flow 0, and the first update follows ``UPD_PERIOD``
  cycles later. Writing 1 while it is 1 leaves the walk running. A new
  ``UPD_PERIOD`` applies to the interval in progress. The next update follows
  once that interval has lasted the new period, or at once if it already has.
  A slice that is not ready, isolated or held in reset misses the updates of
  that time, and its flows are updated again on the next walk. Every other
  slice gets every update, whatever the configuration traffic. For the update
  of flow f the slice reads the flow's target ``T``, its PI state (p,
  ``age_c``, ``age_l``, ``prev``) and its classic delay ``dc``, then writes:

  * ``age_c' = 0`` if a classic report of f arrived since the last update of
    f, else ``min(age_c + 1, 3)``; ``age_l'`` likewise for low-latency
    reports;
  * ``d = 0`` if ``IDLE_UPDATES`` is not 0 and ``age_c' >= IDLE_UPDATES``,
    else ``d = dc``;
  * ``dp = prev << (16 - PREV_W)``, with ``PREV_W = 28 - PROB_W``;
  * ``delta = (ALPHA * (d - T) + BETA * (d - dp)) >>> GAIN_SHIFT``, signed,
    with an arithmetic shift;
  * ``p' = sat(p + delta, PROB_W)``, which also stops at 0;
  * ``prev' = d >> (16 - PREV_W)``.

  The gains are the values in the slice when ``upd_valid`` is sampled.

Idle queues
  A queue counts as idle once ``IDLE_UPDATES`` updates of its flow have
  passed without a report of that queue. An idle classic queue is updated
  with a delay of 0, so p' falls instead of rising on a stale delay. The
  native ramp uses ``dl = 0`` while the low-latency queue is idle, and
  otherwise the stored low-latency delay. A report of the queue since the
  last update ends the idle state at once. ``IDLE_UPDATES`` of 0 turns aging
  off. Choose ``IDLE_UPDATES`` so that ``IDLE_UPDATES`` intervals of 256
  times ``UPD_PERIOD`` cycles exceed the longest dequeue gap of any
  backlogged queue. With 1, a queue without a report since the last update
  counts as empty, which suits a busy scheduler. With a 2 ms interval the
  longest idle time is 6 ms, so a queue that the scheduler can leave for
  6 ms needs a longer interval.

Memory words
------------

==================  ======  =====================================================
memory              words   word
==================  ======  =====================================================
flow configuration  256     63:48 ``RAMP_SCALE``, 47:32 ``RAMP_MIN``,
                            31:16 ``QPROT_THRESHOLD``, 15:0 ``TARGET``
PI state            256     p', ``age_c`` (2), ``age_l`` (2), ``prev``
                            (``PREV_W`` = 28 - ``PROB_W``), from bit 31 down
sojourn             256     31:16 classic delay, 15:0 low-latency delay
bucket              512     31:24 tag, 23:0 expiry
==================  ======  =====================================================

Software writes and reads the flow configuration through the flow-table
window, and can read the PI state of every flow, which shows p' and the
ages. The sojourn and bucket words are not visible. Software must write every flow's entry before the group carries
traffic, since the table is not reset.

Slice reset and sweep
---------------------

The memories are not reset. After every slice reset the slice writes every
PI state word to p' = 0, ages 3 and ``prev`` 0, every sojourn word to 0, and
every bucket to tag 0 and expiry ``time_now``. The sweep takes 512 cycles.
While it runs:

* descriptors get a plain verdict (queue from the ECN field, drop, mark and
  redirected 0, plain 1) at the fixed latency, and the random generator does
  not step;
* reports and ``upd_valid`` are ignored;
* the flow table and the slice registers can be read and written;
* ``slice_ready`` is 0;
* a read of the PI-state window returns either the old or the swept word.

``slice_ready`` rises 512 cycles after the release of ``rst_n``. A descriptor
sampled within 8 cycles of that edge, before or after, can get either a plain
or a full verdict; every later one gets a full verdict.

The slice takes ``rst_n`` at the first ``clk`` edge after it falls and
clears its registers just after that edge. Until then it runs on. While
``rst_n`` is asserted, ``verdict_valid``, ``cfg_ack`` and ``slice_ready`` are
0 from that edge on. A configuration access that is open when the slice
takes the reset is abandoned and never acknowledged. The flow table's enable
is held low from the same edge until the first edge after release, so a
flow-table write is either completed whole at or before that edge or never
performed, and a reset changes no other flow-table entry. ``rst_n`` releases
the registers at once, with no added cycle.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and slice reset (asynchronous assert)
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 128
     - descriptor
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 16
     - verdict
   * - ``report_valid``, ``report_data``
     - in
     - 1, 32
     - dequeue report
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - configuration request and direction
   * - ``cfg_addr``
     - in
     - 10
     - configuration address
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32
     - configuration data
   * - ``cfg_ack``
     - out
     - 1
     - configuration acknowledge, one cycle
   * - ``upd_valid``, ``upd_flow``
     - in
     - 1, 8
     - PI update request for one flow
   * - ``time_now``
     - in
     - 24
     - time count in ticks
   * - ``slice_ready``
     - out
     - 1
     - sweep finished
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two scan chains

Configuration bus
~~~~~~~~~~~~~~~~~

The top raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` and holds them until ``cfg_ack`` is high for one cycle. In
that cycle ``cfg_rdata`` carries the read data (0 for a write). The top drops
``cfg_req`` at the edge that samples ``cfg_ack``, so a new request can start
one cycle later. An access takes at most 8 cycles.

==============  ====================================================
``cfg_addr``    target
==============  ====================================================
0x000 - 0x1FF   flow table: bits 8:1 the flow, bit 0 the half
                (0 for bits 31:0 of the entry, 1 for bits 63:32)
0x200           ``GAINS``
0x201           ``SHIFTS``
0x202           ``CONTROL``
0x203           ``SEED``
0x204           ``STATUS``
0x300 - 0x3FF   PI state word of flow ``cfg_addr[7:0]``, read only
others          reads return 0, writes are ignored
==============  ====================================================

Slice registers
~~~~~~~~~~~~~~~

==========  ======  ==========  ==============================================
register    bits    reset       field
==========  ======  ==========  ==============================================
GAINS       15:0    2815        ``ALPHA``, integral gain
GAINS       31:16   56295       ``BETA``, proportional gain
SHIFTS      4:0     40-PROB_W   ``GAIN_SHIFT``
SHIFTS      12:8    PROB_W-1    ``CHARGE_SHIFT``
SHIFTS      17:16   1           ``COUPLING_SHIFT``, 1 gives 2p'
SHIFTS      25:24   1           ``IDLE_UPDATES``
CONTROL     0       1           ``AQM_EN``
CONTROL     1       1           ``QPROT_EN``
CONTROL     2       1           ``CLASSIC_ECN``
SEED        31:0    0x2545F491  generator seed
STATUS      0       0           ready (read only)
STATUS      1       0           descriptor overrun, write 1 to clear
STATUS      2       0           report overrun, write 1 to clear
==========  ======  ==========  ==============================================

Unlisted bits read 0. A new overrun in the cycle of a clear sets the
overrun flag. The gain reset values give alpha = 0.16 Hz and
beta = 3.2 Hz at a 16 ms interval and 1 us ticks, whatever ``PROB_W``, since the reset value of ``GAIN_SHIFT`` follows it.

Register map
------------

Every access is one 32-bit word. An access to an address that is not listed
ends with ``pslverr``. Writes to read-only registers are ignored.

==============================  =======  ======================================
address                         access   register
==============================  =======  ======================================
0x0000                          RO       ``ID``, 0x41514D01
0x0004                          RW       ``CONTROL``: bit 0 ``ISO_EN`` (reset 1),
                                         bit 1 ``UPD_EN`` (reset 0)
0x0008                          RO       ``STATUS``: bits 3:0 slice g ready,
                                         bits 7:4 slice g held
0x000C                          RW       ``UPD_PERIOD``, bits 15:0, reset 1000;
                                         values below 64 act as 64
0x0010                          RW       ``TICK_DIV``, bits 15:0, reset 120;
                                         0 acts as 1
0x0014                          RO       ``TIME``, bits 23:0: ``time_now``
0x0018                          WO       ``CNT_CLEAR``: bit g clears group g's
                                         counters; reads 0
0x0020                          RW       ``GAINS``, broadcast
0x0024                          RW       ``SHIFTS``, broadcast
0x0028                          RW       ``SLICE_CONTROL``, broadcast
0x002C                          RW       ``SEED``, broadcast
0x0100 + 0x20 g + 4 k           RO       counter k of group g
0x0800 + 0x100 g + 4 r          RO, W1C  slice register r of slice g
                                         (r = 0 ``GAINS`` to 4 ``STATUS``)
0x1000 + 0x800 g + 8 f + 4 h    RW       flow-table half h of flow f, group g
0x4000 + 0x400 g + 4 f          RO       PI state word of flow f, group g
==============================  =======  ======================================

Slice ready means that the slice is out of reset, its sweep has ended and
every broadcast register has reached it. Slice held means that the slice is
isolated and held in reset (slices 2 and 3 while ``ISO_EN`` is 1).

The slice-register window reads a register back from the slice itself. Only
``STATUS`` can be written there (write 1 to clear); a write to r = 0 to 3
ends with ``pslverr``, because those registers are written by broadcast.

Counters
~~~~~~~~

Each group has five 32-bit counters that wrap. They count the verdicts at
the block pins.

=====  ============================================================
k      counts verdicts that are
=====  ============================================================
0      classic and not dropped (redirected packets included)
1      low latency
2      dropped
3      marked
4      redirected
=====  ============================================================

A clear through ``CNT_CLEAR`` wins over a count in the same cycle.

Broadcast registers
~~~~~~~~~~~~~~~~~~~

The top keeps a copy of ``GAINS``, ``SHIFTS``, ``SLICE_CONTROL`` and
``SEED`` and reads it back on APB. A write updates the copy and marks the
register for delivery to every slice. Each slice's configuration bus
delivers marked registers before any other access. Whenever a slice's reset
ends (a core reset, or ``ISO_EN`` cleared for slices 2 and 3), all four
registers are marked for that slice again, so every slice runs with the
values that software last wrote, including a slice that was off or held
during the write. A slice reports ready only after delivery. A slice has
all four registers before its sweep ends, so its first full decision and its
first PI update use the values last written.

Ordering and shared resources
-----------------------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB flow-table write and a descriptor read of the same flow
     - The descriptor has priority on the flow memory. A descriptor sampled
       after the APB transfer ends sees the new entry, one sampled before the
       transfer starts sees the old one; between the two the order is free,
       and the descriptor sees either the old or the new half-word, never a
       mix within a half.
   * - PI update and a descriptor of the same flow
     - A descriptor sees the new p' if the PI write reaches the memory at or
       before the descriptor's read at edge 1, else the old one. The write
       happens at most 8 cycles after ``upd_valid``.
   * - Report write and a read of the same sojourn word
     - The read sees the report's half-word merged with the stored other
       half, whenever the write is sampled at or before the read. A report
       sampled at edge r writes at edge r + 1. The same rule holds for the
       read of the PI controller. A descriptor reads its flow's low-latency
       report flag with its sojourn word at edge 1, under the same rule.
   * - Two descriptors to one bucket two cycles apart
     - The second sees the bucket as the first wrote it; the bucket update
       takes one cycle, and the write-back and the next read meet at the
       same edge.
   * - Scrubber and a descriptor on one bucket
     - A descriptor sees either the scrubbed or the unscrubbed word, and
       both give the same verdict. The scrubber never overwrites a
       descriptor's write: it drops its own write when a descriptor writes
       or reads the same bucket in the two edges after the scrubber's read.
   * - Broadcast register write and a PI update
     - The update is sent in either case. An update started before the
       write reaches the slice uses the old value; every update whose
       ``upd_valid`` is sampled more than 32 cycles after the APB transfer
       ends uses the new one.
   * - ``SEED`` write and a descriptor
     - Count the edges from edge n, at which the slice samples the
       descriptor, and let s be the edge at which the slice samples the
       write's ``cfg_req``. The descriptor steps the generator at edge n + 8.
       With s at n + 6 or before, the seed is loaded first and the
       descriptor draws from the step of the new seed. With s at n + 7 the
       load meets the step: the descriptor draws from the step of the old
       state, and the seed is loaded at edge n + 9. With s at n + 8 or later
       the seed is loaded after the step. ``SEED`` reads back the written
       value from the next access on.
   * - ``SHIFTS`` or ``CONTROL`` write (``SLICE_CONTROL`` at the block) and a
       descriptor in flight
     - With n and s counted as for ``SEED``, a slice register takes a written
       value at edge s + 1, and each field is sampled for the descriptor at
       its own edge. The descriptor uses the new ``IDLE_UPDATES`` and
       ``COUPLING_SHIFT`` when s is n + 1 or before, the new ``QPROT_EN`` when
       s is n + 4 or before, the new ``CHARGE_SHIFT`` when s is n + 5 or
       before, and the new ``AQM_EN`` and ``CLASSIC_ECN`` when s is n + 7 or
       before. Otherwise it uses the old value, so a write in flight can give
       one descriptor old and new fields together.
   * - Access to an isolated or held slice
     - A flow-table or slice-register access to a slice that is isolated or
       held in reset ends at once with ``pslverr`` and read data 0, and raises
       no ``cfg_req``. A read of its PI-state window ends the same way, and a
       write there ends normally and is ignored. The update sequencer and the
       broadcast skip the slice; its broadcast registers are delivered when it
       leaves reset.
   * - Access while ``rst_n`` is asserted
     - Ends with ``pslverr`` and read data 0 once the core reset has reached
       the APB half, at most 3 ``clk`` cycles plus 3 ``pclk`` cycles after
       ``rst_n`` falls.
   * - ``rst_n`` alone during an APB transfer
     - A transfer that is still open 3 ``clk`` cycles plus 3 ``pclk``
       cycles after ``rst_n`` falls ends with ``pslverr`` and read data 0.
       One that ends earlier can complete normally. A write that the core
       had performed before the reset is lost with the reset, like every
       register. The access is never repeated after the reset.
   * - ``presetn`` alone during an APB transfer
     - The transfer is abandoned. A write that the APB half had passed to
       the core domain before its reset took effect completes there, one
       that it had not is never performed, and no access is performed
       twice. Core registers, counters and traffic are unaffected. A
       transfer after the reset waits, with ``pready`` low, until an access
       passed before the reset has completed.
   * - First access after a reset
     - An access that starts at least 4 ``clk`` cycles plus 2 ``pclk``
       cycles after the later of the two resets ends completes normally
       (4 ``pclk`` cycles at the rated clocks). An earlier one can end with
       ``pslverr``.

Resets
------

Both resets can be asserted and released at any time. Each passes a
two-flop synchronizer in its own clock, which asserts and releases that
domain's reset on clock edges, so a reset takes effect just after the second
or third edge of its clock after the port changes. The core reset also
reaches the APB half's handshake registers through a synchronizer in
``pclk``.

========  ===================================================================
reset     effect
========  ===================================================================
rst_n     Clears the stream pipelines, counters, time count, update
          sequencer, registers, every slice and the core half of the APB
          handshake. Until it takes effect the block runs on, so verdicts
          can appear for 3 ``clk`` cycles after ``rst_n`` falls. Then
          descriptors and reports are ignored while it is asserted, and the
          slices sweep their memories after it ends. Descriptors sampled
          at the first three ``clk`` edges after ``rst_n`` rises can be
          ignored. Every later one gets a verdict at the fixed latency.
presetn   Clears the transfer state of the APB half. The handshake's
          request and acknowledge, traffic, registers and counters are
          untouched.
========  ===================================================================

Each reset must stay asserted for at least 3 periods of the slower of the
two clocks (60 ns at the rated clocks). That covers the two-flop synchronizer
of the other domain in the slower clock with a cycle of margin.

Scan and isolation
------------------

In ``scan_mode`` the reset synchronizers are bypassed, clock gates pass the
clock while ``scan_en`` is 1, and ``ISO_EN`` neither clamps nor holds a slice
in reset, so every chain can be shifted. Shift needs VDD_SW on. In operation
``scan_en`` and ``scan_mode`` are 0.

While ``ISO_EN`` is 1, every output of slices 2 and 3 is clamped to 0 in the
top and the slices are held in reset. Set ``ISO_EN`` before the board drops
VDD_SW and clear it after VDD_SW is back. Groups 2 and 3 give no verdicts
while their slices are held. Every descriptor of group 2 or 3 sampled after
the transfer that clears ``ISO_EN`` has ended gets a verdict.
