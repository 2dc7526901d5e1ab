Release run 5: the slice reset gate laid out
=============================================

This run lays out and signs off both levels from sources that add the mend
of fault F6 to those of *Release run 4*: each slice takes its ``rst_n`` on a
``clk`` edge into ``rst_sampled_n``, holds the flow table's enable low from
that edge, and clears its registers only once ``rst_sampled_n`` is low too
(specification, "Resets"). ``make signoff`` ran in a fresh clone
(``/var/cache/gyumri-aqm/rel17``) with an empty build folder, 8 threads for
every flow step and the sign-off's own job counts. Three faults of the new
block flow constraints stopped or misled the block on the way, two faults
of the new flat timing check showed on the good layout and on its bad
input, and one ``--release`` run started too early. Each fix was committed,
pulled into the clone, and the flow was taken up again in the same build
folder from the first stage that the fix changes, which ``make`` finds by
content. The slice was built once, from commit ``23ad5ae``; the
block databases come from commit ``3cc5126``. Both sign-offs ran with
``--record``, since the figures move with a new layout.

Steps
-----

==========================================  ============  =============================================
step                                        time (UTC)    result
==========================================  ============  =============================================
first run of ``23ad5ae``                    09:31-10:01   slice routed (975 s) and its views written
                                                          (782 s); block stopped at macro placement
                                                          (below, fault 1)
slice sign-off, ``--record``                10:16-10:33   SIGNOFF PASS, 28 checks
block flow of ``4492763``                   10:16-10:33   global route over by one track in one cell
                                                          (fault 2)
``signoff run --release``, slice            10:35-10:41   SIGNOFF PASS, 29 checks
block flow of ``f19884d``                   10:35-10:55   0 overflow, but the repair held on four false
                                                          violations (fault 3); stopped in detailed
                                                          route
block flow of ``b8ef556``                   10:56-11:08   stopped after the post-CTS repair:
                                                          ``reset_path`` is no OpenROAD command
block flow of ``3cc5126``                   11:08-12:54   tree and global route again, 0 overflow;
                                                          detailed route 76 min; ECO rounds 1 to 3
block sign-off, ``--record``                12:54-13:14   SIGNOFF PASS, 29 checks
own checks and their bad inputs             13:19-13:51   30 steps, 29 passed; ``flat-reset-gate-bad``
                                                          failed (fault 6), and passes after
                                                          ``b23cc0e``
``signoff run --release``, block            13:00-13:22   SIGNOFF FAIL on ``record`` alone (fault 5)
``signoff run --release``, block, again     13:24-13:37   SIGNOFF PASS, 30 checks
==========================================  ============  =============================================

.. code-block:: text

   SIGNOFF PASS aqm_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS aqm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS aqm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both ``--record`` sign-offs wrote their figures to ``runs/signoff.csv``,
whose slice and block rows are those of this run.

Faults of the flow on the way
-----------------------------

1. *An empty exception stopped the block at macro placement.* The first
   bounds of the slice reset assertion path named the slice
   synchronizers by patterns with their generate index. The flow writes its
   constraints out after each stage with that index unescaped
   (``g_slice_reset[0].u_reset...``), the next stage reads ``[0]`` as a
   character class, finds nothing, and wrote ``set_max_delay -from`` with
   no object (STA-0562). Patterns without the index found the pins
   (``4492763``), but the same write and read dropped them again at the
   next stage. The block now bounds only bracket-free pins in its
   constraints, and the part that ends on the synchronizers is bounded in
   the post-CTS repair alone and taken off before the stage writes its
   constraints (``b8ef556``, ``3cc5126``; OpenROAD has no ``reset_path``,
   so ``unset_path_exceptions`` takes it off).

2. *Global routing over by one track in one cell.* With 10% of Metal2 kept,
   the cell at the north end of group 0's west pin band held 27 nets on 26
   tracks. The block keeps 5% of Metal2 (``f19884d``): 0 overflow.

3. *A bound that could not be met.* The bound on the slice
   synchronizers' output into each slice's ``rst_n`` covered both edges.
   On the rising edge, the release, the analyser takes the bound less the
   slice view's recovery value (3.6 ns), so it asked for -1.1 ns, and the
   repair after the tree and at global route spent its passes on four
   false violations (-2.77 ns). The bound now covers the falling edge alone
   (``b8ef556``). The first try reached detailed routing and was stopped
   there; its path into the synchronizers' clear pins had grown to 5.4 ns
   through weak placement buffers, which is why the second part is now
   bounded too.

