ECO round 3 trial: hold after the clock move of round 2
=======================================================

The *Closing run* left flat timing at -0.022 ns of hold at the fast corner,
from ``desc2_data[46]`` to ``g_group[2].u_pipe.desc_data_pin[46]``, where the
block's sign-off read +0.026 ns. This trial finds the cause and tries the new
ECO round 3 on the closing run's databases, in that run's clone, before the
flow is run again.

Cause
-----

The path was timed with sign-off's netlist and parasitics of round 1 and of
round 2, with the platform's Liberty at the fast corner.

=====================================  ==============  ==============
figure                                 round 1         round 2
=====================================  ==============  ==============
clock at ``desc_data_pin[46]``         1.501 ns        1.624 ns
clock at ``slice_desc_data[49]``       1.500 ns        1.623 ns
hold, ``desc2_data[46]``               +0.159 ns       +0.036 ns
``clknet_6_57_0_clk_regs``             246 fF, 900 ohm 268 fF, 1,658 ohm
=====================================  ==============  ==============

Round 2 moved ``g_group[2].u_pipe.slice_desc_data[79]`` behind a new leaf
buffer on ``clknet_6_57_0_clk_regs``. That net runs 950 um from its branch
buffer in the east spine (2,897.3, 1,054.6) um to three leaf buffers in the
column, and the tree builder had put a CTS dummy load beside the buffer. The
round destroyed the net's wire to add the new leaf, and the router brought it
back with 84% more resistance, so the 24 registers behind those leaves were
clocked 123 ps later. Flat timing then loses two more figures that the
block's sign-off does not see:

* the port budgets count from the mean arrival over every register, which
  flat timing takes over the slices' registers too: 35 ps earlier at the fast
  corner;
* flat timing and the ECO read the kit's cell Liberty (revision 0.1.4), and
  sign-off the platform's copy (0.1.3), which clocked the same register
  22 ps earlier.

Trial
-----

ECO round 3 runs ``eco_timing.tcl`` on round 2's database with the
sign-off parasitics of round 2 (here those of the closing run's release
sign-off). The second trial also sized every driver within 20% of its
capacitance limit, through an option of the script at commit ``f240ad2``. Both trials ran on 4 threads beside other runs, and each took
about 55 min, most of it in one stubborn-tiles iteration at the corner of
*Column lane trial*, whose grid they still have.

=====================================  ==================  ==================
figure                                 hold only           hold and
                                                           capacitance margin
=====================================  ==================  ==================
hold endpoints under 0.1 ns            138                 138
hold buffers                           117                 117
drivers sized (within 20% of limit)    0                   50
nets routed again                      495                 679
sign-off setup, slow                   +0.549 ns           +0.350 ns
sign-off hold, fast                    +0.094 ns           +0.094 ns
sign-off electrical                    FAIL (a)            pass
flat setup, slow (func)                not run             +0.054 ns
flat hold, fast (func)                 not run             +0.027 ns (b)
=====================================  ==================  ==================

(a) ``place6352/X`` at 327.8 fF and ``place6385/X`` at 303.2 fF, against
300 fF. Both are ``sg13g2_buf_1`` drivers of broadcast nets to slices 2 and 3
(``upd_flow[4]``, ``time_now[12]``) that carried about 280 and 260 fF in
round 2. They were not touched, but the router ripped them up beside the
nets that it routed again.

(b) Inside the slices (``u_pi_ctrl.p_sum_q[3]`` to the PI macro's
``B_DIN[23]``), out of the block ECO's reach.

The second trial passes every timing check of sign-off (``--only timing``:
slack, clocks, electrical, corners, parasitics, sdc, constrained,
exceptions), and flat timing passes in func, func_sw_off and shift at both
corners. Its setup falls by 0.2 ns, and flat timing's worst setup path,
``g_group[1].u_pipe.verdict_valid`` to ``g_group[1].u_counters.count[63]``,
keeps 0.054 ns: ``place6641``, one of the sized drivers, loads the register's
``sg13g2_sdfrbpq_1`` output more.

Flow
----

``make top-eco3`` (``flow/aqm_top/eco3.mk``) runs sign-off timing on round 2,
then ``eco_timing.tcl`` with ``ECO_MODE=hold`` and ``ECO_HOLD_MARGIN=0.1``,
then the flow's report and GDS steps. Its database is the signed-off block.
In *Closing run 2* this round met every limit without the capacitance margin
(sign-off electrical passed), so the margin of the second trial was not kept
in the flow, and the repository builds exactly that run. Should a rerouted
neighbour break a capacitance limit again, the second trial shows the cure
and its cost in setup. The long clock net itself is left as the tree builder
made it (see the README's listed weaknesses).

Not run on the trials: DRC, LVS, IR and the own checks other than flat
timing.
