ECO run 1: the release 1.2 ECO on the databases of release 1.1
==============================================================

This run develops and signs off the metal-only ECO of release 1.2 on the
signed-off databases of release 1.1. The build folder holds a copy of the
build of *Release run 3* (the clean release run of ``a504d16``), whose
slice and block databases, views and sign-off runs are those of release 1.1.
The ECO steps ran by hand with the commands of ``flow/eco.mk``, 8 threads
for each ECO and report step, and the sign-off's own job counts. The same
steps then ran through ``make`` in a second clone with a copy of the 1.1
databases (below). This is not the release run of 1.2: ``make signoff``
from a clean checkout of the release commit is still to be run.

The patch
---------

``eco/rtl.patch`` changes three things in the RTL:

- F1: the update sequencer takes ``slice_ready & ~slice_held`` in place of
  ``slice_ok``, which also waited for every marked broadcast register.
- F2: ``aqm_slice_cfg`` loads a ``SEED`` write into ``SEED`` and the
  generator together, one edge later when the write meets a step
  (``u_cfg.seed_defer``), and ``aqm_decision`` exports the step.
- F3 changes no RTL.

``make eco-changed`` compares the 1.1 netlist of each level with the
resynthesized patched netlist, register by register, and finds the
registers whose inputs differ:

::

   changed_logic: aqm_slice: 2170 registers before, 2171 after
   changed_logic: aqm_slice: u_cfg.seed: inputs lost [] gained ['u_cfg.seed_defer', 'u_decision.plain', 'u_decision.valid']
   changed_logic: aqm_slice: u_cfg.seed_defer: added
   changed_logic: aqm_slice: u_decision.random_state: inputs lost [] gained ['u_cfg.seed_defer']
   changed_logic: aqm_top: u_update_seq.upd_valid: inputs lost ['u_regs.g_master[0].mark'] gained []

The listing compares the registers that feed each register, so it finds
where the logic moved but does not prove it. The proof is sign-off's
``equiv``, which compares the ECO netlist with the resynthesized one.

The ECO
-------

Slice (``eco/aqm_slice_eco.tcl``, on ``eco2/6_final.odb``). In the 1.1
netlist ``_24328_`` drives the inverted ``SEED`` write into the two buffer
trees that select the load of ``u_cfg.seed`` and
``u_decision.random_state``. The script takes four spares of cluster 00, the
one nearest that gate:

==================  ==============  ===================================================
spare               cell            role
==================  ==============  ===================================================
``spare_00_mux2``   mux2_1          ``seed_defer'`` = write and step (``A1`` stays tied)
``spare_00_dfrbp``  dfrbp_1         ``u_cfg.seed_defer``, on ``clknet_leaf_115_clk_regs``
                                    (6 loads before) and reset net ``net3368`` (4 loads)
``spare_00_a21oi``  a21oi_1         write and not step
``spare_00_nor2``   nor2_2          inverted load, into both select trees
==================  ==============  ===================================================

The first version fed the new load into the roots of both trees, and
sign-off timing read setup at -0.374 ns at the slow corner on 14 endpoints,
all ``random_state`` through the hold select. The inverter that makes the
load select and the hold select's nor2 now take the new load ahead of four
buffers, and setup came to +0.272 ns. Detailed route of the 13 touched nets
ended with 0 violations in about 3 minutes, and the antenna check found no
violation.

