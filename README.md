# Gyumri-AQM

Gyumri-AQM is the dual-queue coupled active queue management block, with queue
protection, of a remote-MACPHY cable node, in IHP SG13G2 at 120 MHz. It serves
four service groups. Every descriptor gets a verdict (classic or low-latency
queue, drop, CE mark, redirect) 12 cycles later, at up to 60 Mpps per group.
The block is one hardened slice partition (`aqm_slice`, four SRAM macros),
placed four times, and the shared top logic (`aqm_top`) with the APB slave,
registers, timebase, PI update sequencer, counters and the isolation clamps of
slices 2 and 3, which sit on the switched supply VDD_SW.

![Routed block](runs/aqm_top_final.png)

The routed block (*Closing run 2*), with its wiring hidden: slices 0 and 1 on the west, the switched
slices 2 and 3 on the east, the spine and centre column of top logic between
them, and the descriptor stages of groups 0 and 1 in the 40 um west channel.
The routed slice alone is in `runs/aqm_slice_final.png`.

## Status

Release 1.0 (commit `5377de2`) is the last declared release. Release 1.1 is
under way, and this commit carries its flow: spare cells at both levels, a
clock trunk of the block's own, the reset of each slice driven from beside
the slice, slice timing views with on-chip variation and slew tables, one
cell library for the ECO rounds and sign-off, and exceptions that end on RTL
names (see `doc/releases.rst`). Its first run, *Release run 1*, a
development run in a fresh clone, signed off the slice with SIGNOFF PASS (29
checks, `record` included). The block stopped three times on the way (once
after placement and twice at global routing), and each cause is fixed in the
flow; the block's routed result
is given below under the listed misses. The block is **not** signed off on
the release 1.1 flow, and no clean `make signoff` of it has run yet.

The figures below are those of *Closing run 2*, the last clean run, at
commit `c48498d`, whose flow this commit no longer equals.

Both levels are **signed off** by *Closing run 2*, `make signoff` from a clean
checkout at commit `c48498d` with an empty build folder (3 h 14 min on 8
threads): the slice gives SIGNOFF PASS (29 checks) and the block SIGNOFF PASS
(29 checks, with `--record`), in func, func_sw_off and shift at the slow,
typical and fast corners, and every own check and its bad input behave as
listed below. On the same databases `signoff run --release` gave SIGNOFF
PASS at both levels (slice 29 checks, block 30). The commits up to `d9f9f4a`
changed only documents and the run records after it. Against release 1.0
(commit `5377de2`, the *Closing run*), the slice views leave out the SDC's
port load, the column's west strap pair joins TopMetal2 alone, and the block
has a third ECO round that repairs hold after the second. The RTL changed
once after its freeze, for the scrubber (see the specification, *RTL
freeze*). Each figure below names the run that gave it; the run records are
in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| verdict rate per group | 60 Mpps | 60.00 (slice), 60.002 (block) | *Closing run 2*, bench workload runs |
| latency, slice / block | at most 10 / 14 cycles | 9 / 12, equal for every verdict | same |
| slice mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | *Closing run 2* |
| block mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | same |
| coverage, lines and branches | 90% at each level | slice 99.6% / 99.5%, block 99.8% / 99.1% | same |
| slice cells, logic without buffers | about 18,000 | 17,738 at `PROB_W` = 12 | same |
| top cells of its own | about 12,000 | 10,332 synthesized (9,452 logic without buffers and ties) | same |
| slice routed utilization | 52% | 51.79% (342,452 um2 cells, 436,364 um2 macros, 1,800 x 835.38 um core) | same |
| die area, slice / block | at most 1,570,000 / 7,600,000 um2 | 1,561,806 / 7,490,308 um2 | same |
| slice setup WNS, slow / fast | 0 or better | +0.244 / +3.756 ns | same |
| slice hold WNS, slow / fast | 0 or better | +0.222 / +0.055 ns | same |
| slice DRC, LVS, antenna | clean | 0, pass, pass | same |
| slice IR drop, power | 0.7% | 0.064% at 25.14 mW | same |
| block global route, detailed route | 0 overflow, 0 violations | 0, 0 (detailed route 45 min, 2 h in the *Closing run*) | same |
| block setup WNS, slow / fast | 0 or better | +0.602 / +2.797 ns | same |
| block hold WNS, slow / fast | 0 or better | +0.374 / +0.112 ns | same |
| block DRC, LVS | clean | 0, pass (VDD_SW reaches only slices 2 and 3) | same |
| block antenna, stricter deck of the tool notes | clean | 0 violations on the merged GDS | same |
| block clock latency, skew (slow) | (sign-off) | 2.930 ns, 0.454 ns | same |
| block power | (workload) | 138.19 mW, each slice at 25.14 mW | same |
| block IR drop | 0.7% per level | VSS 0.469%, VDD 0.368%, VDD_SW 0.117% (1.19%, 0.86%, 0.07% before the grid change, *Top route 3*) | same |
| IR drop of both levels (`make ir-sum`) | 1.6% (2% at 1.25 times the power) | VSS 0.520%, VDD 0.432%, VDD_SW 0.181%; at 1.25 times the power 0.650%, 0.540%, 0.226% (scaled, since a static solution is linear in the current) | same |
| flat timing across the hierarchy (`make flat-timing`) | 0 or better | setup +0.005 ns slow, +2.769 ns fast; hold +0.152 ns slow, +0.027 ns fast; across slice boundaries setup +0.005 ns, hold +0.155 ns fast | same |
| sign-off, slice / block | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | same |

### Exit criteria

