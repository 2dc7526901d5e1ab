Release run 4: the layout of the present RTL
============================================

This run lays out and signs off both levels from sources that carry the
mends of errata F1 and F2 and of faults F4 to F6 (the README lists them).
The mends of F5 and F6 add registers and change the reset logic, so no
metal-only ECO can carry them. ``make signoff`` ran in a fresh clone
(``/var/cache/gyumri-aqm/rel16``) with an empty build folder, 8 threads for
every flow step and the sign-off's own job counts. Four faults of the flow
stopped it on the way. Each fix was committed, pulled into the clone, and
the flow was taken up again in the same build folder from the first stage
that the fix changes, which ``make`` finds by content. The signed-off
databases come from commit ``a0faabc``; later commits change documents,
``runs/`` and ``runs/signoff.csv`` alone. Both sign-offs ran with
``--record``, since the figures move with a new layout.

Steps
-----

==========================================  ============  =============================================
step                                        time (UTC)    result
==========================================  ============  =============================================
first run of ``f8fa398``                    04:17-04:55   slice routed; block stopped at FLW-0841 after
                                                          global placement (below, fault 1)
block flow of ``0b89bdc``, ``3a09123``      04:56-05:40   global route overflowed in the west strip
                                                          (fault 2)
slice from placement, ``309cd99``           05:46-06:22   route 1,313 s, views 872 s
slice sign-off, ``--record``                06:22-06:39   SIGNOFF PASS, 28 checks
block flow of ``309cd99``                   06:22-06:32   global route over by 25 (fault 3)
``signoff run --release``, slice            06:41-06:50   SIGNOFF PASS, 29 checks
block flow of ``e67a31f``                   06:33-07:52   0 overflow; detailed route 1,211 s; ECO
                                                          round 2 left one net unrouted (fault 4)
block ECO rounds 2 and 3, ``a0faabc``       07:55-08:12   round 2: 1 cell sized, 1 buffer; round 3:
                                                          88 hold buffers; 985 s
block sign-off                              08:12-08:31   SIGNOFF FAIL, 28 passed, ``structure`` failed
                                                          on the unread ``penable``
block sign-off, ``--record``, ``2382700``   08:31-08:49   SIGNOFF PASS, 29 checks
own checks and their bad inputs             08:31-09:01   29 passed, 4 failed (below)
``signoff run --release``, block            08:50-09:01   SIGNOFF PASS, 30 checks
==========================================  ============  =============================================

.. code-block:: text

   SIGNOFF PASS aqm_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aqm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS aqm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS aqm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The first block sign-off failed one item of ``structure``: ``penable`` is
no longer read, since the APB half starts a transfer on the registered
``psel``. Commit ``2382700`` lists it under ``[[allow]]`` with its reason,
and the block was signed off again with ``--record`` on the same database
(``build/signoff/aqm_top_record``). Both sign-offs wrote their figures to
``runs/signoff.csv``, whose slice and block rows are those of this run.

Faults of the flow on the way
-----------------------------

1. *FLW-0841 after the block's global placement.* With the core reset as
   the handshake's own reset, ``core_up`` equalled the first stage of the
   reset synchronizers of slices 0 and 1, and synthesis merged it into the
   one of slice 1, which then drove the link-up synchronizer besides its
   second stage. The scan stitch paired the wrong flop and the flow stopped.
   ``core_up`` now has a ``keep`` attribute (``0b89bdc``).

2. *Global routing overflow in the west strip.* 1,191 overflows, all at
   x below 240 um, on the descriptor nets of groups 0 and 1. The block pins
   stay at their release 1.0 positions, but the slice's pin placer had
   chosen its own order of the 129 west pins, and the nets from the block
   pins to the slice pins crossed in 2,826 of 8,128 pairs. Moving the stage
   registers to their pins (``83623e7``, ``3a09123``) made it worse (6,879
   overflow records). The slice now places its west pins evenly over its
   logic band in the order of group 0's block pins (``4b3a2e5``,
   ``309cd99``), and the slice was built again from placement.

