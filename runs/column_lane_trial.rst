Column lane trial: the routing hotspot at the north-east corner of u_slice1
=========================================================================

In *Top route 4* and in the *Closing run*, detailed routing of the block
spent most of its time at one corner. The first ``detailed_route`` call of
the closing run took 3,404 s on 8 threads, and one worker of its first
guides-tiles iteration ran alone for 32 min on Metal5 shorts between spine
nets within 5 um of (1,860.5, 869.4) um, the north-east corner of
``u_slice1``. This trial finds what crowds that corner and tries the fix on
the closing run's own global route before any flow stage is changed.

Cause
-----

The guides of the closing run's global route (``route.guide``) were counted
per 7.2 um gcell and layer around the corner. 83 nets have Metal3 to Metal5
guides within 22 um of it, and 61 of them run from the west half of the spine
into the column south of it. They are the descriptor nets of group 3 (for
example ``net2757``, from ``wire2759`` at (443.8, 877.6) um to
``g_group[3].u_pipe.desc_data_pin[39]`` at (1,894.3, 674.7) um). They come
along the bottom rows of the spine and turn south at the corner to the first
descriptor stage of group 3, which the placer puts in the column beside
``u_slice1``.

Metal4 usage in the column shows where they can go. The four gcell columns
from the slice edge (x 1,857.6 to 1,886.4 um) carry 11 to 17 guides each, and
the next two carry 0 to 3. There the west strap pair of the column (VDD
1,886.8 to 1,892.8 um, VSS 1,896.8 to 1,902.8 um) drops a via stack to the
Metal1 rails in every row, which closes Metal2 to Metal5 over 16 um. The
turning nets and the stage's own wiring are thus held in a 29 um lane between
the slice edge and that wall. The south-east corner of ``u_slice0``, the
hotspot of *Top route 3*, is the same lane north of the spine, where the nets
of group 2 turn north.

Trial
-----

In a scratch session on the closing run's ``5_1_grt.odb``, the 2,535 via
boxes below TopMetal1 of the two straps between x 1,886 and 1,909 um were
removed (their 39 TopVia2 arrays were kept), global route was run again with
the block's ``fastroute.tcl``, and ``detailed_route`` was run with the flow's
arguments (``-or_seed 42 -droute_end_iter 64``) on 8 threads. Placement is
the same, because via stacks do not block placement.

=========================================  ==================  ==================
figure                                     closing run         without the stacks
=========================================  ==================  ==================
global route overflow                      0                   0
global route resources                     1,264,212           1,274,853
violations after iterations 0 to 4         11,936; 5,447;      12,264; 5,307;
                                           4,675; 98; 0 (a)    4,759; 254; 9; 0
slowest iteration                          32 min 51 s (a)     6 min 20 s
first ``detailed_route`` call              3,404 s             1,110 s
=========================================  ==================  ==================

(a) Iteration 4 was the guides-tiles iteration that ended at 0.

With the stacks gone, Metal4 spreads over the two freed gcell columns (7 to
11 guides each). The nine violations left after iteration 4 lay on Metal2
within 2 um of (1,864.8, 950.3) um, in the spine beside the column edge, and
cleared in the next pass.

Fix
---

The west pair of the column is laid by ``supply_trunks.tcl`` like the column
trunks, on TopMetal1 with TopVia2 arrays to the TopMetal2 straps of its own
net and nothing below (commit ``c48498d``). The column rows draw from the
east pair alone. The new pair starts at the value that pdngen took as its
centre, so it sits 3.00 um east of the old one (VDD 1,889.80 to 1,895.80 um,
VSS 1,899.80 to 1,905.80 um), 6.32 um from the first trunk.

The change was reviewed before the run that builds it, by hand calculation
and a rail ladder model on the closing run's database and sign-off IR
solution. The estimate moves the block's worst VDD drop from 0.37% to 0.46%
and VSS from 0.49% to 0.50%, against 0.7%. The cases are DR-27 to DR-32 of
the design review. The flow's own run of the change is *Closing run 2*.

Not checked here: the trial routed no antenna rounds and wrote no GDS, so
DRC, LVS and IR of the trial database were not run.