| criterion | result | run |
|---|---|---|
| sign-off passes at slice and top in func, func_sw_off and shift | slice SIGNOFF PASS (29 checks), block SIGNOFF PASS (29 checks), at the slow, typical and fast corners | *Closing run 2*: `signoff run` of both levels (`--record` at the block) |
| static IR within 2% on VDD, VDD_SW and VSS at 1.25 times full load, both levels summed | VSS 0.650%, VDD 0.540%, VDD_SW 0.226%, scaled from `make ir-sum` at the workload | *Closing run 2* |
| LVS shows VDD_SW reaching only slices 2 and 3, with no short to VDD | sign-off LVS pass; `make layout-vddsw` pass and `layout-vddsw-bad` fails as it should | *Closing run 2* |
| four-state simulation with slices 2 and 3 unknown and clamps on: no unknown at block outputs or APB read data, groups 0 and 1 checked against the model | `make fourstate` (RTL) and `make fourstate-netlist` (final netlists) pass, each comparing 400 verdicts of groups 0 and 1 with the reference model (drops, marks and redirects among them); `fourstate-bad` fails as it should | *Closing run 2* |
| the hand-off views are built | `make handoff`: 56 files in `build/handoff/` with `MANIFEST.csv` (each marked `c48498d`, dirty for the renewed `runs/signoff.csv`); `handoff-check-lib` passes at the slow, typical and fast corners (3,196 interface arcs each) and `handoff-check-lib-bad` fails as it should; `handoff-check-lef` passes at both levels and `handoff-check-lef-bad` fails as it should | *Closing run 2*, after its sign-off with `--record` |

### Listed misses and weaknesses

- Release 1.1 is not declared. The block has not been signed off on its
  flow, and the clean `make signoff` of a release commit, `make handoff` with
  the spare maps and `signoff run --release` have not run.
- In *Release run 1* the block routed on the new flow (global route 0
  overflow, detailed route 0 violations in 35 min), but its sign-off before
  the ECO rounds found faults that the flow must still fix. Its skew of
  0.831 ns and setup of -0.533 ns into the gated counters rest on 146 clock
  and reset nets that sign-off read without parasitics, because their names
  clashed with their buffers' (fixed in `5f3d1a7`), so they do not measure
  the tree; the estimate from global routing puts the branch means within
  0.27 ns of each other. The other faults:
  the reset synchronizers, moved beside the slice pins after the scan
  chains were stitched, drive their far chain successors (313 fF against
  300 fF, 3.06 ns slew behind them), and the net of `~scan_mode` into the
  four reset gates crosses the die unrepaired (488 fF in shift), both now
  addressed in the flow and not yet signed off; and output hold on
  `verdict2_data[9]` misses by up to 30 ps before hold repair. The fault of
  nets named like their buffers, which also stopped sign-off's netlist
  reader, is fixed.
- The west channel has little routing margin. In *Release run 1* the tree
  builder's tree overflowed global routing by one or two tracks on 28 edges
  of group 1's stage window; without the top's spares, or with the older
  slice views, it routed. The trunk with channel leaves routes the same
  placement with 0 overflow (*Trunk channel trial*, and *Release run 1*).
- Flat timing's goal of 0.1 ns of setup and hold in every mode and corner,
  the reset's recovery margin into each slice after the fix, and the top's
  skew after routing are not yet measured on a routed block.
- The top's spares reach every logic cell within 212.4 um in *Release run
  1*, against about 200 um planned (195 um on the placement of *Closing run
  2*).
- No check measures the clock nets' length against the tree's 300 um rule
  (DR-60), and the spare map does not list the clock leaves with room for a
  spare flop (DR-36).
- The balance puts each slice pin ahead by the midpoint of the view's clock
  latency, not by the slice's mean arrival (DR-44), and the trunk's setup
  cost at the tree stage (+0.45 to +0.10 ns in the trial) is not traced
  (DR-64).
- ECO round 3 can leave a capacitance miss on a net that the router rips up
  beside the ones it routes again (*ECO round 3 trial*). No margin is in the
  flow.
- `doc/integration.rst` keeps the figures of release 1.0.

`signoff/pending` is empty. The records of *Closing run 2*, *Column lane
trial* and *ECO round 3 trial* give the steps, their times and the causes.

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
| `make flat-timing`, `clock-tree`, `clock-tree-bad`, `ir-sum`, `ir-sum-bad` | flat timing across the hierarchy with the reset margin into each slice, clock latency and skew with the length of every leaf net (300 um at the top), the IR sum of both levels |
| `make layout-tm2`, `layout-tm2-bad`, `layout-vddsw`, `layout-vddsw-bad` | TopMetal2 spacing (TM2.bR) and VDD_SW reach on the block GDS |
| `make top-early`, `slice-early` | early sign-off of the constraints |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both, and every own check |
| `make handoff`, `handoff-check-lib`, `handoff-check-lib-bad`, `handoff-check-lef`, `handoff-check-lef-bad` | the hand-off views of both levels into `build/handoff/` with a manifest, and the checks of the block's Liberty model and of both LEFs against the layout |

The kit's DRC deck does not flag the TopMetal2 wide-line spacing rule TM2.bR
on a 4 um gap, so `make layout-tm2` stands in for it.

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  floorplan, clocking, resets, power intent and test.
- `doc/interface.rst`: every port and register, the verdict arithmetic and the
  outcome wherever two requests meet.
- `doc/design_review.rst`: the review table of the plan and of the block power grid.
- `doc/integration.rst`: the integration notes for the chip (outline, pins,
  supplies, clocks, resets, the VDD_SW sequences, scan and the hand-off views).
- `upf/aqm_top.upf`: the power intent. OpenROAD reads its power domains and
  isolation strategies, and `make upf-check` checks the clamps in the netlist.
  No tool here reads its supply ports, nets and sets, port states or power
  state table.