Block (``eco/aqm_top_eco.tcl``, on ``eco3/6_final.odb``). Each ``upd_valid``
flop is fed by a nor2 of the inverted fire and the nand of the
``slice_ok`` terms. The script takes a spare inverter for each group, feeds
it the slice's ready (``raw_ready`` for slices 0 and 1, the clamped ready
for 2 and 3) and connects its output to that nor2 input. With the
inverters beside the nor2 gates, sign-off's antenna check failed on
``raw_ready[1]`` (ratio 218.71 on Metal3 at the inverter's gate, limit 200),
since the slice pin has no diffusion in its abstract. The inverters are now
taken beside the ready's driver: ``spare_05_inv``, ``spare_22_inv``,
``spare_06_inv`` and ``spare_25_inv`` for groups 0 to 3. Detailed route of
the 16 touched nets ended with 0 violations.

Steps
-----

==========================================  ============  =============================================
step                                        time (UTC)    result
==========================================  ============  =============================================
resynthesis of the patched RTL              15:34-15:38   slice 19,251 cells (19,179 in 1.1)
slice ECO, report, GDS                      15:58-16:04   0 route violations, 4 spares
slice timing for its views, views           16:04-16:16   setup +0.272 ns; the LEF equals 1.1's byte for byte
block ECO, report, GDS                      17:07-17:15   0 route violations, 4 spares
slice sign-off, first                       16:16-16:58   FAIL: frozen (below), record (no row yet)
slice sign-off, second                      16:58-17:25   FAIL: coverage, because the patched copy
                                                          was rebuilt under the run
slice sign-off, ``--record``                17:25-17:54   SIGNOFF PASS, 31 checks
slice sign-off, ``--release``               17:55-18:10   SIGNOFF PASS, 32 checks
block sign-off, ``--record``                17:55-18:23   SIGNOFF PASS, 32 checks
block sign-off, ``--release``               18:24-18:37   SIGNOFF PASS, 33 checks
``make handoff`` (ECO set)                  18:24-18:34   58 files in ``build/handoff_eco``, marked dirty
                                                          (uncommitted documents at the time)
==========================================  ============  =============================================

The first block sign-off ran on the first block ECO before the slice had
passed. It failed the antenna check (above) and could not judge LVS inside
the slice ("give its gds and sign that off first"), and it read the
slices' power as 0 W, so VDD_SW showed 0 W. Once the slice had passed,
LVS passed and the power came back to that of release 1.1.

``[frozen]`` names what must not change. The first configuration listed
the layers that the ECO touches, and the check duly found them changed
(Metal1 to Metal4 in the slice, Metal1 to Metal5 in the block, with the
router's changes to neighbouring clock nets among them). The configurations
now hold the layers above the ECO's wires: Metal5 and up in the slice and
TopMetal1 and up in the block. Without ``except``, the slice's frozen check
prints one change, ``spare_00_dfrbp`` (was on ``spare_00_tielo_1.L_LO``, is
on ``clkbuf_leaf_115_clk_regs.X``), which is its one ``except``. The block's
passes with none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 1.1
     - slice, ECO
     - block, 1.1
     - block, ECO
   * - setup WNS, slow / fast
     - +0.269 / +3.773 ns
     - +0.272 / +3.772 ns
     - +0.309 / +2.759 ns
     - +0.301 / +2.759 ns
   * - hold WNS, slow / fast
     - +0.183 / +0.036 ns
     - +0.183 / +0.036 ns
     - +0.257 / +0.076 ns
     - +0.257 / +0.076 ns
   * - power
     - 25.15 mW
     - 25.16 mW
     - 133.92 mW
     - 133.96 mW
   * - IR drop (worst rail)
     - 0.057%
     - 0.057%
     - VSS 0.387%
     - VSS 0.387%
   * - cells added, removed, resized, moved
     - (none)
     - 0, 0, 0, 0
     - (none)
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - (none)
     - 25
     - (none)
     - 38
   * - spares taken
     - (none)
     - 4 of 182
     - (none)
     - 4 of 245

The block's worst setup path is the one of release 1.1, from
``g_group[3].u_pipe.verdict_valid`` to ``g_group[3].u_counters.count[63]``,
at +0.301 ns in place of +0.309 ns. It is not on a net that the ECO
connects.

``equiv`` proves the slice's ECO netlist against the resynthesized patched
RTL in all 6 items, and the block's in all 6. The slice's timing views
differ from those of 1.1 only in their arcs, since the abstract is
unchanged.

Tests of the faults
-------------------

``make eco-tests-on-1.1`` runs the 1.2 testbench on the 1.1 RTL. Only the
two runs that hold the directed cases fail there:

::

   fail run/test=inflight,cases=: BENCH FAIL ... descriptor of cycle 974: verdict 0580, expected 05a0
   PASS: on the 1.1 RTL the aqm_slice bench fails in test=inflight alone
   fail run/test=gains,seed=7,cases=: BENCH FAIL (2 errors), after: [1175196 ns] GAINS rewrite walk:
     PI word of group 0 flow 1 is 000f0000, expected 00d3ea60 or 00d3ea60 from 000f0000
   PASS: on the 1.1 RTL the aqm_top bench fails in test=gains,seed=7 alone

Every run passes on the patched RTL, in the sign-off runs above.
``make formal-delivery`` proves, by k-induction at k = 70 in 152 s, that
no update reaches a slice before its four broadcast registers have arrived
since its last reset, on the block RTL with port-level slice stubs. Its
assumptions are pclk tied to clk and a slice that acknowledges a register
write in one or two cycles. A separate proof on the slice's configuration
unit shows two cycles and a ready at edge 512. A copy without the ready gate
fails at step 75. With the interface's 8-cycle acknowledge, a bounded run
found a slice still missing ``SEED`` 159 cycles after reset under APB
broadcast writes every 9 to 20 cycles; whether that can outlast the
512-cycle sweep was not settled.

Own checks on the ECO databases
-------------------------------

Each own check ran on the ECO databases through ``flow/eco_checks.mk``, 4
threads each, between 17:40 and 18:45. All passed, and every bad input
failed as it should.

==================================  ===========================================================
check                               result
==================================  ===========================================================
``eco-scan-slice``, ``-bad``,       both chains flushed (2,170 bits in chain 1); the taken spare
``-stray-bad``                      flop ``spare_00_dfrbp`` is named outside the chains
``eco-scan-top``                    all 11 chains, 515 s
``eco-fourstate-netlist``           pass on the final netlists, 185 s
``eco-upf-check-final``, ``-bad``   pass; the planted buffer before a clamp fails
``eco-spare-map``, ``-bad``,        4 spares taken in the slice, 4 inverters in the top, each
``-taken-bad``                      with its nets; a map that marks one free fails
``eco-layout-tm2``, ``eco-layout-   pass; the bridge and the cut fail
vddsw``, ``-bad``
``eco-flat-timing``                 platform cells: setup +0.283 ns slow, hold +0.032 ns fast;
                                    kit cells: setup +0.042 ns slow, hold +0.018 ns fast; reset
                                    recovery at least +1.689 ns, removal at least +0.657 ns;
                                    read from the named runs ``aqm_slice_eco`` and
                                    ``aqm_top_eco``, 1,119 s
``eco-flat-timing-run-bad``         the 1.1 slice run named for the ECO slice is refused
``eco-clock-tree``, ``-bad``        top skew 0.429 ns at the slow corner (aim 0.3 ns, not met,
                                    as in 1.1); longest leaf net 217.8 um
``eco-ir-sum``                      VSS 0.444%, VDD 0.386%, VDD_SW 0.172% against 1.6%
``handoff-check-lib``, ``-bad``     pass at three corners, 3,022 slice input arcs; the bad
                                    input fails
``handoff-check-lef``, ``-bad``     pass; the bad input fails
==================================  ===========================================================

Flat timing misses the 0.1 ns goal of release 1.1 in the same three places
as in *Release run 3*. Setup with the kit's cells is +0.042 ns (+0.050 ns
in 1.1) inside each slice.

Make
----

In a second clone (``/var/cache/gyumri-aqm/ecotest``) with a copy of the
1.1 databases and no ECO output, ``make eco-slice eco-slice-views eco-top``
ran every ECO step through its recipe and ended with exit 0. A second call
after a change of the block script redid only the patched copy and the
block ECO, as the content stamps decide.

The ECO steps of ``make signoff`` then ran in that clone at ``75e6201``,
from an empty ECO folder and no sign-off runs, 19:04 to 20:47:

- ``eco-tests-on-1.1`` failed, because the clean build had no
  ``build/signoff`` folder for its log; ``b8fc5b6`` makes it first, and
  the check then passed there with its bad input.
- ``formal-delivery`` and its bad input passed in 253 s, ``eco-changed``
  in 60 s, ``eco-slice`` and ``eco-slice-views`` in about 12 min and
  ``eco-top`` in 322 s.
- The slice's and the block's netlists and DEFs and the slice's views are
  byte-identical to those of the ECO above, which ran by hand.
- The slice ECO sign-off read SIGNOFF PASS (31 checks, ``record`` 16 of 16
  against the rows committed from the ECO above), and the block ECO
  sign-off SIGNOFF PASS (32 checks, ``record`` included), in 1,574 s. The
  lock check had nothing to compare in that clone.
- ``eco-checks`` passed all 18 checks in 31 min, with the same flat timing
  figures as above. Its ``flat-timing-run-bad`` passed there only because
  the 1.1 slice run that it names does not exist in that clone, which is
  also a refusal; in the build above it refused a run that read another
  database.

CI
--

``.ci/run`` on a clean clone of ``75e6201`` with an empty HOME, on an idle
machine: "tests: 11 passed, 0 failed" in 850 s. The ECO levels' function
checks took 52 s (slice) and 245 s (block), and the 1.2 tests on the 1.1
RTL ran in the step ``eco-tests-fail-on-1.1``.

Not run
-------

- The release run of 1.2: ``make signoff`` from a clean checkout of the
  release commit, ``make handoff`` and ``signoff run --release`` at both
  ECO levels in that clone.
- The stricter antenna deck on the ECO's GDS.
