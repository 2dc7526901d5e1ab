Gyumri-AQM integration notes
============================

Gyumri-AQM (``aqm_top``) is a hard block of 3,870.24 x 1,935.36 um that you
place on the chip as one macro. It contains four copies of the hardened slice
(``u_slice0`` to ``u_slice3``), one for each service group, and the top logic
in the channels between them. Descriptors enter on the west edge, verdicts and
dequeue reports use the east edge, and clocks, resets and APB enter on the
north edge over the centre column. The block has three supplies. VDD feeds
the top logic and slices 0 and 1, VDD_SW feeds slices 2 and 3 and is switched
by the board, and VSS is common. Each supply enters at TopMetal2 taps on the
block's own straps.

The function of every port and register is given in *Gyumri-AQM interface*,
and the floorplan, clocking and power intent are derived in *Gyumri-AQM
specification*. This page gives what you need to place, supply, clock, reset
and test the block on the chip, for release 1.1. Every figure of the block
on it is of *Release run 3*, the release run of 1.1 (``make signoff`` of
commit ``a504d16`` from a clean checkout), unless another run is named. The
script ``scripts/doc/integration_figures.py`` prints them from the sign-off
reports, own checks and hand-off of that run (see "Regenerating the
figures"). In that run the slice reads SIGNOFF PASS with 29 checks and the
block SIGNOFF PASS with 30 checks, in ``func``, ``func_sw_off`` and
``shift`` at the slow, typical and fast corners, and both also with
``--release``. How the releases came about is told in *Gyumri-AQM
release notes*.

Cell libraries behind the figures
---------------------------------

The block uses the IHP SG13G2 standard cells, whose Liberty exists in two
revisions on this machine. The copy of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``) is revision 0.1.3, and the kit's
own copy (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) is revision
0.1.4, which times the cells slower. The revisions below are read from the
headers of the files that each step read.

.. list-table::
   :header-rows: 1

   * - figures
     - read by
     - cell Liberty
   * - timing, clock insertion delay and skew of both levels
     - sign-off, at the slow, typical and fast corners
     - 0.1.3
   * - power, supply currents, tap currents and IR drop
     - sign-off power at the typical corner, which feeds the IR runs
     - 0.1.3
   * - repairs of the slice and the block
     - the ECO rounds (``flow/common/eco_timing.tcl``,
       ``flow/aqm_top/post_eco.tcl``)
     - 0.1.3
   * - register arrivals and leaf nets
     - the clock-tree check (``make clock-tree``)
     - 0.1.3
   * - flat timing across the hierarchy
     - ``make flat-timing``, once with each revision
     - 0.1.3 and 0.1.4
   * - hand-off models and slice views
     - ``make handoff`` and the slice view writer
     - 0.1.3

Each figure below names its revision. If your chip flow times the block with
the kit's revision 0.1.4, use the flat timing figures of that revision.

Changes in release 1.2
----------------------

Release 1.2 is in preparation and is built anew from its RTL, since two of
its mends add registers and change the reset logic. The rest of this page
gives release 1.1. The layout of the present sources is *Release run 5*,
which signed off both levels (slice SIGNOFF PASS with 28 checks, and 29
with ``--release``; block SIGNOFF PASS with 29 checks, and 30 with ``--release``); the
figures here are of that run.

.. list-table::
   :header-rows: 1

   * - change
     - what it means for you
   * - Block pins, outline, supplies and grid
     - As in 1.1: every block pin stays at its release 1.0 position.
   * - Both levels are new layouts
     - Take every view of both levels anew: GDS, abstracts, Liberty,
       netlists and SPEF. Block setup at the slow corner is +0.304 ns
       and hold at the fast corner +0.092 ns; slice setup +0.266 ns
       and hold +0.036 ns.
   * - The slice's 129 west pins follow the order of the block's
       descriptor pins
     - Only a flow that places the slice itself sees it: the slice abstract
       differs from 1.1's in those pins.
   * - Each reset asserts and releases on the clock edges of its domain
     - A reset takes effect two or three clock edges after the pin falls,
       and must last at least 3 periods of the slower clock (see
       "Resets").
   * - Each slice takes its reset on a ``clk`` edge and holds its flow
       table's enable low before its registers are cleared
     - Nothing changes at the block's pins. A reset keeps every flow-table
       entry, so software need not rewrite the flow tables after
       a core reset, only after VDD_SW returns.
   * - ``TIME`` is read only
     - Software that wrote ``TIME`` must stop relying on it: the write is
       ignored, and ``time_now`` counts from 0 after a core reset.
   * - The sequencer sends every update to every ready slice that is not
       held, and a ``SEED`` write that meets a generator step is loaded one
       edge later
     - See *Gyumri-AQM interface*, "PI update" and "Ordering and shared
       resources". Software needs no change.

Changes in release 1.1
----------------------

Release 1.1 keeps the RTL function, the outline, the memories, the taps and
the TopMetal2 straps of release 1.0. The outline, the 16 taps and all 829
signal pins of the hand-off abstract (``aqm_top.lef``) of *Release run 3*
equal those of release 1.0 (*Closing run*), and so does the slice abstract
(``aqm_slice.lef``). The TopMetal2 straps were compared on the sign-off DEF
of *Release run 2*, which has the same floorplan files, and they are the
same. The
TopMetal1 grid differs in the column's west pair alone. What you see
differently is listed below.

.. list-table::
   :header-rows: 1

   * - change
     - what it means for you
   * - Spare cells in every slice and in the top, for fixes in the metal
       layers alone
     - The hand-off carries a spare map of each level. See "Spare cells".
   * - The top's clock tree is built on a trunk of its own down the centre
       column and along the spine, the west channel and the east strip
     - The insertion delay and the skew over the top's registers are those of
       "Clocks and timing". Balance the chip's tree to the new insertion
       delay.
   * - Each slice has its reset synchronizer in the spine beside its
       ``rst_n`` pin, with a driver of its own
     - Nothing changes at the block's reset pins. See "Resets" for the
       margins into each slice.
   * - The slice timing views are written from sign-off's extraction, with
       on-chip variation in their setup and hold values, as tables over the
       input slew
     - The slice views of the hand-off state a slew limit on each
       constrained input. See "Hand-off views".
   * - The crossing and reset exceptions end on the registers that the RTL
       names
     - Take them from the hand-off SDC when you time the block flat. See
       "APB clock crossing".
   * - The hand-off carries the spare maps, and ``make handoff-check-lib``
       also checks the input pins of the slice views
     - See "Hand-off views".
   * - The column's west TopMetal1 pair (x 1,889.80 to 1,905.80 um) joins the
       TopMetal2 straps alone, like the trunks, with no via stack to the rows
       below (since *Closing run 2*)
     - The chip sees no difference, because TopMetal1 is covered by the
       block's obstructions.
   * - None at the pins
     - Every signal pin lies exactly where release 1.0 placed it, on the
       same layer and with the same size. See "Pins".

