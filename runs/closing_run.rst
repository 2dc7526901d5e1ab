Closing run: make signoff from a clean checkout
===============================================

This is the closing run of both levels: ``make signoff`` in a fresh clone of
the repository at commit ``248f114``, with an empty build folder, 8 threads
for every flow step (``NUM_CORES = 8``, ``OR_SEED = 42``) and 8 jobs for the
block's sign-off. It started at 09:43 and rebuilt every database from the
committed files: the slice on the RTL with the scrubber fix, then the block
with its new grid on the slice's views. Nothing was taken from an earlier
run. While the block flow ran, the clone was moved forward to commit
``4c7cacf``, which empties ``signoff/pending`` (the block's IR row was met in
*Top route 4*), renews the block's row of ``runs/signoff.csv`` from *Top
route 4* and improves the four-state check. It changes no input of any flow
stage, so the block's sign-off and the own checks read those files.

Steps
-----

=====================================  ==========  ===============================================
step                                   time        result
=====================================  ==========  ===============================================
slice flow to GDS and ECO              32 min      routed, 0 violations
slice views and figures                15 min      LEF and Liberty at slow, typical and fast, each
                                                   corner in a session of its own
slice sign-off (beside the block)      28 min      SIGNOFF PASS, 29 checks
block flow to GDS and ECO round 1      2 h 43 min  detailed route 1 h 59 min, 0 violations
block sign-off                         26 min      SIGNOFF FAIL: clocks, electrical, record
own checks                             5 min       slice-check, slice-check-bad, top-check,
                                                   fourstate, fourstate-bad, fourstate-netlist,
                                                   scan-slice, scan-slice-bad pass
=====================================  ==========  ===============================================

The block's sign-off of ECO round 1 passed 27 checks and failed three:

.. list-table::
   :header-rows: 1

   * - check
     - failure
   * - clocks
     - ``g_group[2].u_pipe.slice_desc_data[79]`` saw 260.8 ps of clock slew
       at the typical corner against 150 ps. The tree builder had hung it on
       ``clknet_6_57_0_clk_regs``, a level net 950 um long between a branch
       buffer in the spine and three leaf buffers in the column.
   * - electrical
     - ``place6349/X`` (``sg13g2_buf_1``) carried 332.2 fF against 300 fF at
       the slow corner.
   * - record
     - 6,188 excepted endpoints, where ``runs/signoff.csv`` held the 6,186 of
       *Top route 4*. Every other figure was within its tolerance.

The run was stopped during ``scan-top``, and ECO round 2 (``make
top-eco2``, commit ``8486b8e``) was written for both misses and run in the
same clone on the ECO database of round 1. It times round 1 with sign-off,
moves the register behind a new leaf buffer beside it (every leaf buffer on
that net already drove 8 loads), sizes ``place6349`` to ``sg13g2_buf_2``,
legalizes those two cells alone and routes the 4 touched nets again (0
violations, 10 min). The commits between ``248f114`` and ``8486b8e`` change
no input of any stage before round 2, so their digests stand. The block was
then signed off again with ``--record``, and both levels with ``--release``,
and every own check ran on the new database.

Detailed routing of the block, violations after each iteration:

* first pass: 11,936; 5,447; 4,675; 98; 0, then 61 antenna nets;
* second pass: 3,671; 1,170; 996; 76; 23; 23; 0, then 5 antenna nets;
* third pass: 246; 79; 108; 12; 12; 0.

As in *Top route 4*, the guides-tiles iterations that begin with 76 to 98
violations each kept one worker busy on a single thread for about half an
hour, which is most of the 1 h 59 min.

Sign-off
--------

The slice's sign-off of the make signoff run (``build/signoff/aqm_slice``)
and the release run of the same database (``--release``,
``build/signoff/aqm_slice_release``) both give **SIGNOFF PASS** with 29
checks. The block's sign-off of ECO round 2 with ``--record``
(``build/signoff/aqm_top``) gives **SIGNOFF PASS** with 29 checks, and its
figures are now the block's row of ``runs/signoff.csv``. The slice's row
stays that of *Slice route 5*, because the closing run's slice figures lie
within the record's tolerance and both slice runs passed the record check.

=============================  =======================  ==========================
figure                         slice                    block
=============================  =======================  ==========================
setup WNS, slow / fast         +0.244 / +3.756 ns       +0.523 / +2.571 ns
hold WNS, slow / fast          +0.222 / +0.055 ns       +0.176 / +0.026 ns
shift setup, slow              +41.911 ns               +36.076 ns
clock latency, skew (slow)     1.533 ns, 0.299 ns       2.943 ns, 0.596 ns
port skew                      0.228 ns                 0.366 ns
power                          25.14 mW                 138.47 mW
IR drop                        VDD 0.06%, VSS 0.05%     VSS 0.49%, VDD 0.37%,
                                                        VDD_SW 0.12%