4. *A check that found no path.* The first flat timing of the gate looked
   for the core reset's paths that end on the slices' clear pins, with the
   gates free, to show that the clear arcs are on. A clear pin ends no
   check on its asserting edge, so there is no such path, and the check
   failed on the good layout. It now takes the paths through the clear
   pins (``8995f87``), before the run reached its own checks.

5. *The first block ``--release`` run compared with a table without the
   block's rows.* It started while the ``--record`` sign-off was still
   running, read ``runs/signoff.csv`` before that run had written the
   block's figures, and failed ``record`` alone (13 figures missing). It
   was run again once the table held them.

6. *The bad input of the gate check crashed the analyser.* With the gates
   left free, the check found the leak it looks for and then wrote it out
   with ``report_checks`` through all 8,792 clear pins, which ended the
   analyser with a segmentation fault, so the target did not see the
   failure that it expects and failed. The check now names only the
   path's end (``b23cc0e``), and ``flat-reset-gate-bad`` then passed on the
   same databases: ``the core reset reaches through a slice clear pin to
   u_slice2/u_pi_ctrl.below_q$_DFF_PN0_/D while the slice reset gate is
   high``. ``make flat-timing`` ran in the run with the script before that
   change, which differs only in that branch.

.. code-block:: text

   Before the ECO
   worst slack max -0.84
   tns max -26.65
   Paths within the setup margin: 72, cells sized: 57
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO nets to route again: 193
   [INFO FLW-0991] Setup WNS at the slow corner before the repair 0.310 ns
   [INFO RSZ-0032] Inserted 99 hold buffers.
   ECO nets to route again: 600

ECO round 1 took the block from -0.84 ns, on the path from ``ISO_EN``
through the clamps of slice 2 into the response register, to +0.31 ns by
sizing 57 cells. Round 2 found +0.310 ns at the slow corner on sign-off's
extraction and nothing to repair, and round 3 added 99 hold buffers.

How F6 was checked
------------------

A zero-delay simulation cannot show the fault. The slice bench shows the
change of behaviour that carries the mend: after ``rst_n`` falls, the
slice's outputs hold until a ``clk`` edge samples it and are 0 from that
edge (``aqm_slice_tb +test=reset``, which fails on the RTL before the mend,
and on a mutant that clears the registers at once). The timing is checked
by ``make flat-timing`` with the clear and preset arcs on, in ``func`` and
``func_sw_off``, at both corners, with both cell libraries:

- the gate flops ``rst_sampled_n`` must take the falling ``rst_n`` at the
  first edge after it, setup and hold;
- with the gate flops held at 1, as up to that edge, no path from the core
  reset synchronizer may reach a clear pin inside a slice, and what the
  core reset reaches at the flow table's pins through the top's registers
  must meet that edge;
- with the gate flops held at 0, as from that edge until release, the flow
  table's enable, write and read pins must be constant.

``flat-reset-gate-bad`` runs it without holding the gates and must find
the core reset at the slices' clear pins; ``flat-reset-arcs-bad`` runs it
with the arcs off and must find no path into the slices. The swept
memories are reported and not judged, since the sweep rewrites every entry
after each reset. Slow corner, platform cells:

.. code-block:: text

   slice reset gate, setup slack 1.207 ns from u_core_reset.stage2$_DFF_P_/Q at u_slice2/rst_sampled_n$_DFF_P_/D
   slice reset gate, hold slack 0.926 ns from g_slice_reset[3].u_reset.stage2$_DFF_PN0_/Q at u_slice3/rst_sampled_n$_DFF_P_/D
   no path from the core reset through a slice clear pin while the slice reset gates are high
   reset assertion to the flow-table pins before the gate edge: no setup path
   reset assertion to the flow-table pins before the gate edge: no hold path
   the flow tables' enable, write and read pins are constant while the slice reset gates are low
   reset assertion from u_apb.u_apb_reset.stage2$_DFF_P_ to the APB half's request, setup slack 14.203 ns at u_apb.req_wdata[23]$_DFFE_PP_/D
   reset assertion from u_apb.u_apb_reset.stage2$_DFF_P_ to the APB half's request, hold slack 1.442 ns at u_apb.req_wdata[15]$_DFFE_PP_/SCD
   reset assertion from u_apb.u_apb_link_reset.stage2$_DFF_P_ to the APB half's transfer state and outputs, setup slack 7.688 ns at prdata[17]
   reset assertion from u_apb.u_apb_link_reset.stage2$_DFF_P_ to the APB half's transfer state and outputs, hold slack 1.543 ns at u_apb.pready$_DFF_PN0_/D
   reset assertion to the swept memories, setup slack -9.028 ns at u_slice2/u_pi_mem.u_macro/B_MEN (not judged: swept after the reset)
   reset assertion to the swept memories, hold slack 3.848 ns at u_slice3/u_bucket_mem.u_macro/B_DIN[25] (not judged: swept after the reset)