Outline and placement
---------------------

The outline, the placement of the slices and the pin positions below are read
from the signed-off database and the hand-off LEF of *Release run 3*. The
outline is a rectangle from (0, 0) to (3,870.24, 1,935.36) um, on the kit's
0.48 x 3.78 um standard-cell site. Standard-cell rows run over the full width
from y = 11.34 to 1,924.02 um, so the bands along the north and south edges
hold supply straps and pins but no cells. The slices are placed as follows.

.. list-table::
   :header-rows: 1

   * - instance
     - supply
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_slice0``
     - VDD
     - R0
     - 40.32, 1,065.96
     - 1,860.48, 1,924.02
   * - ``u_slice1``
     - VDD
     - MX
     - 40.32, 11.34
     - 1,860.48, 869.40
   * - ``u_slice2``
     - VDD_SW
     - R0
     - 2,009.76, 1,065.96
     - 3,829.92, 1,924.02
   * - ``u_slice3``
     - VDD_SW
     - MX
     - 2,009.76, 11.34
     - 3,829.92, 869.40

The channels between them are the 40.32 um west channel, the centre column
from x = 1,860.48 to 2,009.76 um, the east strip from x = 3,829.92 um to the
east edge, and the spine from y = 869.40 to 1,065.96 um.

Pins
~~~~

All 829 signal pins are on the outline. Pins on the west and east edges are
0.72 um deep and 0.20 um wide on Metal3 or Metal5, and pins on the north and
south edges are 0.20 um wide and 0.72 um deep on Metal2. The table gives the
range of the pin centres along the edge for each interface. The position of
every single pin is in the LEF of the hand-off.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pin centres (um)
     - pins
   * - ``desc0_valid``, ``desc0_data``
     - west
     - Metal3
     - y 1,026.06 to 1,748.46
     - 129
   * - ``desc1_valid``, ``desc1_data``
     - west
     - Metal3
     - y 185.22 to 905.10
     - 129
   * - ``desc2_valid``, ``desc2_data``
     - west, at the spine
     - Metal3
     - y 950.46 to 1,065.54
     - 129
   * - ``desc3_valid``, ``desc3_data``
     - west, at the spine
     - Metal3 (87), Metal5 (42)
     - y 869.82 to 949.62
     - 129
   * - ``verdict0_*``, ``report0_*``
     - east, at the spine
     - Metal3 (34), Metal5 (16)
     - y 1,037.82 to 1,065.54
     - 50
   * - ``verdict1_*``, ``report1_*``
     - east, at the spine
     - Metal3
     - y 869.82 to 910.98
     - 50
   * - ``verdict2_*``, ``report2_*``
     - east
     - Metal3
     - y 1,320.06 to 1,602.30
     - 50
   * - ``verdict3_*``, ``report3_*``
     - east
     - Metal3
     - y 332.22 to 615.30
     - 50
   * - ``clk``
     - north
     - Metal2
     - x 1,999.20
     - 1
   * - ``pclk``
     - north
     - Metal2
     - x 1,988.64
     - 1
   * - ``rst_n``
     - north
     - Metal2
     - x 1,905.12
     - 1
   * - ``presetn``
     - north
     - Metal2
     - x 1,869.60
     - 1
   * - APB (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``)
     - north
     - Metal2
     - x 1,862.88 to 2,006.88
     - 85
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1,862.88 to 2,006.88
     - 24

Every pin lies where release 1.0 placed it. The flow places each pin from a
list of the release 1.0 positions, generated from the block abstract of that
release, and stops on a port that has none, so a later release moves no pin
unless its interface changes. Up to release 1.0 the pin placer chose the
positions inside a region for each interface, and those regions stay the
rule for any new pin. The descriptors of groups 0 and 1 lie in a window on
the west edge centred on their slice's descriptor pins. The descriptors of
groups 2 and 3 and the verdicts and reports of groups 0 and 1 lie within the
spine (y = 869.40 to 1,065.96 um). The verdicts and reports of groups 2 and 3
lie level with their slice's verdict and report pins. The north and south
pins lie over the centre column, between x = 1,862.48 and 2,007.76 um.

Keep-out and halo
~~~~~~~~~~~~~~~~~

The block asks no placement halo of the chip, and none was derived or
checked at chip level, so the chip floorplan sets it. Note that the block's
rows, cells and pins reach the west and east outline, so the chip's wiring
to those pins needs room outside the outline.

The chip must keep its TopMetal2 at least 5 um clear of the block
outline, except for supply shapes that join a block strap or tap of their own
net. The VSS strap along the south edge is 30 um wide and lies only 0.34 um
inside the outline (y = 0.34 to 30.34 um). The kit's TM2.bR asks 5 um between
TopMetal2 lines that run side by side for more than 50 um where one of them
is wider than 5 um. The block's strap is the wide line, so the rule applies to
a chip line of any width that runs along the south edge. Along the north edge
the outermost strap (VSS, y = 1,900.34 to 1,930.34 um) ends 5.02 um inside
the outline. No check of the block can see the chip's shapes, so the chip's
DRC must confirm this keep-out.

