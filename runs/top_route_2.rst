Top route 2: west channel placement of the descriptor stages
============================================================

*Top route 1* ended with the block unroutable on the hand-off slice: global
routing of run 13 overflowed by 9,665, most of it in zero-capacity gcells
inside slices 0 and 1, where the router had detoured from the 40 um west
channel. This record finds the cause in the placement of the channel and
takes the block to global routing without overflow. Trials ran in folders of
their own under ``build/flow_top`` with 4 threads and ``OR_SEED = 42``.

Diagnosis
---------

The cells of the west channel in run 13 after the clock tree (4_1_cts.odb,
read by script):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - ``sg13g2_sdfrbpq_1``, the two descriptor stages of groups 0 and 1
     - 513
     - 32,578
   * - ``sg13g2_dlygate4sd3_1``, hold repair at the descriptor ports
     - 338
     - 5,519
   * - ``sg13g2_buf_16``, clock leaves
     - 79
     - 3,583
   * - ``sg13g2_buf_1``, port buffers and reset and scan-enable trees
     - 466
     - 3,382
   * - ``sg13g2_buf_8``, long-wire repair of those trees
     - 65
     - 1,533
   * - total
     - 1,476
     - 46,728

Every descriptor port meets a hold delay cell and a port buffer before its
first register, because the port's hold budget counts from the mean clock
arrival, and the registers of the channel are clocked about 0.1 ns after it
at the fast corner with 5% OCV on a 1.6 ns tree (-0.28 ns before repair,
-0.037 ns after one delay cell, on ``desc0_data[5]``).

The registers follow their ports closely (mean vertical distance 30 um), but
in run 13 both stages of group 0 lay between y = 1,028 and 1,746 um, all
below the slice pins at 1,320 to 1,754 um; group 1 lay above its pins in the
same way. Both had been pulled towards the spine. The net from the second
stage to the slice pin then ran on average 136 um up or down the channel.
Counting, at each height, the channel nets whose pins lie on both sides
(nets wholly within 300 um of the west edge):

.. list-table::
   :header-rows: 1

   * - run
     - nets
     - vertical span (m)
     - largest count across one height
     - of which stage-to-slice nets
   * - 9a (previous outline, routed)
     - 1,679
     - 0.085
     - 104
     - 40 of 97 at y = 900
   * - 13
     - 1,853
     - 0.091
     - 120
     - 55 of 120 at y = 580
   * - 14 (ports level with the slice pins)
     - 1,896
     - 0.107
     - 137
     -
   * - eA
     - 1,905
     - 0.088
     - 99
     -
   * - eB
     - 1,791
     - 0.072
     - 91
     -

Two Metal2 and Metal4 layers give about 2 x 84 vertical tracks across the
channel, less the 0.15 reserve and the via stacks of the TopMetal1 strap
pair, so about 120 to 130; run 13 needed about as many on the nets alone.

Changes
-------

* ``pins.tcl`` places the descriptor ports of groups 0 and 1 in a window
  centred on the span of their slice's descriptor pins, as tall as the two
  stages need at the placement density: the area of their registers, times
  1.45 for the hold, clock and tree cells that later steps add beside them
  (run 13), over the channel width and the density. The window is held
  inside the core.
* ``PLACE_DENSITY`` falls from 0.70 to 0.62.

Trials, global routing after the clock tree
-------------------------------------------

Each trial ran the whole block flow to the clock tree and a scratch global
route of 15 iterations with ``-allow_congestion``, antenna diodes placed as
the flow places them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - windows (group 0 / group 1, um)
     - overflow
     - wirelength (m)
   * - 13 (*Top route 1*)
     - none
     - ports spread over the slice height
     - 9,665
     - 3.7
   * - eA
     - port windows, density 0.70
     - 1,082-1,924 / 11-853
     - 8,248
     - 2.53
   * - eB
     - port windows, density 0.62
     - 974-1,924 / 11-962
     - 0
     - 2.36
   * - eC
     - eA, with the descriptor port buffers made delay cells
     - stopped in placement by a script error (``replace_cell`` was given an
       odb instance)
     - not run
     -

eB routed globally in 14 s, with the clock-tree slack of the flow at
+0.51 ns setup and +0.05 ns hold. No trial ran density 0.62 with the ports
spread as before, so this record does not show that the windows are needed
at that density; they are kept because they centre the stages on the slice
pins and so shorten the vertical runs that the channel must carry: at density
0.70 they took the overflow from 9,665 to 8,248.

Run to a routed database on the hand-off slice
----------------------------------------------

With both changes committed, ``make top-route`` ran in ``build/aqm_top`` on
6 threads on the slice views of *Slice route 4* (the database is kept as
``build/flow_top/rehearsal``):

* clock tree: flow slack +0.51 ns setup, +0.05 ns hold; no clock net over
  the fanout limit of 8;
* global route: 0 overflow, 2.36 m, 22.2% of the resources; the timing
  repair after it added 40 hold buffers;
* detailed route: 0 violations after four passes, 1 h 40 min in all.

The passes of detailed routing:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after iterations 0, 1, 2, 3, 4, ...
     - then
   * - first
     - 13,435; 5,899; 5,477; 347; 6; 1; 1; 0
     - antenna repair: 81 diodes
   * - second
     - 3,170; 1,234; 1,131; 220; 55; 55; 0 (stubborn tiles)
     - 10 nets over the antenna ratio: 21 diodes
   * - third
     - 549; 156; 170; 64; 19; 0
     - 1 net: 1 diode
   * - fourth
     - 51; 19; 16; 11; 11; 0 (stubborn tiles)
     - 0 antenna violations

The 55 violations that the guide-tiles pass of the second pass kept (14
spacing and 41 shorts on Metal2 to Metal5, iteration report
``5_route_drc.rpt-5.rpt``) all lay within 10 um of two slice corners: the
north-east corner of ``u_slice1`` (x = 1,860, y = 860 to 880 um) and the
south-east corner of ``u_slice0`` (y = 1,056 to 1,064 um), where the west
half of the spine meets the centre column. The placement there put spine and
column cells 2 to 3 um from the slice edges (picture of the global-route
database), so the wires that turn from the spine into the column had only
the tracks between those cells and the slice obstruction. Every antenna
round routes the whole block again and met them again.

For the next run the flow now:

* keeps placement 6 um off the slice edges that face the spine and the
  column (``slice_keepout.tcl``), but not in the 40 um west channel or east
  strip;
* stops detailed routing after two antenna rounds and leaves what remains
  to ``top-eco``, which gives each gate that still fails a diode beside it;
* splits any clock net over the fanout limit after the tree
  (``post_cts.tcl``), since ``clkbuf_0_pclk`` drove 16 in *Top route 1*;
* runs on 8 threads.

None of these was tried before the next run (*Top route 3*).
