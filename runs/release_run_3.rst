Release run 3: the release run of 1.1
======================================

This is the release run of 1.1. ``make signoff`` ran in a fresh clone of
commit ``a504d16`` (``/var/cache/gyumri-aqm/rel14``) with an empty build
folder, 8 threads for every flow step and the sign-off's own job counts. It
passed all 30 steps as they stand, ``record`` included. ``make handoff``, its
checks and ``signoff run --release`` at both levels followed in the same
clone.

A first clean run of ``6d88c7b`` was stopped in the slice's detailed route,
because the integration notes' draft showed that the 1.1 flow had moved the
block pins (below). Commit ``a504d16`` holds the pins at their release 1.0
positions, and it changes nothing else of the flow.

Steps
-----

==========================================  ============  =============================================
step                                        time (UTC)    result
==========================================  ============  =============================================
slice route (``slice-final``)               09:25-09:47   passed, 1,309 s
slice ECO and views                         09:47-10:06   passed, 1,167 s; views equal those of
                                                          *Release run 2* byte for byte
slice sign-off, beside the block            10:06-11:35   SIGNOFF PASS, 29 checks, ``record`` passed
block to GDS, ECO rounds 1 to 3             10:06-11:35   passed, 5,312 s; detailed route 45 min 39 s
block sign-off                              11:35-12:04   SIGNOFF PASS, 30 checks, ``record`` passed
25 own checks and their bad inputs          12:04-12:46   all passed
``signoff run --release``, slice            10:28-10:47   SIGNOFF PASS, 29 checks
``signoff run --release``, block            12:11-12:32   SIGNOFF PASS, 30 checks
``make handoff``                            12:46-12:51   58 files, every one at ``a504d16``, not dirty
``handoff-check-lef``, ``-bad``             12:51-12:52   pass; the bad input fails as it should
``handoff-check-lib``, ``-bad``             12:51-13:03   pass at three corners; the bad input fails
``signoff run --record``, block             12:52-13:25   SIGNOFF PASS, 29 checks, block rows of
                                                          ``runs/signoff.csv`` renewed
stricter antenna deck, block GDS            12:52-13:20   one slice net at a ratio of 200.2 (below)
==========================================  ============  =============================================

The two ``--release`` runs ran beside ``make signoff``, each in a folder of
its own. The flat-timing check takes the newest sign-off run that read the
database, so at the fast corner it read the parasitics of the ``--release``
runs. Those files differ from the ones of the run's own sign-off only in
their ``*DATE`` line, so the figures are the same.

.. code-block:: text

   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS aqm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff steps: 30 passed, 0 failed

The ``record`` check of both sign-offs compared the run with the figures
that *Release run 2* had recorded, and passed. After the hand-off the block
was signed off once more with ``--record`` on the same database
(``build/signoff/aqm_top_record``), so that ``runs/signoff.csv`` holds the
block figures of the release itself. Its slice rows stay, since the slice's
figures are unchanged.

The lock is not applicable in the clone, because the clone has no locked
copy beside it. CI compares the lock on every commit.

Block pins
----------

The pin placer placed the block pins afresh in every run, inside a region for
each interface. The pins of release 1.0 (*Closing run*) and of *Closing run
2* are identical. The 1.1 flow changed the placement behind them (spare
cells, the clock trunk, the reset synchronizers at the slices), and in
*Release run 2* 749 of the 829 signal pins sat up to 89.9 um from their 1.0
positions, two of them on another layer. The flow now places every pin from
``flow/aqm_top/pin_positions.tcl``, generated from the 1.0 hand-off abstract
(SHA-256 ``5f6f1ff4...``), and stops with FLW-0963 on a port that has no
position. The pin placer then finds no pin left to place. The check was seen
to fail on a copy of the list with ``desc1_data[7]`` left out.

.. code-block:: text

   [INFO FLW-0964] All signal pins at their release 1.0 positions
   [INFO PPL-0002] Number of I/O             0

