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

The routed block (*Top route 3*), with its wiring hidden: slices 0 and 1 on the west, the switched
slices 2 and 3 on the east, the spine and centre column of top logic between
them, and the descriptor stages of groups 0 and 1 in the 40 um west channel.
The routed slice alone is in `runs/aqm_slice_final.png`.

## Status

The slice is **signed off** (SIGNOFF PASS, *Slice route 5*). The block is
**not signed off**: it is routed on that slice and meets timing in every mode
and corner, but its static IR drop misses the block's share of the limit
(open in `signoff/pending`). The RTL is frozen at commit `4ce0e40` (see the
specification, *RTL freeze*). Each figure below names the run that gave it;
the run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| verdict rate per group | 60 Mpps | 60.00 (slice), 60.002 (block) | `signoff --only bench`, workload runs |
| latency, slice / block | at most 10 / 14 cycles | 9 / 12, equal for every verdict | same |
| slice mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | *Slice route 5*, whole run |
| block mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `--only mutants` (seed 2: 28 and 17) |
| coverage, lines and branches | 90% at each level | slice 100% / 100%, block 100% / 99.4% | `--only coverage` |
| slice cells, logic without buffers | about 18,000 | 17,914 at `PROB_W` = 12 | *Slice cell count against PROB_W* |
| top cells of its own | about 12,000 | 10,332 synthesized (9,452 logic without buffers and ties) | *Top placement 6* |
| slice routed utilization | 52% | 51.95% (344,845 um2 cells, 436,364 um2 macros, 1,800 x 835.38 um core) | *Slice route 5* |
| slice setup WNS, slow / fast | 0 or better | +0.279 / +3.885 ns | *Slice route 5* (`build/signoff/aqm_slice`) |
| slice hold WNS, slow / fast | 0 or better | +0.283 / +0.068 ns | same |
| slice DRC, LVS, antenna | clean | 0, pass, 0 | same |
| slice IR drop, power | 0.7% | 0.057% at 25.26 mW | same |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | same |
| block global route, detailed route | 0 overflow, 0 violations | 0, 0 | *Top route 3* |
| block setup WNS, slow / fast | 0 or better | +0.079 / +2.849 ns | *Top route 3* (`build/signoff/aqm_top`) |
| block hold WNS, slow / fast | 0 or better | +0.247 / +0.075 ns | same |
| block DRC, LVS | clean | 0, pass | same |
| block clock latency, skew (slow) | (own script and sign-off) | 2.994 ns, 0.532 ns | same |
| block power | (workload) | 138.6 mW, each slice at 25.26 mW | same |
| flat timing across the hierarchy | 0 or better | setup -0.083 ns slow (miss, inside the top), +2.818 ns fast; hold +0.173 / +0.043 ns | `make flat-timing`, *Top route 3* |
| block IR drop | 0.7% per level, 1.6% summed | VSS 1.19%, VDD 0.86%, VDD_SW 0.07% (open); summed 1.25% | *Top route 3*, `make ir-sum` |
| block sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass, IR open | same |

What is open is listed in `signoff/pending` with its figure. The record of
*Top route 3* lists the misses of the project's own checks: flat timing
(-0.083 ns on one path inside the top) and the power-intent check of the
placed block (a buffer that the hand-off ECO removes).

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
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-handoff` | the block flow on the slice's views; `top-handoff` puts the supply taps of the ECO database on the grid |
| `make slice-check`, `slice-check-bad`, `top-check` | floorplan and scan targets on the placed levels, and the check's failing case |
| `make fourstate`, `fourstate-bad`, `fourstate-netlist`, `scan-slice`, `scan-slice-bad`, `scan-top`, `upf-check`, `upf-check-place`, `upf-check-final`, `upf-check-final-bad` | the project's own function and power-intent checks |
| `make flat-timing`, `clock-tree`, `ir-sum`, `ir-sum-bad` | flat timing across the hierarchy, clock latency and skew, the IR sum of both levels |
| `make layout-tm2`, `layout-tm2-bad`, `layout-vddsw`, `layout-vddsw-bad` | TopMetal2 spacing (TM2.bR) and VDD_SW reach on the block GDS |
| `make top-early`, `slice-early` | early sign-off of the constraints |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both, and every own check |

The kit's DRC deck does not flag the TopMetal2 wide-line spacing rule TM2.bR
on a 4 um gap, so `make layout-tm2` stands in for it.

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  floorplan, clocking, resets, power intent and test.
- `doc/interface.rst`: every port and register, the verdict arithmetic and the
  outcome wherever two requests meet.
- `doc/design_review.rst`: the review table of the plan.
- `upf/aqm_top.upf`: the power intent. OpenROAD reads its power domains and
  isolation strategies, and `make upf-check` checks the clamps in the netlist.
  No tool here reads its supply ports, nets and sets, port states or power
  state table.
