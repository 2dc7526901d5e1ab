Release run 2: the release 1.1 flow after the faults of Release run 1
=====================================================================

This development run took up the faults that *Release run 1* found in the
block and three more that it found itself, each fixed in the flow before the
run went on. The slice ran in the clone of *Release run 1*
(``/var/cache/gyumri-aqm/rel11a``), whose build folder it reused; the block
ran from synthesis there, and from placement in a second clone of the
final flow (``/var/cache/gyumri-aqm/rel12``), which took the slice and the
block's synthesis and floorplan from the first. Every flow step ran on 8
threads and every sign-off on 8 jobs (6 for the slice beside the block).

Steps
-----

=====================================  ============  ===============================================
step                                   time (UTC)    result
=====================================  ============  ===============================================
slice ECO and views                    04:14-04:35   redone for a changed ECO script, with no
                                                     change for the slice
slice sign-off, ``--record``           04:35-04:55   SIGNOFF PASS, 28 checks, ``record`` written
block, synchronizers placed before     04:50-05:08   stopped in detailed route: the chains were
stitching                                            still far from the synchronizers (below)
block, synchronizers relinked          05:08-06:20   routed, 0 violations; sign-off timing after
                                                     ECO round 1 failed on the counters and on one
                                                     clamp's slew (below)
ECO round 2 with the resizer's repair  06:23-06:30   stopped with RSZ-0074
ECO round 2 trials on that database    06:45-07:35   stage sizing: -0.872 to +0.033 ns
block from placement, clamps placed    06:25-07:43   global route 0 overflow, detailed route
(second clone)                                       0 violations in 35 min, ECO rounds 1 to 3
block sign-off, ``--record``           07:43-08:07   SIGNOFF PASS, 29 checks, ``record`` written
own checks of both levels              07:45-08:35   every check and bad input as it should, after
                                                     one fix to the power-intent check (below)
``make handoff`` and its checks        08:13-08:33   58 files; every check and bad input as it
                                                     should
=====================================  ============  ===============================================

Faults found and fixed
----------------------

*Scan chains at the synchronizers.* Placing the synchronizer flops beside
their slice pins before the chains were stitched did not keep their chain
neighbours there, because global placement starts afresh. On the placement
of the first block attempt stage2 of slices 0 and 2 still fed successors 359
and 381 um away, and a placement buffer 916 um away sat between stage2 of
slice 1 and its reset gate. After global placement the flow now takes each
pair out of its chain, puts it back after the scan flop nearest to its new
place, and removes any placement buffer behind it
(``flow/aqm_top/slice_reset_chain.tcl``). In this run the pairs follow flops
189 to 442 um away.

.. code-block:: text

   [INFO FLW-0844] u_slice0 reset: synchronizer relinked after g_group\[2\].u_pipe.desc_data_pin\[2\]$_DFF_PN0_, 283.6 um away, 0 placement buffers removed
   [INFO FLW-0844] u_slice3 reset: synchronizer relinked after u_regs.g_master\[3\].bus_addr\[6\]$_DFFE_PN0P_, 188.9 um away, 0 placement buffers removed

*Nets of scan_mode alone.* The flow's constraints hold ``scan_mode`` at 0,
and the timer checks no limit on a constant net, so no repair saw the net of
``~scan_mode`` into the four reset gates once they sat at the four slices
(488 fF in shift in *Release run 1*). Placement repair and the slew and
capacitance pass of the ECO rounds now read such nets with ``scan_mode``
free. Placement repair then found 4 slew misses and added 4 buffers.

*Counter paths after routing.* Sign-off timing of the routed block failed
setup by -0.980 ns (first attempt) and -1.046 ns (second), from
``g_group[0].u_pipe.verdict_data[6]`` in the centre column to
``g_group[0].u_counters.count[31]`` in the spine, 400 to 900 um east. The
flow's estimate at global route gave that path +0.25 ns: it read the
register's output net at 164 fF and the ``sg13g2_nor3_2`` after it at 110 fF,
where sign-off reads 274 and 177 fF. ECO round 1 took the path only to
-0.872 ns, because it sizes no launch register and there is no larger nor3.
The resizer's own repair on the routed block stopped with RSZ-0074 (no global
route to rebuffer from). ECO round 2 now sizes every stage over 0.3 ns on
the setup paths within 0.3 ns at the slow corner, up to five to each
endpoint, launch registers included, and puts an ``sg13g2_buf_8`` beside a
stage of the largest size that takes over 0.9 ns.

=====================================  ===========  ============
ECO round 2 on the first attempt's     setup WNS    endpoints
round-1 database, sign-off timing                   missing
=====================================  ===========  ============
before                                 -0.872 ns    18
failing paths alone (2 sized, 1 buf)   -0.038 ns    1
paths within 0.3 ns (10 sized, 1 buf)  +0.033 ns    0
=====================================  ===========  ============

The first trial of the change crashed, because an edit of the netlist freed
the paths found before it; the round now chooses every change first.

*Isolation clamps.* The net from a switched slice's pin to its clamp is held
from repair, so the global placer's choice stood as routed:
``u_clamp3.g_bit[52].u_and`` sat 1,302 um from ``u_slice3/verdict_valid``,
beside the register that it feeds, and sign-off read 2.577 ns of slew at the
clamp against 2.507 ns (its neighbour ``slice_diode_1902`` too). The flow now
places every clamp 12 um outside its slice pin after global placement
(``flow/aqm_top/clamp_place.tcl``); on this run it moved 106 clamps, the
farthest by 1,310 um, and the clamp's slew miss is gone.