Inside the block, the slices have no placement halo, because the 40 um west
channel and east strip have no room for one. A 6 um placement keep-out runs
along every slice edge that faces the spine or the centre column, to avoid
the detailed-routing violations that appeared where the spine and column
logic abutted the slice corners. Each slice keeps its SRAM macros behind a
20 um halo of its own.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's wiring and grid occupy every layer of the kit, so the chip routes
no signal across it.

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
     - chip over the block
   * - Metal1
     - standard-cell supply rails
     - nothing
   * - Metal2 to Metal5
     - signals, and the slices' grid on Metal5
     - nothing
   * - TopMetal1
     - signals of the top, the top's supply straps and trunks, and the
       slices' supply pins
     - nothing
   * - TopMetal2
     - supply only, the top's straps across the whole die and the taps
     - supply shapes of the same net, laid on a block strap or tap

TopMetal2 is power only. The straps run east to west across the full width
of the die (see the table of straps below), so a chip shape of any other net
that crosses the block on TopMetal2 shorts them. Over slices 2 and 3 a VDD_SW
strap lies between each VSS and VDD strap, and no VDD shape may touch it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - feeds
     - taps
     - power, *Release run 3*, cells 0.1.3
     - current at 1.2 V (derived)
     - current at 1.25 times (derived)
   * - VDD
     - top logic, ``u_slice0``, ``u_slice1``
     - 6
     - 83.6 mW
     - 69.7 mA
     - 87.1 mA
   * - VDD_SW
     - ``u_slice2``, ``u_slice3``
     - 4
     - 50.3 mW
     - 41.9 mA
     - 52.4 mA
   * - VSS
     - everything
     - 6
     - 133.9 mW
     - 111.6 mA
     - 139.5 mA

The power is that of the full-rate, random-bucket workload in all four
groups, at the typical corner, with each slice counted at the 25.15 mW of the
slice's own run. It is the instance power that the sign-off IR run of each
net gives its solver, and the IR logs of the hand-off round it to three
digits (134 mW for VSS). The currents are derived from it at 1.2 V, and the
IR limit of the specification applies at 1.25 times this power. Both
supplies are at 1.2 V, so the block needs no level shifter. The board
switches VDD_SW, and the block contains no switch cell. The power intent of
the hand-off gives VDD_SW an on state at 1.20 V and an off state, and two
power states of the block (all on, and VDD_SW off).

Straps and taps
~~~~~~~~~~~~~~~

The grid below is read from the signed-off database of *Release run 3*. The
TopMetal2 straps run east to west. VDD and VSS straps alternate 50 um apart
and keep 20 um between their edges, and each VDD_SW strap keeps 6 um from the
straps on either side of it.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres, y (um)
     - strap extent, x (um)
     - width
   * - VSS
     - 15.34 + 100 k, k = 0 to 19
     - 0 to 3,870.24
     - 30 um
   * - VDD
     - 65.34 + 100 k, k = 0 to 18
     - 0 to 3,870.24
     - 30 um
   * - VDD_SW
     - 40.34 + 100 k, k = 0 to 8 (``u_slice3``) and 11 to 18 (``u_slice2``)
     - 2,056.14 to 3,835.92
     - 8 um

The TopMetal1 straps of the top run north to south in the channels. Pairs of
VDD and VSS straps feed the standard cells of the channels down to Metal1.
Trunks carry the tap current north and south and are joined to TopMetal2
only, with no via stack to the layers below. Each VDD trunk spans the die
from the outermost VDD strap on the south edge to that on the north edge
(y = 50.34 to 1,880.34 um), each VSS trunk from y = 0.34 to 1,930.34 um, and
every trunk joins each TopMetal2 strap of its net that it crosses. The
column's west pair has the same extent as the trunks and joins TopMetal2
alone as well. In both strips the pair lies beside the slices and the trunks
lie between the pair and the outline.

.. list-table::
   :header-rows: 1

   * - straps
     - x (um)
     - width
     - nets, west to east
   * - west strip trunks
     - 3.00 to 21.00
     - 8 um
     - VDD, VSS
   * - west strip pair
     - 28.07 to 35.07
     - 2.5 um
     - VDD, VSS
   * - spine pairs, one every 101.12 um, between y = 872.68 and 1,062.68 um
     - 79.88 to 1,814.92 and 2,049.32 to 3,784.36
     - 6 um
     - VDD, VSS
   * - column pair, west, joined to TopMetal2 only
     - 1,889.80 to 1,905.80
     - 6 um
     - VDD, VSS
   * - column trunks
     - 1,912.12 to 1,958.12
     - 10 um
     - VDD, VSS, VDD, VSS
   * - column pair, east
     - 1,961.44 to 1,977.44
     - 6 um
     - VDD, VSS
   * - east strip join of the VDD_SW straps, between y = 36.34 and
       1,844.34 um
     - 3,832.92 to 3,835.92
     - 3 um
     - VDD_SW
   * - east strip pair
     - 3,837.67 to 3,844.67
     - 2.5 um
     - VDD, VSS
   * - east strip trunks
     - 3,849.24 to 3,867.24
     - 8 um
     - VDD, VSS

Every tap is a supply pin on TopMetal2, 20 um long in x and as high as its
strap, placed on a strap of its own net. Every tap edge lies on the 10 nm
grid. The current of each tap is read from the block's sign-off IR solution
of *Release run 3* at the workload's power (cells 0.1.3). It is the sum of
the currents in the segments of the solution that join a node inside the tap
to a node outside it, on the strap or through a via to a trunk below. The
taps of each net add up to 69.68 mA on VDD, 41.92 mA on VDD_SW and
111.60 mA on VSS, and the figure script fails if a net's taps differ from its
current in the table above by more than 0.5 mA. The currents at 1.25 times
the power are derived from them by scaling.