3. *Global routing over by one track in 25 cells.* All at the two ends of
   the slice pin bands, where about 52 descriptor nets of a group and the
   west clock nets climb the 40 um strip side by side, against about 115
   derated vertical tracks. The block keeps 10% of Metal2 and Metal4, not
   15% (``e67a31f``): 0 overflow.

4. *An unrouted net after ECO round 2.* Round 2 sized the slice 1 reset
   register and added one buffer behind the reset gate, both before it
   started the incremental global route, which routes only the nets that
   change after it starts. The buffer's output net stayed unrouted, and the
   timing run after the round read no parasitics on it. The round now
   starts the incremental route first (``a0faabc``), and rounds 2 and 3 were
   run again on round 1's database.

.. code-block:: text

   Setup WNS at the slow corner before the repair -0.298 ns
   Setup repair: 1 cells sized in all, 1 buffers added
   Nets routed again: 7
   [INFO RSZ-0032] Inserted 88 hold buffers.
   ECO nets to route again: 453

ECO round 1 took the block from -1.208 ns, on the path from the slice 1
reset register into ``u_regs.access_pending[1]``, to -0.298 ns into the
slice 1 reset pin (351 nets routed again). Round 2 closed it, and round 3
added 88 hold buffers.

How F5 and F6 were checked
--------------------------

A zero-delay simulation cannot show either fault, since both are about the
instant within a cycle at which a register changes. The mend makes every
reset assert on a clock edge, so the question becomes whether the paths
from the last synchronizer stage through the cleared registers meet a
clock period. Sign-off's timing leaves the clear and preset arcs off (the
analyser's default), so it times each reset's recovery and removal but not
those paths. ``make flat-timing`` now times them with the arcs on, at both
corners, with both cell libraries, in ``func`` and ``func_sw_off``.
``flat-reset-arcs-bad`` runs it with the arcs off and must find no path to
the memories. Slow corner, platform cells:

.. code-block:: text

   reset assertion from u_core_reset.stage2$_DFF_P_ to memory pins, setup slack -9.724 ns at u_slice0/u_pi_mem.u_macro/B_MEN
   reset assertion from u_core_reset.stage2$_DFF_P_ to memory pins, hold slack 4.103 ns at u_slice3/u_bucket_mem.u_macro/B_DIN[15]
   reset assertion from u_core_reset.stage2$_DFF_P_ to flow-table pins, setup slack -8.173 ns at u_slice0/u_flow_mem.u_macro/A_REN
   reset assertion from u_core_reset.stage2$_DFF_P_ to flow-table pins, hold slack 4.841 ns at u_slice3/u_flow_mem.u_macro/A_DIN[46]
   reset assertion from u_apb.u_apb_reset.stage2$_DFF_P_ to the APB half's request, setup slack 15.271 ns at u_apb.req_addr[12]$_DFFE_PP_/D
   reset assertion from u_apb.u_apb_reset.stage2$_DFF_P_ to the APB half's request, hold slack 1.277 ns at u_apb.req_addr[3]$_DFFE_PP_/SCD
   reset assertion from u_apb.u_apb_link_reset.stage2$_DFF_P_ to the APB half's transfer state and outputs, setup slack 7.145 ns at pslverr
   reset assertion from u_apb.u_apb_link_reset.stage2$_DFF_P_ to the APB half's transfer state and outputs, hold slack 1.404 ns at u_apb.pready$_DFF_PN0_/D

F5 is mended: the APB reset's paths into the held request, and the core
reset's paths through the APB half's handshake reset into ``busy``,
``pready`` and the APB outputs, meet the period with room. The block bench
checks the outcome of each reset alone and of both at every ``clk`` offset
across a transfer (``reset_core``, ``reset_apb``, ``reset_both``), and the
delivery proof passes with the new resets.

