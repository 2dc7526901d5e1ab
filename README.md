# Gyumri-AQM

Gyumri-AQM is the dual-queue coupled active queue management block, with queue
protection, of a remote-MACPHY cable node, in IHP SG13G2 at 120 MHz. It serves
four service groups. Every descriptor gets a verdict (classic or low-latency
queue, drop, CE mark, redirect) 12 cycles later, at up to 60 Mpps per group.
The block is one hardened slice partition (`aqm_slice`, four SRAM macros),
placed four times, and the shared top logic (`aqm_top`) with the APB slave,
registers, timebase, PI update sequencer, counters and the isolation clamps of
slices 2 and 3, which sit on the switched supply VDD_SW.

![Routed block](runs/aqm_top_release_run_3.png)

The routed block of release 1.1 (*Release run 3*, before its ECO rounds),
with its wiring hidden: slices 0 and 1 on the west, the switched slices 2
and 3 on the east, the spine and centre column of top logic between them,
and the descriptor stages of groups 0 and 1 in the 40 um west channel. The
routed slice alone is in `runs/aqm_slice_final.png`.

## Status

Release 1.1 (commit `a504d16`) is the release of record, and the figures
further down are its own. Release 1.2 is in preparation, and the sources now
carry its RTL: the mends of errata F1 and F2, which 1.2 had first planned as
a metal-only ECO on the databases of 1.1, the mends of faults F4, F5
and F6 below. These changes add registers and change the reset logic,
which no metal-only ECO can carry, so both levels are laid out anew from the
sources. *Release run 5* laid them out and signed them off; its slice
databases come from commit `23ad5ae` and its block databases from
`3cc5126` (figures below). The metal-only ECO (`eco/`, `scripts/eco/`,
`flow/eco.mk`, `flow/eco_checks.mk` and `signoff/aqm_*_eco.toml`) runs at
commit `6dc6887`; neither `make` nor CI runs it now.

### Errata of releases 1.0 and 1.1

