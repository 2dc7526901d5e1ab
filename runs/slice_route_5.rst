Slice route 5: timing ECO by sizing on the extraction
=====================================================

This run keeps the routed database of *Slice route 4* (``base``) and replaces
its two ECO rounds, which had lost slack (-0.242, then -0.350, then
-0.582 ns), with one round that only sizes cells on the sign-off
extraction and repairs hold. It ran with ``make slice-eco`` on 8 threads.

What the round does
-------------------

``flow/common/eco_timing.tcl`` with ``ECO_MODE=size`` and
``ECO_SETUP_MARGIN=0.3`` reads the sign-off parasitics of the database at
the slow and fast corners and, for every setup path within 0.3 ns:

* takes each stage whose cell needs more than 0.3 ns from input to output;
* sizes it one drive up, or two for a buffer or inverter over 0.6 ns;
* sizes each cell once in a pass, and runs up to four passes, because a
  larger cell loads its driver more.

Sizing keeps every wire and every other cell where it is, so the extraction
that chose a cell still holds for its nets. No buffer is added for setup.
Hold is repaired with the resizer to a 0.05 ns margin. Only new and resized
cells and the cells within 20 um of them may move in legalization. The nets
of changed cells are routed again, and antennas are repaired in up to five
rounds.

In the ECO session the worst setup slack read -0.43 ns before sizing. The
first pass sized 41 cells (-0.16 ns after it), the second 7, the third none:
the remaining stages had no larger cell (``sg13g2_o21ai_1`` has no drive 2)
or were under 0.3 ns. The session reads 0.19 to 0.25 ns worse than sign-off
on the same paths (-0.43 against -0.242 ns on the sweep flag path, -0.16
against +0.091 ns on ``u_decision.excess_s3[2]``). The hold repair added 33
buffers. 761 nets were routed again, with 0 violations.

The antenna rounds
------------------

The first two attempts of the round ended with one antenna violation that
every repair round left: ``desc_data[108]``, where a hold buffer
(``sg13g2_dlygate4sd3_1``) now meets the port 123 um from it, with a Metal2
ratio of 231 against 200. Its gate is smaller than that of the port buffer
that the wire had met before, and ``repair_antennas`` put its diodes where
the global route ran, away from the gate. Two rounds of ``-jumper_only``
changed nothing. The script now gives each gate that still fails after two
rounds a diode of its own beside it (``add_gate_diodes``). A scratch run of
that step on the database of the first attempt ended with ``check_antennas``
at 0, and the last attempt of the round ended at 0 after its third antenna
round. Two attempts between were stopped once the cause was
found.

Sign-off
--------

``signoff run signoff/aqm_slice.toml --only timing`` on the round
(``build/signoff/aqm_slice_eco_eco``) met setup and hold, so round 2 copied
round 1 (``eco2`` is the hand-off). The whole run on it
(``build/signoff/aqm_slice_r5``, 6 jobs) passed 29 checks and failed only
``record``, because setup slack moved from the recorded -0.582 ns:

======================  =====================================
figure                  value
======================  =====================================
setup WNS, slow / fast  +0.279 / +3.885 ns (func, func_sw_off)
hold WNS, slow / fast   +0.283 / +0.068 ns
shift setup, slow       +41.946 ns
clock latency, skew     1.532 ns, 0.275 ns (slow)
port skew               0.210 ns
IR drop                 VDD 0.054%, VSS 0.057% (0.682 mV)
power                   25.26 mW
cells, macros           344,845 um2, 436,364 um2
utilization             51.95% of the 1,800 x 835.38 um core
DRC                     0 (862 rules of the kit's deck)
LVS                     pass
antenna                 0 nets
======================  =====================================

The figures were then recorded by a whole run with ``--record``
(``build/signoff/aqm_slice``). ``make scan-slice`` on the new netlist
shifted both chains of 1,090 flops with a flush and a random pattern and
passed; ``make scan-slice-bad`` failed on its broken chain as it should.
