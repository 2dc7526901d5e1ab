Top route 4: the block with TopMetal1 trunks, to GDS and sign-off
=================================================================

This run tries the new block grid before the closing run. It is ``make
top-final``, ``top-final-image`` and ``top-eco`` in ``build/aqm_top`` on 8
threads with ``OR_SEED = 42``, on the slice views of *Slice route 5*, from
commit ``248f114``. Against *Top route 3* it changes three things: the grid
(TopMetal1 trunks joined to TopMetal2 only, 30 um TopMetal2 straps and 8 um
VDD_SW straps), the isolation nets held from before global placement, and
the ECO, which now sizes slow stages to a setup margin of 0.3 ns on the
sign-off extraction. The slice RTL changed after this run's views were
written (the bucket wrapper of the scrubber fix), so its sign-off fails the
``levels`` check. The closing run lays out both levels on the changed RTL.

Flow
----

========================================  ====================================================
stage                                     result
========================================  ====================================================
floorplan                                 8 trunks laid, closest TopMetal2 lines 6.0 um apart
global placement                          106 isolation nets held; ``make upf-check-place``
                                          passes on the placed block
global route                              0 overflow; TopMetal1 950 of 37,155 (43,122 before
                                          the trunks took their tracks), 2.36 m
detailed route (1 h 56 min)               0 violations after three passes (below)
ECO (``top-eco``)                         13 cells sized in one pass (kit Liberty setup
                                          +0.18 to +0.39 ns), 14 drivers sized for
                                          capacitance, 10 hold buffers, 0 violations
========================================  ====================================================

Detailed routing, violations after each iteration:

* first pass: 11,710; 4,797; 4,243; 254; 17; then guides and stubborn tiles
  at 1 until iteration 16 (a Metal2 short with VSS at the spine pair at
  x = 1,709.6 um), then 0 and 67 antenna nets;
* second pass: 3,084; 1,160; 1,038; 100; 21; 21; 0, then 8 antenna nets;
* third pass: 468; 78; 65; 0.

The hotspot at the south-east corner of ``u_slice0`` is gone, but the same
kind of crowding now sits at the north-east corner of ``u_slice1``, where the
spine meets the column: the 21 violations of the second pass were Metal5
shorts between spine nets within 5 um of (1,860.5, 869.4) um. Two of the
guides-tiles iterations, which start with 65 to 100 violations, each kept one
worker busy for 30 to 40 minutes on a single thread, so detailed routing took
1 h 56 min against 46 min in *Top route 3*.

Sign-off
--------

The whole run on the ECO database (``build/signoff/aqm_top_r4``) passed 28
checks, DRC (kit deck, 29 min) and LVS among them, and failed three:

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - answer
   * - ir
     - nothing fails under the pending row ``aqm_top:ir``
     - the row is removed
   * - levels
     - the slice's sign-off predates the change of ``aqm_sram_2p_ctrl.sv``
       and ``aqm_sram_2p_512x32.sv``
     - the closing run builds and signs off the slice on the changed RTL
   * - record
     - setup slack 0.504 ns and 6,186 excepted endpoints, where
       ``runs/signoff.csv`` holds *Top route 3*'s 0.079 ns and 6,188
     - the closing run records its own figures

=========================  =============================================
figure                     value
=========================  =============================================
setup WNS, slow            +0.504 ns (func), +0.739 ns (func_sw_off)
hold WNS, fast             +0.079 ns
IR drop (sign-off)         VSS 0.46%, VDD 0.36%, VDD_SW 0.12%
IR sum, ``make ir-sum``    VSS 0.521%, VDD 0.411%, VDD_SW 0.172%
power                      138.73 mW
standard cells             about 319,400 um2 (3.1939e5 in the figures)
DRC, LVS                   0, pass
=========================  =============================================

Before the grid was built, the sign-off solver's own script, fed with the
power of *Top route 3*, read VSS 0.49%, VDD 0.38% and VDD_SW 0.12% on this
run's placed database, and 0.47%, 0.36% and 0.12% on the database of *Top
route 3* with the new grid laid by script. The IR sum adds the slice's drop
of *Slice route 5* against the limit of 1.6%.

Flat timing
-----------

The gap of 0.16 ns between flat timing and sign-off in *Top route 3* was the
Liberty revision, not the hierarchy. Flat timing and the ECO read the kit's
standard-cell Liberty (revision 0.1.4), while the flow and sign-off read the
platform's copy (revision 0.1.3), which times cells about 2% faster. Timing
the whole top of *Top route 3* with the slice views and the sign-off SPEF in
one session gave setup -0.08 ns with the kit's file and +0.08 ns with the
platform's, the same two figures as flat timing and sign-off. The clock
arrival at the two registers of the failing path differed by only 0.025 ns.
The sizing ECO, which times with the kit's file, now leaves 0.3 ns of margin.