.. list-table::
   :header-rows: 1

   * - net
     - tap centre, x, y (um)
     - tap size (um)
     - current, *Release run 3*
     - current at 1.25 times (derived)
   * - VDD
     - 645.17, 65.34
     - 20 x 30
     - 16.4 mA
     - 20.5 mA
   * - VDD
     - 1,935.12, 65.34
     - 20 x 30
     - 14.9 mA
     - 18.6 mA
   * - VDD
     - 3,225.07, 65.34
     - 20 x 30
     - 1.8 mA
     - 2.2 mA
   * - VDD
     - 645.17, 1,865.34
     - 20 x 30
     - 16.8 mA
     - 21.0 mA
   * - VDD
     - 1,935.12, 1,865.34
     - 20 x 30
     - 18.0 mA
     - 22.5 mA
   * - VDD
     - 3,225.07, 1,865.34
     - 20 x 30
     - 1.9 mA
     - 2.3 mA
   * - VSS
     - 645.17, 15.34
     - 20 x 30
     - 15.7 mA
     - 19.6 mA
   * - VSS
     - 1,935.12, 15.34
     - 20 x 30
     - 23.7 mA
     - 29.7 mA
   * - VSS
     - 3,225.07, 15.34
     - 20 x 30
     - 15.3 mA
     - 19.1 mA
   * - VSS
     - 645.17, 1,915.34
     - 20 x 30
     - 17.1 mA
     - 21.3 mA
   * - VSS
     - 1,935.12, 1,915.34
     - 20 x 30
     - 23.5 mA
     - 29.4 mA
   * - VSS
     - 3,225.07, 1,915.34
     - 20 x 30
     - 16.3 mA
     - 20.4 mA
   * - VDD_SW
     - 2,464.80, 1,540.34
     - 20 x 8
     - 10.4 mA
     - 13.0 mA
   * - VDD_SW
     - 3,374.88, 1,540.34
     - 20 x 8
     - 10.5 mA
     - 13.1 mA
   * - VDD_SW
     - 2,464.80, 440.34
     - 20 x 8
     - 10.5 mA
     - 13.1 mA
   * - VDD_SW
     - 3,374.88, 440.34
     - 20 x 8
     - 10.6 mA
     - 13.2 mA

The split is uneven. The VDD taps at x = 3,225.07 um carry about 2 mA,
because the east half is on VDD_SW and VDD there feeds only the top logic of
the spine and the east strip. The two centre VSS taps carry the most. Size
the chip's connection to each tap for its own current, not for an equal
share.

Static IR drop
~~~~~~~~~~~~~~

The drop is solved with an ideal supply at every tap, so the drop of the
chip's grid up to the taps comes on top of it. The specification allows 2%
per rail at 1.25 times the workload's power, which is 1.6% at the workload's
power. Of this, 0.7% is the block's share, 0.7% the slice's and 0.2% is held
for what the two runs model apart.

