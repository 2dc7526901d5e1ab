#!/usr/bin/env python3
"""Four-state case generator"""

import argparse
from pathlib import Path

import aqm_model as m
from slice_cases import Case, KIND_CONFIG

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_fourstate_case.py"
NAME = "fourstate_groups"

GROUPS = 2
FLOWS = 8
DESCRIPTORS = 200
POOL = 3

# block registers
ADDR_GAINS = 0x0020
ADDR_SHIFTS = 0x0024
ADDR_SLICE_CONTROL = 0x0028
ADDR_SEED = 0x002C

GAINS = (20000 << 16) | 3000
SEED = 0x6A09E667

# TIME cannot be loaded, so the bench holds the count wherever it stands and reads it.
# The case is built at the count that the reset rate reaches in this schedule, the
# lowest that the bench can meet, and again at HELD_TIME_HIGH. Both must give the
# same case, and the bench checks that its count lies between them.
HELD_TIME_HIGH = 0x100000

RECORD_REGISTER = 1
RECORD_FLOW = 2
RECORD_SETUP = 3
RECORD_PI = 4
RECORD_TIME = 5
RECORD_DESC = 6
RECORD_REPORT = 7
RECORD_END = 15

KINDS = ("forward classic", "forward low latency", "drop", "mark", "redirect")


def kind(verdict):
    """One kind per verdict: drop, then redirect, then mark, then the queue"""
    if verdict & 0x40:
        return "drop"
    if verdict & 0x10:
        return "redirect"
    if verdict & 0x20:
        return "mark"
    return "forward low latency" if verdict & 0x80 else "forward classic"


def record(record_kind, group=0, index=0, offset=0, data=0):
    return f"{(record_kind << 184) | (group << 176) | (index << 160) | (offset << 128) | data:048x}"


def flow_plan(rand, flow):
    """Entry and setup delays of one flow, spread from p' = 0 to saturation"""
    target = rand.randrange(200, 3000)
    classic_delay = 0 if flow == 0 else rand.randrange(0, 4000)
    entry = dict(target=target, threshold=rand.choice((rand.randrange(50, 600), rand.randrange(2000, 9000))),
                 ramp_min=rand.choice((0xFFFF, rand.randrange(100, 1500))), ramp_scale=rand.randrange(0x100, 0x2000))
    return entry, classic_delay, rand.randrange(200, 3000)


def build_group(group, prob_w, held_time=None):
    """Run the model of one slice through the setup and the traffic of its group,
    with the count held at held_time, or where the reset rate has taken it.
    Cycles are those of the slice; the block adds the same two stages to
    descriptors and reports, so their order is kept."""
    case = Case(f"{NAME}_{group}", prob_w, seed=40 + group)
    rand = case.random
    records = []

    # reset, then the time count at its reset rate until it is held
    case.time(0, 0, 1, 120)
    release = case.reset(0, 8)
    cycle = release + m.SWEEP_FULL_FIRST + 16

    # broadcast registers, the same in both groups
    shifts = m.pack_shifts(14, prob_w - 1, 1, 1)
    for address, slice_address, value in ((ADDR_GAINS, m.ADDR_GAINS, GAINS), (ADDR_SHIFTS, m.ADDR_SHIFTS, shifts),
                                          (ADDR_SLICE_CONTROL, m.ADDR_CONTROL, 0x7), (ADDR_SEED, m.ADDR_SEED, SEED)):
        cycle = case.write(cycle, slice_address, value)
        records.append(record(RECORD_REGISTER, group, address, 0, value))

    # flow entries
    plans = [flow_plan(rand, flow) for flow in range(FLOWS)]
    for flow, (entry, _, _) in enumerate(plans):
        cycle = case.flow_entry(cycle, flow, **entry)
        records.append(record(RECORD_FLOW, group, flow, 0, m.pack_flow_entry(**entry)))

    # one classic and one low-latency report of every flow before its update
    setup = cycle + (cycle & 1) + 1
    for flow, (_, classic_delay, low_delay) in enumerate(plans):
        for queue, delay in ((0, classic_delay), (1, low_delay)):
            offset = 4 * flow + 2 * queue
            case.report(setup + offset, flow, queue, delay)
            records.append(record(RECORD_SETUP, group, flow, offset, m.pack_report(flow, queue, delay)))

    # The sequencer walks from flow 0 when UPD_EN is set, one flow every 64
    # cycles, and the bench clears UPD_EN before flow FLOWS comes up.
    cycle = setup + 4 * FLOWS + 100
    for flow in range(FLOWS):
        case.update(cycle + 64 * (flow + 1), flow)
    cycle += 64 * (FLOWS + 2)

    # PI words, and the swept word of the next flow
    for flow in range(FLOWS + 1):
        cycle = case.read(cycle, m.ADDR_PI_BASE + flow)

    # traffic with time held
    start = cycle + (cycle & 1) + 40
    if held_time is None:
        held_time = case.time_at(start - 20)
    case.time(start - 20, held_time, 0, 1)

    # Part of the low-latency packets reuse a few microflows, whose buckets fill up while time is held.
    pool = [[case.tuple_for(flow) for _ in range(POOL)] for flow in range(FLOWS)]
    traffic = []
    for number in range(DESCRIPTORS):
        offset = 2 * number
        flow = rand.randrange(FLOWS)
        five_tuple = rand.choice(pool[flow]) if rand.random() < 0.4 else case.tuple_for(flow)
        ecn = rand.randrange(4)
        length = rand.randrange(64, 1519)
        word = case.desc(start + offset, flow, ecn, length, five_tuple)
        traffic.append(record(RECORD_DESC, group, flow, offset, word))
        report_flow = rand.randrange(FLOWS)
        queue = int(rand.random() < 0.7)
        delay = rand.randrange(0, 4000)
        case.report(start + offset + 1, report_flow, queue, delay)
        traffic.append(record(RECORD_REPORT, group, report_flow, offset + 1, m.pack_report(report_flow, queue, delay)))

    case.run()

    # expected PI words
    for event in case.events:
        address = event.fields.get("addr", 0)
        if event.kind == KIND_CONFIG and not event.fields["write"] and address >= m.ADDR_PI_BASE:
            records.append(record(RECORD_PI, group, address & 0xFF, 0, event.fields["expected"]))
    verdicts = [(cycle - start, verdict) for cycle, verdict, _ in case.verdicts]
    return records, traffic, verdicts, held_time