*The gated branches of Release run 1.* The -0.533 ns and 0.831 ns skew that
*Release run 1* put down to the clock balance rest on unextracted nets (see
its record). The counter paths above are the same kind of path as that
-0.533 ns one, and their cause is the wire, not the clock: the launch and
capture clocks of the worst path arrive at 3.154 and 2.825 ns (late and
early, with the 5% derate).

*Power-intent check.* ``make upf-check-final`` failed on the signed-off
block: it took only ``sg13g2_and2_1`` for a clamp, and the flow had sized 7
of the 106 clamps to ``sg13g2_and2_2``, one by the end of global routing and
six by the ECO rounds, now that their outputs run from the slice pins. The
check takes an AND2 of any drive now. ``upf-check-final-bad``, which plants a
buffer before a clamp, still fails as it should.

Results
-------

Both levels are signed off on this flow, each with ``--record``, and
``runs/signoff.csv`` holds their figures. The slice's figures equal those of
*Release run 1* to the last digit, from an ECO round and views run again.

.. code-block:: text

   SIGNOFF PASS aqm_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aqm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

==========================================  ====================  ======================  ======================
figure                                      *Closing run 2*       *Release run 1*         *Release run 2*
==========================================  ====================  ======================  ======================
block setup WNS, slow / fast                +0.602 / +2.797 ns    -0.533 ns before ECO    +0.326 / +2.850 ns
block hold WNS, slow / fast                 +0.374 / +0.112 ns    (not signed off)        +0.293 / +0.092 ns
block shift setup, slow                     +36.126 ns                                    +36.198 ns
top clock latency, skew (slow)              2.930 ns, 0.454 ns    (unextracted nets)      2.938 ns, 0.311 ns
top skew at the fast corner                                                               0.131 ns
longest top leaf clock net                  950 um (*Closing      173.3 um                210.7 um
                                            run*)
block power                                 138.19 mW                                     133.67 mW
block IR drop VSS / VDD / VDD_SW            0.469 / 0.368 /                               0.397 / 0.331 /
                                            0.117%                                        0.117%
both levels (``make ir-sum``)               0.520 / 0.432 /                               0.453 / 0.386 /
                                            0.181%                                        0.172%
block cell area, utilization                321,789 um2           312,334 um2             314,303 um2, 88.64%
excepted endpoints                          6,204                 6,162                   6,162
reset recovery into the slices (flat)       +0.100 ns (u_slice3)                          +1.749 ns (u_slice0,
                                                                                          kit cells)
flat setup, slow, platform / kit cells      / +0.005 ns                                   +0.269 / +0.056 ns
flat hold, fast, platform / kit cells       / +0.027 ns                                   +0.052 / +0.018 ns
DRC, LVS                                    0, pass               0, pass                 0, pass
==========================================  ====================  ======================  ======================

The top's register skew is 0.311 ns at the slow corner (2.709 to 3.020 ns),
above the 0.3 ns aim. The balance runs on placement parasitics at the tree
stage; by the estimate at global route the column's taps then arrive about
0.15 ns after the west channel's (the channel taps in 2.98 to 3.04 ns, the
column taps in 3.14 to 3.23 ns, derate included, on the first attempt's
database), and that spread sets the skew. Every leaf net of the top is
within 300 um (longest 210.7 um); two trunk nets run 304.9 and 304.6 um from
driver to farthest load, since their pins lie a few um beyond the buffers'
300 um spacing. ECO round 2 found no register clock pin over its slew
limit (``FLW-0986``: 0), so its clock step stands only as a guard.

Flat timing (``make flat-timing``, 15 min 20 s) passes in every mode and
corner with both cell libraries. Against release 1.1's 0.1 ns goal, the
reset's recovery and removal into every slice keep at least 0.709 ns, and
setup and hold with the platform cells at the slow corner keep 0.269 and
0.204 ns; the goal is missed by setup with the kit's cells at the slow
corner (+0.056 ns) and by hold at the fast corner (+0.052 ns with the
platform cells, +0.018 ns with the kit's).

Own checks on this run's databases: ``slice-check``, ``slice-check-bad``,
``top-check``, ``fourstate``, ``fourstate-bad``, ``fourstate-netlist``,
``scan-slice``, ``scan-slice-bad``, ``scan-slice-stray-bad``, ``scan-top``,
``spare-map``, ``spare-map-bad``, ``upf-check``, ``upf-check-place``,
``upf-check-final`` (after the fix above), ``upf-check-final-bad``,
``layout-tm2``, ``layout-tm2-bad``, ``layout-vddsw``, ``layout-vddsw-bad``,
``clock-tree``, ``clock-tree-bad``, ``ir-sum``, ``ir-sum-bad`` and
``flat-timing`` pass, each bad input by failing as it should.
``make handoff`` wrote 58 files with their manifest, spare maps included;
``handoff-check-lib`` passes at the slow, typical and fast corners (3,196
arcs of the block and 3,022 input arcs of the slice each), ``handoff-check-lef``
passes at both levels, and both bad inputs fail as they should.

``signoff run --release`` on these databases, with the renewed
``runs/signoff.csv`` (08:33 to 08:47, 6 jobs each, beside each other):

.. code-block:: text

   SIGNOFF PASS aqm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A CI run of the project's test command on a clean clone, started beside
those two runs, failed one step: the block's mutant run could not start one
bench (``prlimit: failed to execute ... Text file busy``), a start-up race of
the sign-off command's mutant runner under load. Run again on an idle
machine, on a clean clone of ``95d826f``, CI gave 7 passed, 0 failed, in 417 s.

Not run
-------

This is a development run and not the release's clean run: its build
folders were reused, its block ran in two clones, and the flow files
changed during it (each change above). The clean ``make signoff`` of a
release commit, with ``make handoff`` and ``signoff run --release`` after
it, and the stricter antenna deck were not run.