F6 is mended. Each slice's gate flop takes the falling reset at the first
edge with +1.207 ns to spare at the slow corner (+1.049 ns with the kit's
cells; hold +0.252 ns at the fast corner with the kit's cells). No path of
the core reset passes a slice's clear pins while the gates are high, none
reaches the flow-table pins through the top's registers in that cycle
(every slice input is registered before it reaches the flow table), and
the flow table's enable, write and read pins are constant while the gates
are low. F5 stays mended: the APB paths meet the period with room. The
swept memories still see the clearing inside the cycle (-9.03 ns at the
slow corner), which the sweep makes harmless.

The flat timing table (``build/own_checks/flat_timing/flat_timing.csv``):

.. code-block:: text

   mode  corner  cells     setup_wns  hold_wns  reset recovery  reset removal
   func  slow    platform  +0.279     +0.187    +0.353          +2.397
   func  fast    platform  +2.948     +0.049    +5.298          +0.781
   func  slow    kit       +0.062     +0.127    +0.269          +2.335
   func  fast    kit       +2.921     +0.019    +5.252          +0.747

Every session passes, with the kit's cells too: the -0.144 ns inside each
slice of *Release run 4* is gone with the slice's +0.266 ns. The 0.1 ns
goal of release 1.1 is not met by setup with the kit's cells (+0.062 ns)
or by hold at the fast corner (+0.049 ns platform, +0.019 ns kit).

Own checks
----------

==========================================  ==================================================
own check (``make`` target)                 result
==========================================  ==================================================
``slice-check``, ``-bad``, ``top-check``    pass; the bad input fails
``fourstate``, ``fourstate-bad``            pass; the open clamps fail
``fourstate-netlist``                       pass
``scan-slice``, ``-bad``, ``-stray-bad``,   pass; the bad inputs fail
``scan-slice-taken``
``scan-top``                                pass; 0, ..., 18, 15 and 47 unknown bits before
                                            the flush on chains 0 to 10
``spare-map``, ``-bad``, ``-taken-bad``     pass; the bad inputs fail
``upf-check``, ``-place``, ``-final``,      pass; the bad input fails
``-final-bad``
``layout-tm2``, ``layout-vddsw``, ``-bad``  pass; the bad inputs fail
``flat-timing``                             pass in all 12 sessions (above)
``flat-timing-run-bad``,                    pass: the wrong run is refused, and with the
``flat-reset-arcs-bad``                     clear arcs off no path into the slices is found
``flat-reset-gate-bad``                     failed in the run (fault 6); pass after
                                            ``b23cc0e`` on the same databases
``clock-tree``, ``-bad``                    pass; skew 0.411 ns at the slow corner against
                                            the 0.3 ns aim, which is not met
``ir-sum``, ``-bad``                        pass: VSS 0.427%, VDD 0.393%, VDD_SW 0.178% of
                                            1.6%
``formal-delivery``, ``-bad``               pass, 166 s; the bad inputs give
                                            counterexamples
==========================================  ==================================================

Before and after
----------------

==================================  ========================  ========================
figure                              *Release run 4*           *Release run 5*
==================================  ========================  ========================
slice setup WNS, slow / fast        +0.165 / +3.834 ns        +0.266 / +3.715 ns
slice hold WNS, slow / fast         +0.174 / +0.041 ns        +0.174 / +0.036 ns
slice power, IR drop                25.28 mW, 0.053%          25.22 mW, 0.062%
slice logic cells                   17,843                    17,885
block setup WNS, slow / fast        +0.349 / +2.866 ns        +0.304 / +2.893 ns
block hold WNS, slow / fast         +0.277 / +0.087 ns        +0.266 / +0.092 ns
block power                         134.21 mW                 133.89 mW
block IR drop VSS / VDD / VDD_SW    0.394 / 0.349 / 0.117%    0.376 / 0.331 / 0.117%
block register skew (slow)          0.366 ns                  0.411 ns
block logic cells (own)             9,483                     9,483
block mutants, all / control        28 of 30, 19 of 20        28 of 30, 19 of 20
==================================  ========================  ========================

Left unchecked
--------------

The stricter antenna deck of the tool notes was not run on the block GDS.
``make handoff`` and its checks were not run, since no release is declared
on this layout. The lock is not applicable in the clone, which has no locked
copy beside it; CI compares it.