The hand-off abstract of this run matches the 1.0 abstract in all 829 pins,
to the nanometre, and the slice abstract is unchanged.

With the pins in place the global route read 0 overflow and a flow estimate
of +0.07 ns worst setup (+0.27 ns in *Release run 2*), on the reset tree of
``u_core_reset`` into ``g_group[2].u_pipe``. After routing, ECO round 1 took
the block from -0.324 ns (sign-off timing of the routed database) to
+0.311 ns, so round 2 found no path within its 0.3 ns margin and changed
nothing. Its clock step found no register clock pin over 150 ps. Round 3
added 44 hold buffers.

Hand-off
--------

``make handoff`` wrote 58 files and ``MANIFEST.csv``. Every file carries
commit ``a504d16`` without the dirty mark, because the run's new picture of
the block was set aside before the hand-off. ``handoff-check-lib`` compared
3,196 interface arcs of the block at each corner (largest difference 4.5,
5.3 and 5.8 ps at slow, typical and fast, against 10 ps) and 3,022 input
arcs of the slice (7.6, 6.5 and 4.2 ps). ``handoff-check-lef`` matched all
845 pin shapes of the block and 369 of the slice. Both bad inputs failed:

.. code-block:: text

   check_lib: MISMATCH rst_n: capacitance is 0.01960 pF in the model and 0.02059 pF behind the pin, -0.99 fF
   PASS: the view check rejected the 1 fF missing behind rst_n alone
   check_lef: FAIL (3 mismatches)
   PASS: the abstract check rejected the moved pin desc0_valid

Antenna
-------

The stricter copy of the kit's antenna deck from the tool notes ran on the
hand-off GDS of the block (slices and the kit's cells merged) in 27 min. It
marks 8 shapes, all on one net inside the slice: two gates near
x = 493.9 um, y = 700.3 and 701.9 um of the slice, with a cumulative ratio
of 200.2 from Metal1 to Metal4 against 200. The tool notes let a ratio up to
220 stand. The same deck gave the same 8 shapes on the GDS of *Release run
2*, whose slice is identical, and no shape on a net of the top.

Results
-------

=====================================  ==========================  ==========================
figure                                 *Release run 2*             *Release run 3*
=====================================  ==========================  ==========================
slice setup WNS, slow / fast           +0.269 / +3.773 ns          +0.269 / +3.773 ns
slice hold WNS, slow / fast            +0.183 / +0.036 ns          +0.183 / +0.036 ns
slice power, IR drop                   25.15 mW, 0.057%            25.15 mW, 0.057%
block setup WNS, slow / fast           +0.326 / +2.850 ns          +0.309 / +2.759 ns
block hold WNS, slow / fast            +0.293 / +0.092 ns          +0.257 / +0.076 ns
block shift setup, slow                +36.198 ns                  +35.781 ns
block power                            133.67 mW                   133.92 mW
block clock latency (slow)             2.938 ns                    2.950 ns
top register skew, slow / fast         0.311 / 0.131 ns            0.429 / 0.158 ns
block cell area, utilization           314,303 um2, 88.64%         314,474 um2, 88.64%
block wire length                      2,025,190 um                2,026,375 um
top spare coverage                     212.4 um                    194.9 um
flat setup, slow, 0.1.3 / 0.1.4        +0.269 / +0.056 ns          +0.269 / +0.050 ns
flat hold, fast, 0.1.3 / 0.1.4         +0.052 / +0.018 ns          +0.032 / +0.018 ns
reset recovery / removal into slices   at least +1.749 / +0.709    at least +1.679 / +0.656
excepted endpoints                     6,162                       6,162
=====================================  ==========================  ==========================

The slice is reproduced exactly: its views, its sign-off figures and its
spare placement equal those of *Release run 2*, which ran the same slice
flow files in another clone. Every block figure that moved did so with the
pins, since the block's flow files differ from those of *Release run 2* in
the pin step alone.

Every timing figure above rests on the platform's cell Liberty (revision
0.1.3), except the flat figures marked 0.1.4, which use the kit's copy.