| id | fault | effect | fix in the sources |
|---|---|---|---|
| F1 (DR-65) | A broadcast register write in the cycle before an update tick drops that flow's PI update, since the sequencer gated `upd_valid` with a term that waits for every marked broadcast register | a stale PI state and a control step one walk late for that flow (15 of 256 updates lost in the review's case) | the sequencer takes the slice's ready and held state alone |
| F2 (DR-66) | A `SEED` write that meets a generator step hands the raw seed to that descriptor | one wrong verdict per `SEED` write in traffic; a seed of 0 gives r = 0 | the load waits one cycle when it meets a step |
| F4 | A `TIME` write leaves every stored bucket expiry up to 2^23 ticks ahead of `time_now` | queue protection redirects idle microflows until the count catches up (all 160 verdicts of the review's case, about 7 s at 1 us ticks) | `TIME` is read only, so `time_now` only moves forward (`aqm_top_tb +test=time_write`) |
| F5 | `presetn` or `rst_n` alone clears registers of the other reset domain between clock edges | a write performed in part (`ISO_EN` cleared, another register written), or APB outputs that change between `pclk` edges | every reset asserts and releases on its domain's clock edges, `presetn` leaves the handshake toggles in step, and the held request and response have no reset |
| F6 | A core reset reaches the flow-table macro's pins between clock edges | a flow entry that software never wrote, kept through the reset | each slice takes its reset on a `clk` edge into `rst_sampled_n`, holds the flow table's enable low from that edge, and clears its registers only once `rst_sampled_n` is low (checked by `make flat-timing` with the clear arcs on, *Release run 5*) |

The interface also gives, as of 1.2, the edge at which each slice register
field is sampled for a descriptor in flight (DR-67, no design change). The
two-port memory wrapper again asserts that its users leave the write port
free in the cycle of a held write.

| figure, *Release run 5* | slice | block |
|---|---|---|
| sign-off | SIGNOFF PASS, 28 checks with `--record`, 29 with `--release` | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release` |
| setup WNS, slow / fast | +0.266 / +3.715 ns | +0.304 / +2.893 ns |
| hold WNS, slow / fast | +0.174 / +0.036 ns | +0.266 / +0.092 ns |
| power | 25.22 mW | 133.89 mW |
| IR drop | VDD 0.062%, VSS 0.052% | VSS 0.376%, VDD 0.331%, VDD_SW 0.117% |
| cells (logic without buffers and ties) | 17,885 | 9,483 |
| DRC, LVS, antenna | 0, pass, pass | 0, pass (VDD_SW reaches only slices 2 and 3), pass |

In the same run every step of `make signoff` passed on its last attempt
but one, `flat-timing` among them in all 12 sessions, with the kit's cells
too. The bad input of
the new reset gate check, `flat-reset-gate-bad`, crashed the analyser in
the run and passes on the same databases after the check was corrected.
The record of *Release run 5* gives the steps.

Release 1.1 is commit `a504d16`. *Release run 3* built it from a clean
checkout with an empty build folder: `make signoff` passed all 30 steps as
they stand, `record` included, with the slice at SIGNOFF PASS (29 checks) and
the block at SIGNOFF PASS (30 checks) in func, func_sw_off and shift at the
slow, typical and fast corners. `signoff run --release` then gave SIGNOFF
PASS at both levels (slice 29 checks, block 30), and `make handoff` wrote the
views of that run. Later commits change only documents, `runs/`, `.gitignore` and the
script that prints the integration figures. Release 1.1 adds spare cells at
both levels, a clock trunk of the block's own, the reset of each slice
driven from beside the slice, slice timing views with on-chip variation and
slew tables, one cell library for the ECO rounds and sign-off, exceptions
that end on RTL names, and block pins held at their release 1.0 positions
(see `doc/releases.rst`). Release 1.0 is commit `5377de2`.

Every figure in the tables below comes from *Release run 3*, while
`runs/signoff.csv` holds the figures of *Release run 5*, which the
`record` check now compares with. Timing and power rest
on the platform's cell Liberty, revision 0.1.3, which sign-off reads; flat
timing also runs with the kit's revision 0.1.4.

| target | specification | measured | run |
|---|---|---|---|
| verdict rate per group | 60 Mpps | 60.00 (slice), 60.002 (block) | *Release run 3*, bench workload runs of both sign-offs |
| latency, slice / block | at most 10 / 14 cycles | 9 / 12, equal for every verdict | same |
| slice mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same |
| block mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | same |
| coverage, lines and branches | 90% at each level | slice 99.6% / 99.5%, block 99.8% / 99.1% | same |
| slice cells, logic without buffers | about 18,000 | 17,738 at `PROB_W` = 12 | same |
| top cells of its own | about 12,000 | 10,193 synthesized (9,325 logic without buffers and ties) | same |
| slice routed utilization | 52% | 51.92% with spares, 51.68% without (344,339 um2 cells, 436,364 um2 macros, 1,800 x 835.38 um core) | same |
| block utilization | (none) | 88.64% with spares, 88.58% without (314,474 um2 cells, slices counted as macros) | same |
| spare cells, slice / top | about 1% of the logic, every logic cell within about 200 um | 182 cells in 26 clusters (3,585 um2), within 174.5 um / 245 cells in 35 clusters (4,821 um2), within 194.9 um | *Release run 3* (placement logs) |
| block pins | as in release 1.0 | all 829 signal pins at their 1.0 position, layer and size (hand-off abstract against the 1.0 abstract) | *Release run 3* |
| die area, slice / block | at most 1,570,000 / 7,600,000 um2 | 1,561,806 / 7,490,308 um2 | *Release run 3* |
| slice setup WNS, slow / fast | 0 or better | +0.269 / +3.773 ns | same |
| slice hold WNS, slow / fast | 0 or better | +0.183 / +0.036 ns | same |
| slice DRC, LVS, antenna | clean | 0, pass, pass | same |
| slice IR drop, power | 0.7% | 0.057% at 25.15 mW | same |
| block global route, detailed route | 0 overflow, 0 violations | 0, 0 (detailed route 45 min 39 s) | same |
| block setup WNS, slow / fast | 0 or better | +0.309 / +2.759 ns | same |
| block hold WNS, slow / fast | 0 or better | +0.257 / +0.076 ns | same |
| block DRC, LVS | clean | 0, pass (VDD_SW reaches only slices 2 and 3) | same |
| block antenna, stricter deck of the tool notes | clean (the tool notes let a ratio up to 220 stand) | no violation on a net of the top; one net inside the slice at a cumulative ratio of 200.2 against 200, on two gates, in the merged GDS | *Release run 3*, deck on the hand-off GDS (27 min) |
| block clock latency, skew (slow) | skew aim 0.3 ns | 2.950 ns, 0.429 ns (0.158 ns fast); every leaf clock net within 217.8 um of its driver | same |
| block power | (workload) | 133.92 mW, each slice at 25.15 mW | same |
| block IR drop | 0.7% per level | VSS 0.387%, VDD 0.331%, VDD_SW 0.117% | same |
| IR drop of both levels (`make ir-sum`) | 1.6% (2% at 1.25 times the power) | VSS 0.443%, VDD 0.386%, VDD_SW 0.172%; at 1.25 times the power 0.554%, 0.483%, 0.215% (scaled, since a static solution is linear in the current) | same |
| flat timing across the hierarchy (`make flat-timing`) | 0 or better (0.1 ns goal of release 1.1) | platform cells: setup +0.269 ns slow, hold +0.032 ns fast; kit cells: setup +0.050 ns slow, hold +0.018 ns fast; reset recovery and removal into every slice at least +0.656 ns | same |
| sign-off, slice / block | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, `record` included, and with `--release` | same |

### Exit criteria

| criterion | result | run |
|---|---|---|
| sign-off passes at slice and top in func, func_sw_off and shift | slice SIGNOFF PASS (29 checks), block SIGNOFF PASS (30 checks), at the slow, typical and fast corners; `--release` SIGNOFF PASS at both levels | *Release run 3* |
| static IR within 2% on VDD, VDD_SW and VSS at 1.25 times full load, both levels summed | VSS 0.554%, VDD 0.483%, VDD_SW 0.215%, scaled from `make ir-sum` at the workload | *Release run 3* |
| LVS shows VDD_SW reaching only slices 2 and 3, with no short to VDD | sign-off LVS pass; `make layout-vddsw` pass and `layout-vddsw-bad` fails as it should | *Release run 3* |
| four-state simulation with slices 2 and 3 unknown and clamps on: no unknown at block outputs or APB read data, groups 0 and 1 checked against the model | `make fourstate` (RTL) and `make fourstate-netlist` (final netlists) pass, each comparing 400 verdicts of groups 0 and 1 with the reference model (drops, marks and redirects among them); `fourstate-bad` fails as it should | *Release run 3* |
| the hand-off views are built | `make handoff`: 58 files in `build/handoff/` with `MANIFEST.csv`, every one marked with commit `a504d16`; `handoff-check-lib` passes at the slow, typical and fast corners (3,196 interface arcs of the block, largest difference 5.8 ps, and 3,022 input arcs of the slice, 7.6 ps) and `handoff-check-lib-bad` fails as it should; `handoff-check-lef` passes at both levels and `handoff-check-lef-bad` fails as it should | *Release run 3* |

### Listed misses and weaknesses

- Flat timing misses release 1.1's 0.1 ns goal in three places, while it
  passes its 0 ns bar everywhere: hold at the fast corner (+0.032 ns with the
  platform cells, on the output port `verdict2_data[2]`; +0.018 ns with the
  kit's, inside each slice at a two-port memory input) and setup at the slow
  corner with the kit's cells (+0.050 ns, inside each slice). The causes are
  traced in the record of *Release run 3*: ECO round 3 took back a hold
  buffer on that port, the slice ECO repairs hold to 0.05 ns only, and the
  kit's revision 0.1.4 adds input capacitance ranges that revision 0.1.3
  lacks. Trials of the fixes on copies of *Release run 2*'s databases came
  to at most +0.075 ns of setup and +0.069 ns of hold (the record gives
  them), so none is in the flow. The fixes change both levels and need
  another release run.
- The top's register skew is 0.429 ns at the slow corner, above the 0.3 ns
  aim (0.311 ns in *Release run 2*, whose pins had moved; 0.454 ns in
  *Closing run 2*; 0.411 ns in *Release run 5*). The east strip's leaves arrive earliest and the tree
  builder's subtrees below the spine and column taps spread by 0.16 to
  0.29 ns each after routing, while the balance runs on placement
  parasitics.
- The flow's estimates read long nets lighter than sign-off's extraction
  (*Release run 2*: +0.25 ns at global route, -1.05 ns at sign-off on a
  counter path). ECO rounds 1 and 2 size such paths on sign-off's
  extraction; the flow before routing is not calibrated to it.
- Each slice reset synchronizer is relinked after a scan flop 137 to 424 um
  away, since few flops lie near the slice pins.
- The spare map does not list the clock leaves with room for a spare flop
  (DR-36). The balance puts each slice pin ahead by the midpoint of the
  view's clock latency, not by the slice's mean arrival (DR-44), and the
  trunk's setup cost at the tree stage is not traced (DR-64).
- The west channel has little routing margin: in *Release run 1* the tree
  builder's tree overflowed global routing there; the trunk with channel
  leaves routes it with 0 overflow.
- ECO round 3 can leave a capacitance miss on a net that the router rips up
  beside the ones it routes again (*ECO round 3 trial*). No margin is in the
  flow.

- The delivery proof (`make formal-delivery`) assumes pclk tied to clk, a
  slice that acknowledges a register write in one or two cycles (proved for
  the slice), and reset synchronizers that start cleared, as after a
  power-up reset. With the interface's 8-cycle bound, a bounded run found a
  slice still missing `SEED` 159 cycles after reset under APB broadcast
  writes every 9 to 20 cycles, and whether that can outlast the 512-cycle
  sweep was not settled (*ECO run 1*).
- The block's bench cannot see an update that reaches a slice during its
  sweep, because the slice ignores it; the formal proof stands for that
  case. Since `TIME` is read only, the block's bench can no longer reach a
  wrap of `time_now` (2^24 ticks); the slice bench's wrap case covers the
  expiry test across the wrap.
- F5 and F6 cannot be shown by a zero-delay simulation. Sign-off's timing
  leaves the clear and preset arcs of the registers off, so it times the
  release of each reset but not the paths that an edge-asserted reset takes
  through the cleared registers. `make flat-timing` times them with the
  arcs on; `flat-reset-arcs-bad` shows that with the arcs off no such path
  is found, and `flat-reset-gate-bad` that with the slice reset gates left
  free the core reset passes the slices' clear pins. In *Release run 5*, at
  the slow corner with the platform's cells, the APB paths meet a period
  (+7.688 ns setup to `prdata`, +1.442 ns hold), each slice's
  `rst_sampled_n` takes the falling reset at the first edge (+1.207 ns
  setup, +0.926 ns hold), and no path reaches the flow-table pins before
  that edge or its enables after it. The paths into the swept memories
  still miss the period (-9.03 ns); they are reported and not judged, since
  the sweep rewrites every entry after each reset.
- The block's mutant sample of *Release run 5* left three survivors, within
  the limits (28 of 30, and 19 of 20 control mutants): bit 22 of a group 3
  counter stuck at 0, which no bench run counts far enough to see; an
  inverted `desc_rd_en` in the scrubber issue of slice 0; and a slice 0
  `verdict_valid` without its reset, which the block's pins cannot show,
  since the top holds its own verdict registers in reset for longer than
  the slice's `verdict_valid` takes to follow its cleared pipeline. The
  slice's own sample catches the inverted `desc_rd_en`, and the slice bench
  fails on the unreset `verdict_valid` (run by hand). None has a better
  block test.
- `make scan-top` counts, and does not fail, an unknown `scan_out` before
  the flush pattern reaches the end of its chain, since chains 8 to 10 hold
  registers without a reset (18, 15 and 47 such bits in *Release run 5*).
  Every bit from then on is compared.
- The slice's west pins follow the order of the block's descriptor pins
  since *Release run 4*, so the slice abstract differs from 1.1's in those
  129 pins; the block pins are those of 1.0.

`signoff/pending` is empty. The records of *Release run 1*, *Release run 2*,
*Release run 3*, *ECO run 1*, *Release run 4* and *Release run 5* give the steps, their times
and the causes.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off,
which judges everything that it checks), OpenROAD with OpenROAD-flow-scripts
at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`. No kit file is
copied into the repository.

## Test command

```
make test
```

It runs, in order: lock, design, bench, coverage and mutants of the slice and
of the block; the slice flow through global placement; the
floorplan check on that database (a miss counts as open only where
`signoff/pending` lists it); the floorplan check on a database with a flipped
macro, which must fail; and `signoff run --early` on the placed slice and on a
block netlist that keeps the slice as a black box. It ends with a line
`tests: N passed, N failed`. CI runs it through `.ci/run`.

## Make targets

| target | what it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench`, `make mutants` | the function checks of both levels |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice flow, one stage each, each redone when its inputs change in content |
| `make slice-figures`, `slice-supply-points`, `slice-image-final` | routed slice figures, the feed points of its IR run, its picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco2`, `top-eco3` | the block flow on the slice's views; `top-eco2` mends what sign-off still finds after the timing ECO (clock slew at a register, capacitance), `top-eco3` repairs hold on its extraction, and its database is the signed-off block |
| `make slice-check`, `slice-check-bad`, `top-check` | floorplan and scan targets on the placed levels, and the check's failing case |
| `make fourstate`, `fourstate-bad`, `fourstate-netlist`, `scan-slice`, `scan-slice-bad`, `scan-slice-stray-bad`, `scan-top`, `spare-map`, `spare-map-bad`, `upf-check`, `upf-check-place`, `upf-check-final`, `upf-check-final-bad` | the project's own function, scan, spare-map and power-intent checks |
| `make flat-timing`, `flat-timing-run-bad`, `flat-reset-arcs-bad`, `flat-reset-gate-bad`, `clock-tree`, `clock-tree-bad`, `ir-sum`, `ir-sum-bad` | flat timing across the hierarchy with the reset margin into each slice, the reset assertion paths with the clear arcs on (each slice's reset gate, the flow table in the gate's two states, the APB half; the swept memories reported), clock latency and skew with the length of every leaf net (300 um at the top), the IR sum of both levels |
| `make layout-tm2`, `layout-tm2-bad`, `layout-vddsw`, `layout-vddsw-bad` | TopMetal2 spacing (TM2.bR) and VDD_SW reach on the block GDS |
| `make top-early`, `slice-early` | early sign-off of the constraints |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both, every own check with its bad input, and the delivery proof |
| `make handoff`, `handoff-check-lib`, `handoff-check-lib-bad`, `handoff-check-lef`, `handoff-check-lef-bad` | the hand-off views of both levels into `build/handoff/` with a manifest, and the checks of the block's Liberty model and of both LEFs against the layout |
| `make formal-delivery`, `formal-delivery-bad` | the proof that no PI update reaches a slice before its broadcast registers have arrived after a reset |
| `make flat-reset-arcs-bad` | flat timing with the clear and preset arcs off, which must find no reset assertion path to the memories |

The kit's DRC deck does not flag the TopMetal2 wide-line spacing rule TM2.bR
on a 4 um gap, so `make layout-tm2` stands in for it.

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  floorplan, clocking, resets, power intent and test.
- `doc/interface.rst`: every port and register, the verdict arithmetic and the
  outcome wherever two requests meet.
- `doc/design_review.rst`: the review table of the plan, of the block power
  grid and of the functional review of release 1.1.
- `eco/`, `scripts/eco/`, `flow/eco.mk`, `flow/eco_checks.mk` and
  `signoff/aqm_*_eco.toml`: the metal-only ECO that release 1.2 had planned
  on the databases of 1.1. The sources now carry its RTL changes and the
  layout is built from them, so neither `make` nor CI runs it. It runs at
  commit `6dc6887`.
- `doc/integration.rst`: the integration notes for the chip (outline, pins,
  supplies, clocks, resets, the VDD_SW sequences, scan and the hand-off views).
- `upf/aqm_top.upf`: the power intent. OpenROAD reads its power domains and
  isolation strategies, and `make upf-check` checks the clamps in the netlist.
  No tool here reads its supply ports, nets and sets, port states or power
  state table.