def counts_by_kind(verdicts):
    counts = dict.fromkeys(KINDS, 0)
    for _, verdict in verdicts:
        counts[kind(verdict)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases",
                        help="directory of the case files")
    args = parser.parse_args()
    prob_w = m.package_prob_w(ROOT)

    stim = []
    traffic = []
    expected = []
    held_low = 0
    for group in range(GROUPS):
        records, group_traffic, verdicts, low = build_group(group, prob_w)

        # check that the held count does not change the case
        if build_group(group, prob_w, HELD_TIME_HIGH)[:3] != (records, group_traffic, verdicts):
            raise SystemExit(f"{NAME}: group {group} differs between held counts {low:#x} and {HELD_TIME_HIGH:#x}")
        held_low = max(held_low, low)
        counts = counts_by_kind(verdicts)
        missing = [k for k, n in counts.items() if n == 0]
        if missing:
            raise SystemExit(f"{NAME}: group {group} has no verdict of kind {', '.join(missing)}")
        print(f"{NAME}: group {group}: " + ", ".join(f"{k} {n}" for k, n in counts.items())
              + f"; the same at held counts {low:#x} and {HELD_TIME_HIGH:#x}")
        if group == 0:
            stim += records
        else:
            stim += [r for r in records if int(r[:2], 16) != RECORD_REGISTER]
        traffic += group_traffic
        expected += [(group, offset, verdict) for offset, verdict in verdicts]

    # Records are read in order: registers, flow entries, setup reports, PI
    # words, the range of held counts, then the traffic of both groups by cycle.
    stim.sort(key=lambda r: (int(r[:2], 16), int(r[8:16], 16), int(r[2:4], 16)))
    stim.append(record(RECORD_TIME, 0, 0, 0, (HELD_TIME_HIGH << 32) | held_low))
    traffic.sort(key=lambda r: (int(r[8:16], 16), int(r[2:4], 16)))
    stim += traffic
    records = len(stim)
    stim.append(record(RECORD_END, 0, 0, 0, len(expected)))

    header = f"// generated by {COMMAND}, do not edit\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{NAME}.stim").write_text(header + "".join(r + "\n" for r in stim))
    lines = [f"{(group << 40) | (offset << 16) | verdict:012x}\n" for group, offset, verdict in expected]
    (args.out / f"{NAME}.verdicts").write_text(header + "".join(lines))
    print(f"{NAME}: {records} records, {len(expected)} verdicts in {args.out}")


if __name__ == "__main__":
    main()