Open items
----------

*Register skew.* The top's registers span 2.664 to 3.093 ns at the slow
corner. Grouped by the trunk node that feeds them, the east strip's leaves
arrive earliest (``clk_leaf_east_3``, 2.664 to 2.686 ns) and the tree
builder's subtree below ``clk_tap_spine_west_6`` latest (up to 3.093 ns). The
subtrees below the column's and the spine's taps spread by 0.16 to 0.29 ns
each after routing, against 0.11 to 0.12 ns for the column and west spine in
*Release run 2*. The balance runs on placement parasitics and sets each tap's
delay, not the spread below it. The 0.3 ns aim is not met.

*Flat timing's 0.1 ns goal.* The three misses keep the causes traced on the
databases of *Release run 2*:

* Hold at the fast corner, +0.032 ns with 0.1.3: the output port
  ``verdict2_data[2]`` from ``g_group[2].u_pipe.verdict_data[2]`` through
  ``output811``. Block sign-off reads +0.076 ns on the block. ECO round 3
  repairs hold to 0.1 ns, but on this path the resizer inserted a buffer
  and took it back, then read the path on an estimate above 0.1 ns. Flat
  timing also counts port budgets from the mean arrival over every
  register, the slices' included, which lies 0.039 ns after the top's own
  mean at the fast corner.
* Hold at the fast corner, +0.018 ns with 0.1.4: inside each slice, from
  ``u_bucket_mem.u_ctrl.rd_data[16]`` to the two-port memory's ``B_DIN``.
  The slice ECO repairs hold to 0.05 ns only.
* Setup at the slow corner, +0.050 ns with 0.1.4: inside each slice, from
  ``u_qprot.now[3]`` to ``u_bucket_mem.u_ctrl.held_data[13]``, which sign-off
  reads at +0.344 ns. Revision 0.1.4 differs from 0.1.3 only in adding
  input capacitance ranges (about 9% either side), and the late path takes
  the high end. The slice ECO sizes to 0.3 ns on 0.1.3.

Trials of the fixes ran beside the release run on copies of the databases
of *Release run 2*, in scratch clones, with flat timing in ``func`` only:

======================================================  ==========  ==========  ==========
trial                                                   setup slow  hold fast   hold fast
                                                        0.1.4       0.1.3       0.1.4
======================================================  ==========  ==========  ==========
*Release run 2* as built                                +0.056      +0.052      +0.018
slice ECO, hold 0.15 ns and setup 0.45 ns               -0.047      +0.052      +0.057
slice ECO, setup 0.45 ns alone                          +0.075      +0.051      +0.022
slice ECO, setup 0.45 ns and a delay cell on every      +0.075      +0.051      +0.056
hold path under 0.15 ns with 1.2 ns of setup room
the last, with a delay cell in ECO round 3 where the    +0.075      +0.071      +0.069
resizer takes a buffer back
======================================================  ==========  ==========  ==========

A hold margin of 0.15 ns in the slice's resizer repair put delay cells on
logic that a long setup path into a two-port memory shares, so that path
failed setup with revision 0.1.4. Round 3 at a margin of 0.15 ns did not
finish its detailed route in 40 min (435 delay cells, 2,407 nets). No trial
reaches 0.1 ns everywhere: the top's counter path
``g_group[1].u_counters.count[159]`` keeps +0.075 ns of setup with revision
0.1.4 at the slow corner, and six verdict ports keep about 0.07 ns of hold.
None of the trials was signed off, and the block was not rebuilt on a trial
slice, so their boundary figures are estimates. The fixes change both levels
and need another release run.

CI
--

``.ci/run`` on a clean clone of ``3e08ead`` with an empty HOME, on an idle
machine: ``tests: 7 passed, 0 failed`` in 9 min 36 s.

What was not run
----------------

The flow was not run at another thread count. No chip-level timing, DRC or
LVS was run with the hand-off.
