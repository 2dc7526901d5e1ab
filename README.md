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

The routed block (*Closing run*), with its wiring hidden: slices 0 and 1 on the west, the switched
slices 2 and 3 on the east, the spine and centre column of top logic between
them, and the descriptor stages of groups 0 and 1 in the 40 um west channel.
The routed slice alone is in `runs/aqm_slice_final.png`.

## Status

Release 1.0 is commit `5377de2`; later commits change only documents
(`README.md`, `doc/integration.rst`) and the run records in `runs/`. Both levels are **signed off** by the *Closing run*, `make signoff` from a
clean checkout (commit `248f114`, continued at `8486b8e` with the block's ECO
round 2): the slice gives SIGNOFF PASS (29 checks) and the block SIGNOFF
PASS (29 checks), in func, func_sw_off and shift at the
slow, typical and fast corners, and every own check and its bad input behave
as listed below but two, which are listed misses: flat timing and the check
of the block's Liberty model. After it, `make handoff` built the hand-off views, and `signoff run --release` gave SIGNOFF PASS at both levels (slice 29 checks, block 30) on the same databases. The RTL changed once after its freeze, for
the scrubber (see the specification, *RTL freeze*). Each figure below names
the run that gave it; the run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| verdict rate per group | 60 Mpps | 60.00 (slice), 60.002 (block) | *Closing run*, bench workload runs |
| latency, slice / block | at most 10 / 14 cycles | 9 / 12, equal for every verdict | same |
| slice mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | *Closing run* |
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
| block global route, detailed route | 0 overflow, 0 violations | 0, 0 | same |
| block setup WNS, slow / fast | 0 or better | +0.523 / +2.571 ns | same |
| block hold WNS, slow / fast | 0 or better | +0.176 / +0.026 ns | same |
| block DRC, LVS | clean | 0, pass (VDD_SW reaches only slices 2 and 3) | same |
| block clock latency, skew (slow) | (sign-off) | 2.943 ns, 0.596 ns | same |
| block power | (workload) | 138.47 mW, each slice at 25.14 mW | same |
| block IR drop | 0.7% per level | VSS 0.49%, VDD 0.37%, VDD_SW 0.12% (1.19%, 0.86%, 0.07% before the grid change, *Top route 3*) | same |
| IR drop of both levels (`make ir-sum`) | 1.6% (2% at 1.25 times the power) | VSS 0.545%, VDD 0.438%, VDD_SW 0.181%; at 1.25 times the power 0.681%, 0.548%, 0.226% (scaled, since a static solution is linear in the current) | same |
| flat timing across the hierarchy (`make flat-timing`) | 0 or better | setup +0.198 ns slow, +2.545 ns fast; hold +0.117 ns slow, -0.022 ns fast (miss, inside the top); across slice boundaries setup +0.360 ns, hold +0.119 ns fast | same |
| sign-off, slice / block | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | same |

### Exit criteria

| criterion | result | run |
|---|---|---|
| sign-off passes at slice and top in func, func_sw_off and shift | slice SIGNOFF PASS (29 checks), block SIGNOFF PASS (29 checks), at the slow, typical and fast corners | *Closing run*: `signoff run` of both levels (`--record` at the block) |
| static IR within 2% on VDD, VDD_SW and VSS at 1.25 times full load, both levels summed | VSS 0.681%, VDD 0.548%, VDD_SW 0.226%, scaled from `make ir-sum` at the workload | *Closing run* |
| LVS shows VDD_SW reaching only slices 2 and 3, with no short to VDD | sign-off LVS pass; `make layout-vddsw` pass and `layout-vddsw-bad` fails as it should | *Closing run* |
| four-state simulation with slices 2 and 3 unknown and clamps on: no unknown at block outputs or APB read data, groups 0 and 1 checked against the model | `make fourstate` (RTL) and `make fourstate-netlist` (final netlists) pass, each comparing 400 verdicts of groups 0 and 1 with the reference model (drops, marks and redirects among them); `fourstate-bad` fails as it should | *Closing run* |
| the hand-off views are built | `make handoff`: 56 files in `build/handoff/` with `MANIFEST.csv`; `handoff-check-lef` passes at both levels and `handoff-check-lef-bad` fails as it should; `handoff-check-lib` misses by 0.9 ps (below) and `handoff-check-lib-bad` fails as it should | *Closing run* |

### Listed misses and weaknesses

- `make flat-timing` fails on hold at the fast corner: -0.022 ns (TNS
  -0.050 ns) from the input port `desc2_data[46]` to
  `g_group[2].u_pipe.desc_data_pin[46]`, inside the top. Sign-off, which
  reads the flow platform's copy of the cell Liberty (revision 0.1.3), reads
  the block's fast hold at +0.026 ns; flat timing reads the kit's own file
  (revision 0.1.4). ECO round 2 took that hold from +0.078 ns to +0.026 ns.
- `make handoff-check-lib` fails: the block's Liberty model gives the
  clock-to-output of `verdict1_data[6]` at 20 fF 10.9 ps below the block's
  own timing at the fast corner, against a tolerance of 10 ps. The other
  3,194 interface arcs there, and all 3,196 at the slow and typical corners,
  are within it.
- The slice's Liberty views are written with the SDC's 20 fF port load
  counted into clock-to-output, which makes the block's setup on paths from
  the slice pessimistic and its hold optimistic by 31 to 97 ps; flat timing,
  with the slice netlist and parasitics, is the real figure there.
- Detailed routing of the block crowds the corner where the spine meets the
  column beside `u_slice1` (Metal5 shorts within 5 um of (1,860.5, 869.4) um),
  and two guides-tiles iterations each take about half an hour on one thread.
  It ends with 0 violations.

`signoff/pending` is empty. The record of the *Closing run* gives the steps,
their times and what was run again after ECO round 2.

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
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco2` | the block flow on the slice's views; `top-eco2` mends what sign-off still finds after the timing ECO (clock slew at a register, capacitance), and its database is the signed-off block |
| `make slice-check`, `slice-check-bad`, `top-check` | floorplan and scan targets on the placed levels, and the check's failing case |
| `make fourstate`, `fourstate-bad`, `fourstate-netlist`, `scan-slice`, `scan-slice-bad`, `scan-top`, `upf-check`, `upf-check-place`, `upf-check-final`, `upf-check-final-bad` | the project's own function and power-intent checks |
| `make flat-timing`, `clock-tree`, `ir-sum`, `ir-sum-bad` | flat timing across the hierarchy, clock latency and skew, the IR sum of both levels |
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