standard cells, utilization    342,452 um2, 51.79%      321,651 um2, 88.74%
DRC, LVS                       0, pass                  0, pass
mutants                        30 of 30, 20 of 20       28 of 30, 20 of 20
coverage, lines / branches     99.6% / 99.5%            99.8% / 99.1%
=============================  =======================  ==========================

ECO round 2 moved the block's fast-corner hold from +0.078 ns (round 1) to
+0.026 ns. Its only changes were the new leaf buffer on
``clknet_6_57_0_clk_regs`` and the sized ``place6349``. A larger load on that
clock net would delay its other leaves, among them port registers of group 2,
but this was not traced.

Own checks
----------

Every own check ran again on the database of ECO round 2, with the block's
sign-off of round 2 for its parasitics and IR (``build/signoff/aqm_top``):

=============================  ========  ==============================================
check                          time      result
=============================  ========  ==============================================
slice-check, slice-check-bad   21 s      pass; the bad input fails
top-check                      11 s      pass
fourstate, fourstate-bad       19 s      pass (400 verdicts of groups 0 and 1 against
                                         the model); the bad input fails
fourstate-netlist              125 s     pass on the final netlists of both levels
scan-slice, scan-slice-bad     81 s      pass (2 chains of 1,085 flops); the bad input
                                         fails
scan-top                       457 s     pass (11 chains)
upf-check, -place, -final      2 s       pass; the placed block holds no buffer before
                                         a clamp
upf-check-final-bad            2 s       the planted buffer fails, as it should
layout-tm2, layout-tm2-bad     3 s       closest parallel run beside a wide line
                                         6.000 um; the bad input fails
layout-vddsw, -bad             61 s      pass; the bad input fails
clock-tree                     58 s      pass
ir-sum, ir-sum-bad             2 s       VSS 0.545%, VDD 0.438%, VDD_SW 0.181%;
                                         the bad cases fail
flat-timing                    476 s     FAIL: hold -0.022 ns at the fast corner in
                                         every mode (below)
=============================  ========  ==============================================

Flat timing, with both levels' sign-off netlists and parasitics and the kit's
own cell Liberty, passes setup everywhere (func slow +0.198 ns, fast +2.545
ns; shift fast +38.338 ns) and hold at the slow corner (+0.117 ns), and
misses hold at the fast corner by 0.022 ns (TNS -0.050 ns) in func,
func_sw_off and shift, from the input port ``desc2_data[46]`` to
``g_group[2].u_pipe.desc_data_pin[46]`` inside the top. Across the slice
boundaries it passes (setup +0.360 ns, hold +0.559 ns slow and +0.119 ns
fast). Sign-off reads the block's fast hold at +0.026 ns with the flow
platform's copy of the Liberty. A first flat run, made while the release run
was emptying its folder, found that folder's netlist missing for two modes;
the run above was made after it.

The tool's last lines, in order (the first two are the ECO timing runs of
the slice inside ``make slice-final`` and ``slice-eco``, which time the
database before each ECO round):

.. code-block:: text

   SIGNOFF FAIL aqm_slice (not signed off): 6 passed; failed: slack, electrical; ...
   SIGNOFF PARTIAL aqm_slice (not signed off): 8 passed; ...
   SIGNOFF FAIL aqm_top (not signed off): 5 passed; failed: slack, clocks, electrical; ...
   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL aqm_top (not signed off): 27 passed; failed: clocks, electrical, record; ...
   SIGNOFF PASS aqm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS aqm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: ... power_mw=138.47 period_ns=8.333 setup_slack_ns=0.52346 hold_slack_ns=0.025526 ...

The third is the block's timing run before ECO round 1, the fifth the block's
sign-off of round 1, the sixth that of round 2 with ``--record``, and the last
two the release runs. The lock check is not applicable in a clone that stands
alone.

Hand-off and release
--------------------

``make handoff`` (8 min 21 s) wrote 56 files into ``build/handoff/``, listed
with size, sha256, commit and run in ``MANIFEST.csv``; the clone's working
tree held the renewed ``runs/signoff.csv`` and the two pictures, so the files
name commit ``8486b8e`` marked dirty. ``handoff-check-lef`` passes at both
levels and ``handoff-check-lef-bad`` fails as it should.
``handoff-check-lib`` fails on one output: the model's clock-to-output of
``verdict1_data[6]`` at 20 fF is 10.9 ps (rise) and 10.6 ps (fall) below the
block's own timing at the fast corner, against its tolerance of 10 ps. The
other 3,194 arcs of that corner agree within it (at zero load within 0.2 ps),
and all 3,196 of the slow and typical corners pass.
``handoff-check-lib-bad`` fails on its shifted arc, as it should.

``signoff run --release`` then gave **SIGNOFF PASS** at both levels on the
same databases: the slice with 29 checks (``build/signoff/aqm_slice_release``)
and the block with 30 (``build/signoff/aqm_top_release``), its record check
against the figures just written. A first block release run that started
before the record was written failed its record check alone.