.. list-table::
   :header-rows: 1

   * - rail
     - block, *Release run 3*
     - slice, *Release run 3*
     - block and slice summed
     - summed, at 1.25 times (derived)
   * - VSS
     - 0.387% (4.64 mV)
     - 0.057% (0.68 mV)
     - 0.443%
     - 0.554%
   * - VDD
     - 0.331% (3.97 mV)
     - 0.055% (0.66 mV)
     - 0.386%
     - 0.483%
   * - VDD_SW
     - 0.117% (1.40 mV)
     - 0.055% (0.66 mV, the slice's VDD)
     - 0.172%
     - 0.215%

Both levels' drops rest on the power of the platform cell Liberty 0.1.3 at
the typical corner. The slice sits on VDD as slices 0 and 1 and on VDD_SW as
slices 2 and 3, so its VDD drop adds to both. The sums and the figures at
1.25 times the power are those of ``ir_drop.txt`` in the hand-off, and
``make ir-sum`` gives the same sums. The figures at 1.25 times are the sums
scaled, because a static drop is linear in the current.

VSS drops most at the west edge of the spine, 4.64 mV at an antenna diode
at (5.0, 971.5) um, and VDD in the centre column south of the spine, 3.97 mV
at (1,867.4, 650.2) um. On VDD_SW the
worst point is the supply pin of ``u_slice2`` at (2,914.4, 1,495.0) um.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - insertion delay slow / typical / fast, *Release run 3*, cells 0.1.3
     - register arrivals slow / fast, *Release run 3*, cells 0.1.3
   * - core clock
     - ``clk``
     - 120 MHz (8.333 ns)
     - 2.950 / 1.845 / 1.243 ns
     - 2.664 to 3.093 ns / 1.136 to 1.294 ns
   * - APB clock, asynchronous to ``clk``
     - ``pclk``
     - 50 MHz (20 ns)
     - 0.635 / 0.402 / 0.269 ns
     - 0.629 to 0.644 ns / 0.264 to 0.277 ns
   * - scan shift clock
     - ``clk`` and ``pclk``
     - 20 MHz (50 ns)
     - as above
     - as above

The insertion delay is the mean clock arrival at the block's own registers,
midway between early and late, as the sign-off measures it. The corners are
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
register arrivals are the earliest and latest clock pin of the top's own
registers, from the project's clock-tree check (``make clock-tree``) on the
signed-off database with its sign-off SPEF. At the slow corner the sign-off
measured a clock skew of 0.429 ns among the top's registers and a port skew
of 0.286 ns among the registers on port paths.

Every port budget below counts from that mean arrival. Balance the chip's
tree so that ``clk`` reaches the block's ``clk`` pin earlier than the
registers of the classifier and the queue manager by the block's insertion
delay, at each corner, and treat ``pclk`` and the APB master alike. The
budgets have no separate allowance for chip skew. Any skew that the chip's
tree leaves between its own registers and the block's mean arrival is taken
out of the outside delay for setup, and must be covered by the outside
path's own minimum delay for hold.

Top clock tree
~~~~~~~~~~~~~~

From ``clk`` on the north edge, a trunk of ``sg13g2_buf_16`` runs south down
the centre column to the hub where the column crosses the spine, and from
there along the spine to the west channel and the east strip and along both
channels. Every top register hangs on a tap of its own region, and the tree
below each tap is local. In *Release run 3* the trunk has 25 taps and
82 leaf buffers in the two channels. No leaf net runs more than 300 um from
its driver to its farthest load (longest 217.8 um). Trunk nets run up to
301.1 um, since their pins lie a few um beyond the buffers' 300 um spacing.
The plan of the tree is in *Gyumri-AQM specification*, section "Top clock
tree".

Each pair of slices above and below the spine shares a buffer in the spine
between their clock pins. The trunk reaches the four slice ``clk`` pins at
1.573 to 1.606 ns at the slow corner and 0.664 to 0.675 ns at the fast
corner, and a slice reaches its own registers at a mean of 1.528 ns (slow),
0.977 ns (typical) and 0.675 ns (fast) after its pin. The top's registers are
delayed to match the slices, which sets the block's insertion delay.

The skew over the top's registers is 0.429 ns at the slow corner and 0.158 ns
at the fast corner, against an aim of 0.3 ns at the slow corner. The balance
runs on placement parasitics and sets the delay of each tap. After routing,
the tree builder's subtrees below the spine and column taps spread by 0.16
to 0.29 ns each, and the east strip's leaves arrive earliest. The skew is
inside the block and already in every slack below.

Port budgets
~~~~~~~~~~~~

The budget is the part of the path outside the block, with 0.25 ns setup
and 0.05 ns hold uncertainty and 5% OCV. Every input is driven by
``sg13g2_buf_4`` and every output sees 20 fF in the block's timing. The
minimum outside delay is 0 ns everywhere, so an input may change from the
mean clock arrival on.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``func_sw_off``, max
     - ``shift``, max
   * - ``desc{g}_valid``, ``desc{g}_data``, inputs
     - ``clk``
     - 3.3 ns
     - 10 ns
   * - ``report{g}_valid``, ``report{g}_data``, inputs
     - ``clk``
     - 4.2 ns
     - 10 ns
   * - ``verdict{g}_valid``, ``verdict{g}_data``, outputs
     - ``clk``
     - 4.2 ns
     - 10 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, inputs
     - ``pclk``
     - 9.0 ns (45%)
     - 10 ns
   * - ``prdata``, ``pready``, ``pslverr``, outputs
     - ``pclk``
     - 9.0 ns (45%)
     - 10 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 2.0 ns
     - 10 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``pclk``
     - 2.0 ns
     - 10 ns
   * - ``rst_n``, ``presetn``
     - asynchronous
     - none outside
     - none outside

In ``func`` and ``func_sw_off``, ``scan_en`` and ``scan_mode`` are held at 0,
and in ``shift`` both are 1 and both clock ports carry the 50 ns shift clock.
``func_sw_off`` also holds ``ISO_EN`` at 1, so the outputs of groups 2 and 3
are constant 0. The resets are bounded only inside the block, by one
``clk`` period (50 ns in ``shift``) from the pin to every synchronizer.

APB clock crossing
~~~~~~~~~~~~~~~~~~

``pclk`` and ``clk`` need no relation of frequency or phase. The whole
crossing is inside the APB slave of the block, and only the APB handshake
and the resets cross. The request and acknowledge toggles and the link-up
level of the core half each pass a two-flop synchronizer. The request
(direction, address and write data) and the response (error and read data)
are held by their source from the toggle that announces them until the next
transfer. Both resets are asserted asynchronously and released through a
synchronizer in each domain.

The SDC of each mode bounds every crossing path to one period of the
destination clock (8.333 ns into ``clk`` and 20 ns into ``pclk``) without
clock latency, and excludes hold between the two clocks. In release 1.1
these bounds end on the capture registers of the APB slave, and the reset
bounds end on the reset synchronizers (in ``shift`` on the registers, the
clock gate enables and the slice reset pins). Any other path between the two
clocks is timed as a synchronous one. Because every exception names
registers and pins that the RTL fixes, the sign-off counts 6,162 excepted
endpoints, a number that does not move with the layout. When you time the
block flat on the chip, take these exceptions from the hand-off SDC.

Timing results
~~~~~~~~~~~~~~

The sign-off times the block with the slices as their Liberty views, on the
platform cell Liberty 0.1.3 and the sign-off extraction, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode, *Release run 3*, cells 0.1.3
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``func``
     - +0.309 / +1.998 / +2.759 ns
     - +0.257 / +0.142 / +0.076 ns
   * - ``func_sw_off``
     - +0.309 / +1.998 / +2.759 ns
     - +0.257 / +0.142 / +0.076 ns
   * - ``shift``
     - +35.781 / +37.384 / +38.300 ns
     - +0.257 / +0.142 / +0.076 ns

Flat timing (``make flat-timing``) times the netlists of both levels
together, each with its own sign-off SPEF, once with each cell Liberty. The
reset columns give the least recovery and removal slack of the reset into
any of the four slices. In ``shift`` the reset synchronizers are bypassed,
so there is no removal path into a slice.

.. list-table::
   :header-rows: 1

   * - mode, *Release run 3*
     - cells
     - setup slow / fast
     - hold slow / fast
     - reset recovery slow / fast
     - reset removal slow / fast
   * - ``func`` and ``func_sw_off``
     - 0.1.3
     - +0.269 / +2.807 ns
     - +0.204 / +0.032 ns
     - +1.749 / +5.860 ns
     - +2.189 / +0.684 ns
   * - ``func`` and ``func_sw_off``
     - 0.1.4
     - +0.050 / +2.809 ns
     - +0.146 / +0.018 ns
     - +1.679 / +5.822 ns
     - +2.138 / +0.656 ns
   * - ``shift``
     - 0.1.3
     - +35.764 / +38.336 ns
     - +0.204 / +0.032 ns
     - +41.582 / +46.975 ns
     - none
   * - ``shift``
     - 0.1.4
     - +35.735 / +38.326 ns
     - +0.146 / +0.018 ns
     - +41.525 / +46.944 ns
     - none

Flat timing passes in every mode and corner with both revisions. Release 1.1
aims at 0.1 ns of setup and hold in flat timing, which setup with the kit's
cells at the slow corner (+0.050 ns) and hold at the fast corner (+0.032 ns
with the platform cells, +0.018 ns with the kit's) do not reach. The hold
figure with the platform cells is that of the output port
``verdict2_data[2]``, where the block's own sign-off reads +0.076 ns; flat
timing counts its budget from the mean arrival over all registers, the
slices' included. The two figures of the kit's revision lie inside the
slices. If your chip flow times the block with the kit's revision 0.1.4,
you have these margins and no more.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``, active low
     - the core domain (stream pipelines, counters, time count, update
       sequencer, registers, all four slices and the core half of the APB
       handshake)
     - 3 periods of the slower of ``clk`` and ``pclk`` (60 ns at the rated
       clocks)
   * - ``presetn``, active low
     - the APB slave, and leaves traffic, registers and counters untouched
     - 3 periods of the slower of ``clk`` and ``pclk`` (60 ns at the rated
       clocks)

The chip may assert and release both resets at any time. Inside the block
each passes a two-flop synchronizer in its own clock, which asserts and
releases that domain's reset on clock edges, so a reset takes effect two or
three clock edges after the pin changes. The minimum length holds for each
reset alone and for both together, and it lets both flops of every
synchronizer in the slower clock sample the asserted reset. While ``rst_n``
is asserted, descriptors and reports are ignored and APB accesses end with
``pslverr``, from 3 ``clk`` cycles plus 3 ``pclk`` cycles after it falls. An access that starts at least
4 ``clk`` cycles plus 2 ``pclk`` cycles after the later of the two resets
ends completes normally (4 ``pclk`` cycles at the rated clocks), and an
earlier one can end with ``pslverr``. After ``rst_n`` every slice sweeps its
memories for 512 cycles and is ready when its bit in ``STATUS`` is 1. The
outcome of a reset during a transfer is given in
*Gyumri-AQM interface*, section "Ordering and shared resources".

Note that ``ISO_EN`` is 1 after every core reset, so slices 2 and 3 stay
isolated and held in reset, with VDD_SW on or off, until software clears it.

Reset of each slice
~~~~~~~~~~~~~~~~~~~

Each slice has its own reset synchronizer in the top, fed by the synchronized
core reset, and in release 1.1 it sits in the spine beside the slice's
``rst_n`` pin. Its gate (an ``sg13g2_a21o_2`` in *Release run 3*) drives the
slice pin alone, and a branch buffer beside it takes the top's other loads of
that reset. The flow places the four synchronizers at (992, 1,053),
(992, 881), (2,962, 1,053) and (2,962, 881) um for slices 0 to 3. All four
slices leave a core reset at the same edge. In flat timing the reset keeps at
least +1.679 ns of recovery and +0.656 ns of removal into every slice, with
either cell Liberty (see "Timing results"). Nothing changes at the block's
``rst_n`` pin.

Switching slices 2 and 3
------------------------

The registers used here are in the APB map of *Gyumri-AQM interface*,
section "Register map".

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits used here
   * - 0x0004
     - ``CONTROL``
     - bit 0 ``ISO_EN``, reset 1
   * - 0x0008
     - ``STATUS``
     - bits 2 and 3 slice ready, bits 6 and 7 slice held
   * - 0x0018
     - ``CNT_CLEAR``
     - bits 2 and 3 clear the counters of groups 2 and 3
   * - 0x1000 + 0x800 g + 8 f + 4 h
     - flow table of group g
     - half h of the entry of flow f

While ``ISO_EN`` is 1, every output of slices 2 and 3 is clamped to 0 by AND
gates on the always-on supply, and the reset of both slices is held. The
clamps and the reset are asserted straight from the register, and only the
release of the reset passes a synchronizer. In ``scan_mode`` ``ISO_EN`` does
neither.

To turn VDD_SW off:

1. Stop the descriptors and reports of groups 2 and 3, and wait at least 12
   ``clk`` cycles, because a descriptor that is still in the block when its
   slice is held gets no verdict.
2. Write ``CONTROL`` with ``ISO_EN`` = 1 and wait for the transfer to end.
   The clamps are then on and both slices are held in reset.
3. Let the board drop VDD_SW.

To turn VDD_SW on:

1. Let the board raise VDD_SW, and wait until the board reports it stable.
   The block has no power-good input, and ``ISO_EN`` keeps the clamps on and
   the resets held until then.
2. Write ``CONTROL`` with ``ISO_EN`` = 0. The slice resets are released
   through their synchronizers, and each slice starts its 512-cycle sweep.
   The top delivers the current values of ``GAINS``, ``SHIFTS``,
   ``SLICE_CONTROL`` and ``SEED`` to both slices by itself.
3. Poll ``STATUS`` until bits 2 and 3 are 1.

What software must do after slices 2 and 3 return:

* Write every flow's entry (256 flows, both halves) in the flow tables of
  groups 2 and 3 before the groups carry traffic. The flow table is not
  reset, and its contents were lost with VDD_SW. It can be written as soon
  as ``ISO_EN`` is 0, also during the sweep.
* Send traffic only once both ready bits are 1. Until then descriptors get a
  plain verdict, except near the end of the sweep, as *Gyumri-AQM
  interface*, "Slice reset and sweep", gives.
* Clear the counters of groups 2 and 3 through ``CNT_CLEAR`` if they should
  count from the return. They are in the top and keep their values while the
  slices are off.

The broadcast registers need no new write, and the PI state of every flow
restarts from a probability of 0 after the sweep. Accesses to the flow
tables and slice registers of a held slice end at once with ``pslverr``.

Scan
----

Every flop is a scan flop, except the spare flops (see "Spare cells"). The
block has 11 chains, and each chain runs in one clock and on one supply.

.. list-table::
   :header-rows: 1

   * - chain
     - flops, *Release run 3*
     - clock
     - supply
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 1,085 (``u_slice0``)
     - ``clk``
     - VDD
     - 1,871.52
     - 1,869.60
   * - 1
     - 1,085 (``u_slice0``)
     - ``clk``
     - VDD
     - 1,863.84
     - 1,867.68
   * - 2
     - 1,085 (``u_slice1``)
     - ``clk``
     - VDD
     - 1,868.64
     - 1,866.72
   * - 3
     - 1,085 (``u_slice1``)
     - ``clk``
     - VDD
     - 1,864.80
     - 1,870.56
   * - 4
     - 1,085 (``u_slice2``)
     - ``clk``
     - VDD_SW
     - 1,998.24
     - 2,003.04
   * - 5
     - 1,085 (``u_slice2``)
     - ``clk``
     - VDD_SW
     - 2,006.88
     - 2,002.08
   * - 6
     - 1,085 (``u_slice3``)
     - ``clk``
     - VDD_SW
     - 2,005.92
     - 2,001.12
   * - 7
     - 1,085 (``u_slice3``)
     - ``clk``
     - VDD_SW
     - 2,004.96
     - 2,000.16
   * - 8
     - 1,287 (top)
     - ``clk``
     - VDD
     - 1,862.88
     - 1,950.24
   * - 9
     - 1,295 (top)
     - ``clk``
     - VDD
     - 1,938.72
     - 1,999.20
   * - 10
     - 141 (top, APB slave)
     - ``pclk``
     - VDD
     - 1,865.76
     - 2,004.00

``scan_en`` (x = 1,872.48 um) and ``scan_mode`` (x = 1,873.44 um) are on the
south edge beside the chain ports. The lengths are those that the scan shift
simulation traced on the final netlists of *Release run 3* (``make
scan-top``), which shifted all 11 chains with a flush and a random pattern and
passed.

No chain crosses a rail. Chains 0 to 7 hold exactly the 1,085 flops of one
slice chain each, and chains 8 to 10 hold only flops of the top, which is on
VDD. The ports of chains 4 to 7 reach slices 2 and 3 through the top, and
their scan outputs pass the isolation AND gates, which are open in
``scan_mode``.

For shift, hold ``scan_mode`` at 1 for the whole test and ``scan_en`` at 1
during shift, and drive the shift clock on both ``clk`` and ``pclk``. The
tester's timing is that of the ``shift`` column of the port budgets. In
``scan_mode`` the reset synchronizers are bypassed, so the tester
drives the resets directly and holds them released during shift, and the
clock gates pass the clock while ``scan_en`` is 1. VDD_SW must be on for the
whole test, also on two-group nodes, and ``ISO_EN`` can stay at its reset
value.

Spare cells
-----------

Both levels carry clusters of spare cells for a fix in the metal layers
alone. The clusters, their contents and their spread are given in *Gyumri-AQM
specification*, section "Spare cells".

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare flops among them
     - tie cells
     - every logic cell within, *Release run 3*
   * - slice, in each of the four copies
     - 26
     - 182
     - 26
     - 52
     - 174.5 um of a cluster
   * - top
     - 35
     - 245
     - 35
     - 70
     - 194.9 um of a cluster

The hand-off lists every spare and its tie cells (``sg13g2_tielo``) of each
level in ``spare_map_aqm_slice.csv`` and ``spare_map_aqm_top.csv``, one row
each (``name, cell, x_um, y_um, state, nets``: the cell's origin in the
level's own coordinates, ``free`` or ``taken``, and for a taken spare the net
on each pin). From release 1.2 the map marks the spares that the release's
ECO took (see "Changes in release 1.2"). The name begins with the cluster number (``spare_07_nand2``).
A spare of a slice lies in every copy of the slice, at the copy's placement
and orientation. The spares of slices 2 and 3 are on VDD_SW, and the top's
spares are on VDD.

To make a fix, choose the cluster nearest the logic that changes and proceed
as follows:

1. Clear ``dont_touch`` on the spare's tie net, because OpenROAD refuses to
   disconnect a pin from a ``dont_touch`` net.
2. Disconnect the spare's inputs from its ``sg13g2_tielo`` and connect them,
   and its output, to the nets of the fix.
3. Route the changed nets alone (``global_route -start_incremental``, the
   wires of each changed net destroyed, ``global_route -end_incremental`` and
   ``detailed_route``), so that the base layers stay as taped out.

A spare flop is on no scan chain, and its clock and reset pins are tied low.
Its clock pin must join a leaf clock net that has fewer than 8 loads, since
the library's fanout limit of 8 holds on clock nets too, or the cluster's
``sg13g2_buf_8`` can be placed on such a net as a new leaf. The spare map
does not list which leaf nets have room. A top spare must never be connected
to a net between a pin of slice 2 or 3 and its clamp, because that net floats
while VDD_SW is off. The west channel has little routing room, so route a
fix there with care. Run the power-intent check of the final database
(``make upf-check-final``) after every fix.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``,
with a folder for each level (``aqm_top/`` and ``aqm_slice/``), from the
databases and sign-off runs of the last ``make signoff``. Before it writes
anything it checks that every database, GDS, view and constraint file that it
hands off is the file that the sign-off run of its level read, that the block
was signed off on the slice GDS that it hands off, and that both levels were
signed off at the same corners. The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes ``func``,
``func_sw_off`` and ``shift``. The timing models are written on the platform
cell Liberty 0.1.3. The hand-off of *Release run 3* holds 58 files besides
its manifest.

.. list-table::
   :header-rows: 1

   * - file in ``aqm_top/``
     - contents
   * - ``aqm_top.gds``
     - the layout of the block with its four slices and the kit's cells,
       checked to hold the slice GDS as signed off
   * - ``aqm_top.lef``
     - the abstract, with every signal pin, the 16 supply taps on TopMetal2
       and obstructions on every layer from Metal1 to TopMetal2
   * - ``aqm_top_<corner>.lib``
     - the timing model of the block's ports at each corner, written in
       ``func`` mode
   * - ``aqm_top.v``
     - the netlist without supply pins and without fill and decoupling cells,
       for flat timing and simulation
   * - ``aqm_top.pg.v``
     - the netlist with supply pins and every cell, for LVS and power-aware
       simulation
   * - ``aqm_top_<corner>.spef``
     - the sign-off extraction
   * - ``aqm_top_<mode>.sdc``
     - the constraints of each mode as the sign-off reads them, with the
       sourced files of the project written in
   * - ``aqm_top_<mode>_<corner>.sdc``
     - the constraints of each mode as the sign-off resolved them at each
       corner, with capacitance in pF
   * - ``aqm_top.upf``
     - the power domains, supply states and isolation of slices 2 and 3
   * - ``ir/<rail>.log``, ``ir/<rail>.voltage.csv``
     - the sign-off IR report and the voltage at every supply pin, for VDD,
       VDD_SW and VSS
   * - ``spare_map_aqm_top.csv``
     - every spare cell and tie cell of the top (see "Spare cells")

``aqm_slice/`` holds the same views of the slice, except the UPF, with its
spare map ``spare_map_aqm_slice.csv``. Its LEF and Liberty files are the
views that the block was built and signed off on, and its IR results cover
VDD and VSS. Beside the two folders, ``ir_drop.txt`` gives the drop of each
level and the sum of both levels for each rail, at the workload's power and
at 1.25 times it. ``MANIFEST.csv`` lists every file with its size, SHA-256,
commit, sign-off run, the verdict of that run and the file or database that
it came from. Every file except the GDS, the IR results, the spare maps and
the manifest begins with a comment line that names the commit, the origin
and the sign-off run.

The block models carry no on-chip variation derate and leave out the port
loads and driving cells of the SDC, so your timer applies those of the chip.
The slice views are different. The setup and hold value of each slice input
is timed with the 5% OCV derate of the slice's own paths, on the sign-off
extraction, and is a table over the input's slew (0 to 2.5 ns) in place of
one value. Each of the 232 constrained inputs of a slice view states a
``max_transition`` of 2.5 ns, the end of that table. Time the block with the
files named by mode and corner. The files named by mode alone still source a
constraint file of the sign-off tool that is not handed off.

Once the views are written, ``make handoff`` reads each level back from its
hand-off files alone and times it in every mode at every corner (18
sessions), and each slack must equal the sign-off slack within 1 ps. It then
writes the manifest, and fails if a sign-off report changed in the meantime.
Two more targets check the views against the layout:

* ``make handoff-check-lib`` compares every interface arc of the block
  models with the port timing of the block on the hand-off database,
  sign-off SPEF and ``func`` constraints, within 10 ps. It also compares the
  input pins of the slice views (setup and hold at their slews, pin
  capacitance and slew limit) with the slice's own timing on its database
  and sign-off SPEF.
* ``make handoff-check-lef`` matches every pin shape of both abstracts with a
  labelled pin shape of the GDS within 5 nm.

Each has a ``-bad`` target, with a setup arc shifted by 25 ps, a slice input
with too little capacitance or a pin moved by 10 nm, that must fail. On the
hand-off of *Release run 3* both checks pass, and their bad inputs fail.

.. list-table::
   :header-rows: 1

   * - check, *Release run 3*, cells 0.1.3
     - slow
     - typical
     - fast
   * - block model arcs compared (largest difference)
     - 3,196 (4.5 ps)
     - 3,196 (5.3 ps)
     - 3,196 (5.8 ps)
   * - slice view input arcs compared (largest difference)
     - 3,022 (7.6 ps)
     - 3,022 (6.5 ps)
     - 3,022 (4.2 ps)

The abstract check matched all 845 pin shapes of the block and all 369 of
the slice. The clock-to-output arcs of the block models differ from the
block's timing by a few ps at a 20 fF load, because the model adds the load
at its driver while the timer sees it behind the port wire.

To rebuild the views from a clean checkout, run::

   make signoff
   make handoff
   make handoff-check-lib handoff-check-lef

``make signoff`` rebuilds both levels to GDS, ECOs included, runs the
sign-off of the slice and of the block and then the project's own checks. It
takes hours. ``make handoff`` then writes the views from the databases that
it built.

Open items and what was not checked
-----------------------------------

The sign-off of both levels in *Release run 3* reads SIGNOFF PASS, also with
``--release``, and ``signoff/pending`` is empty. What stays open for you in
1.1:

* The skew over the top's registers is 0.429 ns at the slow corner, above the
  0.3 ns aim. It is inside the block and already in the slacks.
* Flat timing keeps less than release 1.1's 0.1 ns goal in three places, setup
  with the kit's cells at the slow corner (+0.050 ns) and hold at the fast
  corner (+0.032 ns with the platform cells, +0.018 ns with the kit's). It
  passes at 0 ns everywhere.
* The spare map does not list the clock leaf nets that have room for a spare
  flop (*Gyumri-AQM design review*, DR-36).
* The west channel has little routing margin, which a fix routed there has
  to share.
* The stricter antenna deck of the tool notes, run on the hand-off GDS of
  *Release run 3*, marks one net inside the slice (two gates near
  x = 493.9 um, y = 701 um of the slice) at a cumulative ratio of 200.2
  against 200, and no net of the top. The tool notes let a ratio up to 220
  stand. The antenna check of the sign-off passed at both levels.

The following was not checked:

* The block in its chip context. No chip-level placement, DRC, LVS or
  timing has been run with these views, and the TopMetal2 keep-out along the
  outline is left to the chip's DRC.
* Current density in the straps, vias and taps. The sign-off does not judge
  it, and no check of the project covers it. The review of the grid
  (*Gyumri-AQM design review*, DR-18) sets the heaviest strap, trunk and via
  currents of the IR solution of *Top route 4* against the kit's current
  limits and finds each margin above 25 times at 1.25 times the power. Every
  net of *Release run 3* draws less current than that review assumed, but
  the review was not repeated on the grid of release 1.1, whose column west
  pair differs from that of *Top route 4*.
* IR drop at 1.25 times the power by a solver run, and dynamic IR drop. The
  figures at 1.25 times are derived by scaling.
* The power intent by a sign-off tool. No tool here reads the supply ports,
  supply nets, port states or power state table of the UPF. The project's
  own checks cover the clamps in the netlist and in the placed and final
  databases, VDD_SW reaching only slices 2 and 3 in the GDS, and a four-state
  simulation with slices 2 and 3 unknown. Leakage with VDD_SW off and the
  VDD_SW ramp were not checked.
* Scan beyond shift. No mode times capture (``scan_mode`` 1 with
  ``scan_en`` 0), and no test patterns have been generated.

Regenerating the figures
------------------------

Every figure of a run on this page is printed by the figure script, one per
line as ``key value source-file``::

   python3 scripts/doc/integration_figures.py --block BUILD --slice BUILD

``--block`` names the build folder that holds the block's sign-off
(``signoff/aqm_top``), the own checks (``own_checks/``), the hand-off, the
block's flow logs and the output of ``make handoff-check-lib`` and ``make
handoff-check-lef``, kept as ``own_handoff-check-lib.log`` and
``own_handoff-check-lef.log``.
``--slice`` names the one that holds the slice's sign-off and flow logs, and
one folder can serve both. The script reads the Liberty headers to name each
revision, adds up the tap currents from the IR solution and stops with a
message that names the file, section or line that it could not read. It
prints no figure when anything is missing.