F6 is not mended. The core reset now asserts just after a ``clk`` edge, but
it reaches each slice through the slice's reset synchronizer and reset tree,
and the registers that it clears reach the flow-table pins through the
logic behind them 16 ns after the edge, so the memory can still sample
pins in flux at the next edge. The fix is a change of the slice RTL (hold
the memories' enables low from the edge at which the reset reaches the
slice, one cycle before the slice's registers are cleared) and another
layout of both levels, which did not fit in this session. ``make
flat-timing`` fails on it, and the documents say that software must rewrite
the flow tables after a core reset.

Own checks
----------

==========================================  ==================================================
own check (``make`` target)                 result
==========================================  ==================================================
``slice-check``, ``-bad``, ``top-check``    pass; the bad input fails
``fourstate``, ``fourstate-bad``            pass, 400 verdicts equal to the model; the open
                                            clamps fail
``fourstate-netlist``                       failed in the run (``scan_out[10]`` unknown
                                            before the third ``pclk`` edge); pass after
                                            ``64a03e0`` on the same netlists
``scan-slice``, ``-bad``, ``-stray-bad``,   pass; the bad inputs fail
``scan-slice-taken``
``scan-top``                                failed in the run (80 unknown bits before the
                                            flush); pass after the scan bench change, 0,
                                            ..., 20, 13 and 47 unknown bits before the
                                            flush on chains 0 to 10
``spare-map``, ``-bad``, ``-taken-bad``     pass; the bad inputs fail
``upf-check``, ``-place``, ``-final``,      pass; the bad input fails
``-final-bad``
``layout-tm2``, ``layout-vddsw``, ``-bad``  pass; the bad inputs fail
``flat-timing``                             **fail**: reset assertion paths to the memories
                                            at the slow corner (F6), and setup -0.144 ns
                                            inside each slice with the kit's cells
``flat-timing-run-bad``,                    pass: the wrong run is refused, and with the
``flat-reset-arcs-bad``                     clear arcs off no path to the memories is found
``clock-tree``, ``-bad``                    pass; skew 0.366 ns at the slow corner against
                                            the 0.3 ns aim, which is not met
``ir-sum``, ``-bad``                        pass: VSS 0.444%, VDD 0.402%, VDD_SW 0.170% of
                                            1.6%
``formal-delivery``, ``-bad``               pass, 132 s; the bad inputs give
                                            counterexamples
==========================================  ==================================================

The flat timing table (``build/own_checks/flat_timing/flat_timing.csv``):

.. code-block:: text

   mode  corner  cells     setup_wns  hold_wns  reset recovery  reset removal
   func  slow    platform  +0.165     +0.185    +0.487          +2.435
   func  fast    platform  +2.832     +0.035    +5.423          +0.754
   func  slow    kit       -0.144     +0.124    +0.413          +2.388
   func  fast    kit       +2.803     +0.024    +5.381          +0.727

At the fast corner the reset assertion paths meet the period (+2.274 ns on
the flow table with the platform's cells), so only the slow corner fails
them.

Before and after
----------------

==================================  ========================  ========================
figure                              *Release run 3* (1.1)     *Release run 4*
==================================  ========================  ========================
slice setup WNS, slow / fast        +0.269 / +3.773 ns        +0.165 / +3.834 ns
slice hold WNS, slow / fast         +0.183 / +0.036 ns        +0.174 / +0.041 ns
slice power, IR drop                25.15 mW, 0.057%          25.28 mW, 0.053%
slice logic cells                   17,738                    17,843
block setup WNS, slow / fast        +0.309 / +2.759 ns        +0.349 / +2.866 ns
block hold WNS, slow / fast         +0.257 / +0.076 ns        +0.277 / +0.087 ns
block power                         133.92 mW                 134.21 mW
block IR drop VSS / VDD / VDD_SW    0.387 / 0.331 / 0.117%    0.394 / 0.349 / 0.117%
block register skew (slow)          0.429 ns                  0.366 ns
block logic cells (own)             9,325                     9,483
block mutants, all / control        28 of 30, 20 of 20        28 of 30, 19 of 20
==================================  ========================  ========================

Left unchecked
--------------

The stricter antenna deck of the tool notes was not run on the block GDS.
``make handoff`` and its checks were not run, since no release is declared
on this layout. The lock is not applicable in the clone, which has no locked
copy beside it; CI compares it.
