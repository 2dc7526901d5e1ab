#!/usr/bin/env python3
"""Slice bench case generator"""

import sys
from pathlib import Path

import aqm_model as m
from slice_cases import Case, CONFIG_SPACING, UPDATE_SPACING

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_slice_cases.py"

ECN_CLASSIC = (0, 2)
ECN_LOW = (1, 3)


def boot(case, value=0, step=1, divider=120):
    case.time(0, value, step, divider)
    case.phase(0, "reset")
    release = case.reset(0, 8)
    case.ready(4, 0)
    return release


def sweep_end(release):
    return release + m.SWEEP_FULL_FIRST


def even(cycle):
    return cycle + (cycle & 1)


def random_entry(rand):
    return dict(target=rand.randrange(500, 4000), threshold=rand.randrange(1000, 30000),
                ramp_min=rand.randrange(200, 3000), ramp_scale=rand.randrange(0x100, 0x4000))


def program(case, cycle, entries):
    for flow, entry in entries.items():
        cycle = case.flow_entry(cycle, flow, **entry)
    return cycle


class Traffic:
    """Random descriptors, reports and updates that keep out of the PI write window"""

    def __init__(self, case, flows, low_share=0.5, sojourn_max=8000, lengths=(64, 1518)):
        self.case = case
        self.rand = case.random
        self.flows = list(flows)
        self.low_share = low_share
        self.sojourn_max = sojourn_max
        self.lengths = lengths
        self.updates = []
        self.update_index = 0

    def pick(self, cycle, window, flows=None):
        blocked = {f for u, f in self.updates if cycle - window[1] <= u <= cycle - window[0]}
        if blocked >= set(flows or self.flows):
            return None
        while True:
            flow = self.rand.choice(flows or self.flows)
            if flow not in blocked:
                return flow

    def schedule_updates(self, start, stop, spacing=UPDATE_SPACING, flows=None):
        order = flows or self.flows
        cycle = start
        while cycle < stop:
            if not self.case.free_update(cycle):
                cycle += 1
                continue
            flow = order[self.update_index % len(order)]
            self.update_index += 1
            self.updates.append((cycle, flow))
            self.case.update(cycle, flow)
            cycle += spacing

    def run(self, start, stop, desc_step=2, report_step=2, report_offset=1, descs=True, reports=True,
            flows=None):
        rand = self.rand
        self.updates.sort()
        if descs:
            for cycle in range(start, stop, desc_step):
                if not self.case.free_desc(cycle):
                    continue
                flow = self.pick(cycle, (-1, 9), flows)
                low = rand.random() < self.low_share
                ecn = rand.choice(ECN_LOW if low else ECN_CLASSIC)
                self.case.desc(cycle, flow, ecn, rand.randrange(*self.lengths))
        if reports:
            for cycle in range(start + report_offset, stop, report_step):
                if not self.case.free_report(cycle):
                    continue
                flow = self.pick(cycle, (-2, 10), flows)
                self.case.report(cycle, flow, rand.getrandbits(1), rand.randrange(self.sojourn_max))


# workload at the full rate

def workload(prob_w):
    case = Case("workload", prob_w, seed=1)
    release = boot(case, value=0x000100, step=1, divider=4)

    case.phase(release, "program flow table")
    cycle = case.write(release, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, 1, 1))
    entries = {f: random_entry(case.random) for f in range(m.FLOWS)}
    cycle = program(case, cycle, entries)

    start = even(max(cycle, sweep_end(release)) + 16)
    stop = start + 8000
    case.phase(start, "full-rate traffic")
    traffic = Traffic(case, range(m.FLOWS))
    traffic.schedule_updates(start + 1, stop)
    traffic.run(start, stop)
    case.window(start + 200, True)
    case.window(stop - 200, False)
    case.end(stop + 40)
    return case


# resets from a random start and in mid-traffic

def reset_case(prob_w):
    case = Case("reset", prob_w, seed=2)
    release = boot(case, value=0x123456, step=1, divider=8)
    flows = list(range(32))
    traffic = Traffic(case, flows)
    shifts = m.pack_shifts(12, prob_w - 1, 1, 1)

    def sweep(release, flows=None):
        traffic.run(even(release), release + m.SWEEP_PLAIN_LAST + 1, flows=flows)
        case.ready(release + m.SWEEP_PLAIN_LAST, 0)
        case.ready(sweep_end(release), 1)
        return sweep_end(release)

    def reset(cycle, number):
        case.phase(cycle, f"reset {number}")
        release = case.reset(cycle, 8)
        case.ready(cycle + 2, 0)
        case.ready(release + 1, 0)
        traffic.run(even(cycle), release)
        return release

    # program during the first sweep, with updates and reports ignored
    case.phase(release, "sweep from random state")
    entries = {f: random_entry(case.random) for f in flows}
    programmed = program(case, release, entries)
    for cycle in range(release + 60, release + m.SWEEP_PLAIN_LAST - 8, 128):
        traffic.updates.append((cycle, 5))
        case.update(cycle, 5)
    case.ready(release + 100, 0)
    start = max(sweep(release, range(32, 64)), programmed)
    case.phase(start, "after sweep")
    for flow in (0, 9, 31):
        start = case.read(start, m.ADDR_PI_BASE + flow)
    start = case.write(start, m.ADDR_SHIFTS, shifts)

    # reset in traffic, flow entry read in the first cycle after it
    stop = start + 1500
    traffic.schedule_updates(start + 3, stop - 16)
    traffic.run(start, stop)
    release = reset(stop, 1)
    case.read(release, 2 * 7 + 1)
    start = sweep(release)
    start = case.read(start, m.ADDR_PI_BASE + 3)
    start = case.read(start, m.ADDR_GAINS)
    start = case.write(start, m.ADDR_SHIFTS, shifts)

    # reset at an odd edge, register write in the first cycle after it
    stop = start + 1200
    traffic.schedule_updates(start + 3, stop - 16)
    traffic.run(start, stop)
    release = reset(stop + 1, 2)
    cycle = case.write(release, m.ADDR_GAINS, (40000 << 16) | 3000)
    case.read(cycle, m.ADDR_GAINS)

    # reset during the sweep, status read in the first cycle after it
    stop = release + 200
    traffic.run(even(release), stop)
    release = reset(stop, 3)
    case.read(release, m.ADDR_STATUS)
    start = sweep(release)

    case.phase(start, "after last sweep")
    start = case.read(start, m.ADDR_SHIFTS)
    traffic.schedule_updates(start + 3, start + 1000)
    traffic.run(start, start + 1000)

    # reset in every cycle of a register, flow-table and PI state read
    # The PI state read falls in the sweep, so only its timing is checked.
    cycle = start + 1040
    case.phase(cycle, "reset against a read")
    for addr in (m.ADDR_GAINS, 2 * 7, m.ADDR_PI_BASE + 9):
        for offset in range(1, 10):
            case.read(cycle, addr, cut=True, open_data=addr >= m.ADDR_PI_BASE)
            release = case.reset(cycle + offset, 8)
            case.ready(cycle + offset + 2, 0)
            cycle = release + 2
    start = sweep(release)
    start = case.read(start, m.ADDR_GAINS)
    case.end(start + 40)
    return case


# report writes against reads of the same sojourn word

# Delays of all ones and all zeros show a stuck bit of the sojourn word in the
# verdict or in the PI state that reads it.
DELAY_HIGH = 0xFFFF
DELAY_LOW = 0


def fresh_tuple(case, flow, used):
    """A random 5-tuple of the flow whose bucket no earlier descriptor used"""
    while True:
        five_tuple = case.tuple_for(flow)
        bucket = m.bucket_index(*five_tuple, flow)
        if bucket not in used:
            used.add(bucket)
            return five_tuple


def sojourn_case(prob_w):
    case = Case("sojourn", prob_w, seed=3)
    release = boot(case, value=0x000400, step=1, divider=1)
    rand = case.random
    prob_max = (1 << prob_w) - 1
    unit_scale = 1 << (24 - prob_w)

    # With a length of 1, no charge shift and p' at 0, the charge equals the ramp,
    # which follows the low-latency delay one for one. A high flow is redirected
    # only at a delay of all ones, a low flow at any delay above 0.
    high_flows = list(range(16, 48))
    low_flows = list(range(48, 80))
    pi_flows = list(range(100, 156))
    entries = {f: dict(target=0xFFFF, threshold=prob_max - 1, ramp_min=0x10000 - (1 << prob_w),
                       ramp_scale=unit_scale) for f in high_flows}
    entries.update({f: dict(target=0xFFFF, threshold=0, ramp_min=0, ramp_scale=unit_scale)
                    for f in low_flows})

    # With ALPHA 1, BETA 0 and no gain shift, p' after one update is the classic delay.
    entries.update({f: dict(target=0, threshold=0xFFFF, ramp_min=0, ramp_scale=0xFFFF) for f in pi_flows})
    case.phase(release, "program")
    cycle = case.write(release, m.ADDR_GAINS, 1)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(0, 0, 1, 1))
    cycle = program(case, cycle, entries)

    # a descriptor against a report of its own flow in every phase, both queues
    start = even(max(cycle, sweep_end(release)))
    case.phase(start, "report and descriptor aligned")
    cases = [(offset, queue, stored, repeat)
             for offset in range(-3, 4) for queue in (1, 0)
             for stored in (DELAY_LOW, DELAY_HIGH) for repeat in range(3)]
    used = set()
    for number, (offset, queue, stored, repeat) in enumerate(cases):
        n = start + 16 * number + (number & 1)
        other = DELAY_HIGH if stored == DELAY_LOW else DELAY_LOW
        final = other if queue else stored
        pool = high_flows if final == DELAY_HIGH else low_flows
        flow = pool[number % len(pool)]
        case.report(n - 8, flow, 1, stored)
        case.report(n + offset, flow, queue, other)
        case.desc(n, flow, rand.choice((1, 3)), 1, fresh_tuple(case, flow, used))
        case.desc(n + 6, flow, rand.choice((1, 3)), 1, fresh_tuple(case, flow, used))

    # a report write held by a collision and a PI read of the same word
    start = even(start + 16 * len(cases) + 64)
    case.phase(start, "held write and PI read")
    pi_cases = [(offset, queue, before) for offset in range(-3, 11) for queue in (1, 0)
                for before in (DELAY_LOW, DELAY_HIGH)]
    for number, (offset, queue, before) in enumerate(pi_cases):
        u = start + 64 * number + 40
        flow = pi_flows[number]
        reported = DELAY_HIGH if before == DELAY_LOW else DELAY_LOW
        case.report(u - 40, flow, 0, before)
        case.report(u - 36, flow, 1, reported)
        case.update(u, flow, None if queue or not 1 <= offset <= 8 else reported)
        n = u + offset
        case.report(n, flow, queue, reported, aligned=True)
        case.desc(n, flow, 1, rand.randrange(64, 1518), either="pi")
        case.read(u + 30, m.ADDR_PI_BASE + flow)
        case.desc(u + 41, flow, 3, rand.randrange(64, 1518))
    stop = start + 64 * len(pi_cases) + 120
    case.end(stop)
    return case


# PI controller: idle decay, slow queues, gain changes and either-or reads

def pi_case(prob_w):
    case = Case("pi", prob_w, seed=4)
    release = boot(case, value=0x000010, step=1, divider=120)
    rand = case.random
    background = list(range(32, 64))
    traffic = Traffic(case, background, sojourn_max=3000)
    entries = {f: random_entry(rand) for f in background}
    for flow in (1, 2, 3, 4, 6, 7):
        entries[flow] = dict(target=1000, threshold=30000, ramp_min=500, ramp_scale=0x800)
    entries[5] = dict(target=1000, threshold=30000, ramp_min=0, ramp_scale=0)
    case.phase(release, "program")
    cycle = program(case, release, entries)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(14, prob_w - 1, 1, 1))
    start = even(max(cycle, sweep_end(release)) + 16)
    pi_flows = [1, 2, 3, 4]

    def updates(first, count, readback=True):
        """Updates of pi_flows in turn every 64 cycles, each read back 24 cycles later"""
        cycle = first
        done = []
        while len(done) < count:
            if case.free_update(cycle) and case.free_update(cycle + 24):
                flow = pi_flows[len(done) % len(pi_flows)]
                case.update(cycle, flow)
                traffic.updates.append((cycle, flow))
                if readback:
                    case.read(cycle + 24, m.ADDR_PI_BASE + flow)
                done.append((cycle, flow))
                cycle += UPDATE_SPACING
            else:
                cycle += 1
        return done, cycle

    def classic_reports(flow, first, stop, spacing, sojourn):
        for cycle in range(first | 1, stop, spacing):
            while not case.free_report(cycle) or traffic.pick(cycle, (-2, 10), [flow]) is None:
                cycle += 2
            case.report(cycle, flow, 0, sojourn)

    # idle decay of flow 1 with IDLE_UPDATES 1
    case.phase(start, "idle decay")
    done, cycle = updates(start + 8, 64)
    end_reports = done[16][0]
    classic_reports(1, start, end_reports, 98, 6000)
    classic_reports(2, start + 40, done[-1][0], 114, 2500)
    classic_reports(3, start + 60, done[-1][0], 130, 4000)
    classic_reports(4, start + 20, done[-1][0], 146, 20000)

    # slow queue and aging with IDLE_UPDATES 2, 3 and 0
    segment = cycle + 16
    for idle in (2, 3, 0):
        case.phase(segment, f"IDLE_UPDATES {idle}")
        cycle = case.write(segment, m.ADDR_SHIFTS, m.pack_shifts(14, prob_w - 1, 1, idle))
        done, cycle = updates(cycle, 32)
        # reports of flow 2 every 1.5 update intervals of the flow
        classic_reports(2, done[0][0] + 20, done[-1][0], 384, 3000)
        classic_reports(3, done[0][0] + 30, done[8][0], 200, 4000)
        segment = cycle + 16

    # gains changed in traffic
    case.phase(segment, "gain change")
    cycle = case.write(segment, m.ADDR_SHIFTS, m.pack_shifts(14, prob_w - 1, 1, 1))
    done, cycle = updates(cycle, 8)
    for alpha, beta in ((9000, 20000), (500, 60000), (65535, 65535)):
        cycle = case.write(cycle, m.ADDR_GAINS, (beta << 16) | alpha)
        cycle = case.read(cycle, m.ADDR_GAINS)
        done, cycle = updates(cycle, 12)
        classic_reports(1, done[0][0] + 20, done[-1][0], 150, 7000)
        classic_reports(2, done[0][0] + 30, done[-1][0], 170, 300)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(18, prob_w - 1, 1, 1))
    done, cycle = updates(cycle, 12)
    classic_reports(3, done[0][0] + 20, done[-1][0], 150, 9000)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, 1, 1))
    done, cycle = updates(cycle, 12)

    # write gains and shifts 1 to 3 cycles after upd_valid
    # Each update must still use the values that it sampled with upd_valid.
    case.phase(cycle, "gains after update")
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(20, prob_w - 1, 1, 1))
    gains = [(9000, 20000), (500, 60000), (30000, 3000), (2815, 56295)]
    shifts = [16, 22, 18, 20]
    first = cycle
    for number in range(12):
        u = cycle
        while not case.free_update(u):
            u += 1
        flow = pi_flows[number % len(pi_flows)]
        case.update(u, flow)
        traffic.updates.append((u, flow))
        offset = 1 + number % 3
        if number < 6:
            alpha, beta = gains[number % len(gains)]
            case.write(u + offset, m.ADDR_GAINS, (beta << 16) | alpha, after_update=True)
        else:
            gain_shift = shifts[number % len(shifts)]
            case.write(u + offset, m.ADDR_SHIFTS, m.pack_shifts(gain_shift, prob_w - 1, 1, 1), after_update=True)
        case.read(u + 24, m.ADDR_PI_BASE + flow)
        cycle = u + UPDATE_SPACING
    for flow, sojourn in zip(pi_flows, (7000, 300, 4000, 20000)):
        classic_reports(flow, first + 10 * flow, cycle, 150, sojourn)
    cycle = case.write(cycle + 16, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, 1, 1))
    cycle = case.write(cycle, m.ADDR_GAINS, m.GAINS_RESET)

    # flow-table write against descriptors of the same flow
    case.phase(cycle, "flow write and descriptors")
    cycle = case.write(cycle, m.ADDR_CONTROL, 0b101)
    case.report(cycle | 1, 5, 1, 3000)
    cycle += 20
    for number in range(8):
        ramp = 0xFFFF if number % 2 == 0 else 0
        entry = m.pack_flow_entry(1000, 30000, 0, ramp)
        for n in range(cycle - 4, cycle + 14, 2):
            case.desc(n, 5, rand.choice((1, 3)), 300, either="flow")
        cycle = case.write(cycle, 11, entry >> 32)
        cycle += 20
    cycle = case.read(cycle, 11)
    cycle = case.write(cycle, m.ADDR_CONTROL, 0b111)

    # classic descriptors of flow 4 while its PI state is written
    for u, flow in traffic.updates:
        if flow == 4:
            for n in range(even(u), u + 10, 2):
                if case.free_desc(n):
                    case.desc(n, 4, rand.choice((0, 2)), 200, either="pi")

    case.phase(cycle, "background end")
    traffic.run(start, cycle)
    case.end(cycle + 40)
    return case


# time count wrap with idle buckets, and a heavy microflow held by the cap

def wrap_case(prob_w):
    case = Case("wrap", prob_w, seed=5)
    release = boot(case, value=0xD00000, step=200, divider=1)
    rand = case.random
    heavy, idle = 10, 11
    case.phase(release, "program")
    cycle = program(case, release, {
        0: dict(target=1000, threshold=20000, ramp_min=0, ramp_scale=16),
        heavy: dict(target=1000, threshold=0xFFFF, ramp_min=0, ramp_scale=0xFFFF),
        idle: dict(target=1000, threshold=20000, ramp_min=0, ramp_scale=16),
    })
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(40 - prob_w, 4, 1, 1))
    start = even(max(cycle, sweep_end(release)))
    for number, flow in enumerate((0, heavy, idle)):
        case.report(start + 1 + 4 * number, flow, 1, 1000)

    heavy_tuple = case.tuple_for(heavy)
    heavy_bucket = m.bucket_index(*heavy_tuple, heavy)
    idle_tuples = []
    while len(idle_tuples) < 16:
        candidate = case.tuple_for(idle)
        if m.bucket_index(*candidate, idle) != heavy_bucket:
            idle_tuples.append(candidate)

    # touch the idle buckets once
    case.phase(start + 20, "idle buckets touched")
    for number, five_tuple in enumerate(idle_tuples):
        case.desc(start + 20 + 4 * number, idle, 1, rand.randrange(500, 1500), five_tuple)

    # heavy microflow across more than half the wrap period
    test = release + ((1 << 23) + (1 << 21)) // 200
    case.phase(start + 100, "heavy microflow")
    for n in range(start + 100, test + 200, 16):
        case.desc(n, heavy, rand.choice((1, 3)), rand.randrange(300, 1500), heavy_tuple)

    # idle buckets after the wrap
    case.phase(test, "idle buckets after wrap")
    n = test + 2
    for five_tuple in idle_tuples:
        while not case.free_desc(n):
            n += 2
        case.desc(n, idle, 1, rand.randrange(500, 1500), five_tuple)
        n += 4
    for _ in range(64):
        five_tuple = case.tuple_for(0)
        if m.bucket_index(*five_tuple, 0) == heavy_bucket:
            continue
        while not case.free_desc(n):
            n += 2
        case.desc(n, 0, rand.choice((1, 3)), rand.randrange(500, 1500), five_tuple)
        n += 4

    # Touch a late bucket early, then run a stream on the bucket one index bit
    # away while the scrubber visits it. The stream must not stop that visit:
    # the next one comes after the time count has passed half a wrap beyond
    # the touch, when the unscrubbed bucket would look live.
    taken = {heavy_bucket} | {m.bucket_index(*t, idle) for t in idle_tuples}
    late_bucket = next(b for b in range(300, m.BUCKETS) if not {b, b ^ 4} & taken)
    late_tuple = case.tuple_for(idle, late_bucket)
    case.desc(start + 88, idle, 1, 800, late_tuple)
    neighbour_tuple = case.tuple_for(0, late_bucket ^ 4)
    visit = release + m.SWEEP_CYCLES + 64 * (late_bucket + 1)
    case.phase(visit - 48, "stream beside late bucket")
    for cycle in range(visit - 48, visit + 112, 3):
        if case.free_desc(cycle):
            case.desc(cycle, 0, 1, 200, neighbour_tuple)
    while not case.free_desc(n):
        n += 2
    case.desc(n, idle, 1, 800, late_tuple)
    case.end(max(n, test + 200) + 40)
    return case


# scrubber against descriptors on one bucket

def scrub_case(prob_w):
    case = Case("scrub", prob_w, seed=6)
    release = boot(case, value=0x000100, step=40, divider=1)
    rand = case.random
    flow = 20
    case.phase(release, "program")
    cycle = program(case, release, {flow: dict(target=1000, threshold=110, ramp_min=0, ramp_scale=0xFFFF)})
    start = even(max(cycle, sweep_end(release)))
    case.report(start + 1, flow, 1, 2000)

    # Pairs two cycles apart: the second is redirected only if it sees the
    # write of the first. The first sweep moves to the next bucket every 64
    # cycles, in step with a scrubber that starts at bucket 0 after the sweep.
    case.phase(start + 16, "pairs following the scrubber")
    tuples = {}
    n = start + 16
    revolution = m.BUCKETS * 64
    while n < start + revolution + 4096:
        bucket = (n - release - m.SWEEP_CYCLES) // 64 % m.BUCKETS
        if bucket not in tuples:
            tuples[bucket] = case.tuple_for(flow, bucket)
        case.desc(n, flow, 1, 50, tuples[bucket])
        case.desc(n + 2, flow, 1, 50, tuples[bucket])
        n += rand.choice((6, 6, 7, 8))

    # Pairs three cycles apart on the bucket of the scrubber: a long first
    # packet then a short one, which is redirected only if it sees the first
    # write. The scrubber read that meets this write leaves the write held
    # when the second read arrives.
    case.phase(n, "pairs three cycles apart")
    stop = n + revolution // 2
    while n < stop:
        bucket = (n - release - m.SWEEP_CYCLES) // 64 % m.BUCKETS
        if bucket not in tuples:
            tuples[bucket] = case.tuple_for(flow, bucket)
        case.desc(n, flow, 1, 100, tuples[bucket])
        case.desc(n + 3, flow, 1, 50, tuples[bucket])
        n += rand.choice((12, 13, 14))

    case.phase(n, "pairs on one bucket")
    five_tuple = case.tuple_for(flow)
    stop = n + revolution + 4096
    while n < stop:
        case.desc(n, flow, 1, 50, five_tuple)
        case.desc(n + 2, flow, 1, 50, five_tuple)
        n += rand.choice((6, 6, 7, 8))
    case.end(n + 40)
    return case


# scrubber lap under a full-rate flood of one bucket

def lap_case(prob_w):
    case = Case("lap", prob_w, seed=10)
    lap = m.BUCKETS * 64
    release = boot(case, value=0x000100, step=128, divider=1)
    rand = case.random
    flood, probe = 20, 0
    pi_flows = list(range(1, 9))
    entries = {flood: dict(target=1000, threshold=20000, ramp_min=0, ramp_scale=0x800),
               probe: dict(target=1000, threshold=0xFFFF, ramp_min=0, ramp_scale=0x100)}
    entries.update({f: random_entry(rand) for f in pi_flows})
    case.phase(release, "program")
    cycle = program(case, release, entries)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, 1, 1))

    # The scrubber is due every 64 cycles from the end of the sweep. Each
    # descriptor reads its bucket in its cycle 5, so the flood takes every due
    # cycle and every scrubber read lands one cycle late.
    first_due = release + m.SWEEP_CYCLES + 63
    start = max(cycle, sweep_end(release)) + 16
    start += (start + 5 - first_due) % 2

    # end the flood after two laps, 5 cycles before a due cycle
    slot = -(-(start + 2 * lap + 1024 + 5 - first_due) // 64)
    stop = first_due + 64 * slot - 5

    # Time runs at 128 ticks a cycle in the first lap and at 256 after it, so
    # 2^23 ticks, half the wrap, pass in exactly one lap. A bucket that the
    # scrubber leaves for longer than a lap then looks live at the end. One
    # that it never reaches in the flood is between half and a whole wrap
    # behind, so it looks live as well.
    switch = start + lap
    case.time(switch, case.time_at(switch), 256, 1)

    # updates of the PI flows every 64 cycles, on the due cycles
    updates = {}
    u = start + (first_due - start) % 64
    number = 0
    while u < stop:
        updates[u] = pi_flows[number % len(pi_flows)]
        case.update(u, updates[u])
        number += 1
        u += UPDATE_SPACING

    def updated_near(flow, cycle, window):
        return any(updates.get(c) == flow for c in range(cycle - window[1], cycle - window[0] + 1))

    # flood of one bucket at the full rate
    case.phase(start, "flood of one bucket")
    flood_tuple = case.tuple_for(flood)
    flood_bucket = m.bucket_index(*flood_tuple, flood)
    for n in range(start, stop, 2):
        case.desc(n, flood, rand.choice(ECN_LOW), rand.randrange(64, 1519), flood_tuple)

    # reports in the other cycles: the flood flow's low-latency queue and the PI flows' classic queues
    for number, n in enumerate(range(start + 1, stop, 2)):
        if number % 2 == 0:
            case.report(n, flood, 1, rand.randrange(500, 4000))
            continue
        flow = pi_flows[(number // 2) % len(pi_flows)]
        if not updated_near(flow, n, (-2, 10)):
            case.report(n, flow, 0, rand.randrange(500, 8000))

    # configuration reads, one every 10 cycles
    addresses = [2 * flood, 2 * flood + 1, 2 * probe, 2 * probe + 1]
    addresses += [a for f in pi_flows for a in (2 * f, 2 * f + 1)]
    addresses += [m.ADDR_GAINS, m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED, m.ADDR_STATUS]
    addresses += [m.ADDR_PI_BASE + f for f in [flood, probe] + pi_flows]
    number = 0
    for n in range(start + 3, stop, CONFIG_SPACING):
        addr = addresses[number % len(addresses)]
        number += 1
        if addr >= m.ADDR_PI_BASE and updated_near(addr & 0xFF, n, (-10, 10)):
            addr = m.ADDR_STATUS
        case.read(n, addr)

    # Probe every other bucket once, downwards from the bucket of the next due
    # cycle. On schedule, its last check lies one cycle less than a lap before
    # the first probe's write-back. A scrubber that runs late leaves the
    # buckets just ahead of it stale, and the downward probes pass them first.
    case.phase(stop, "probe every bucket")
    probe_tuples = {}
    while len(probe_tuples) < m.BUCKETS - 1:
        five_tuple = case.tuple_for(probe)
        bucket = m.bucket_index(*five_tuple, probe)
        if bucket != flood_bucket:
            probe_tuples.setdefault(bucket, five_tuple)
    n = stop
    for offset in range(m.BUCKETS):
        bucket = (slot - offset) % m.BUCKETS
        if bucket in probe_tuples:
            case.desc(n, probe, rand.choice(ECN_LOW), rand.randrange(64, 1519), probe_tuples[bucket])
            n += 2
    case.end(n + 40)
    return case


# back-to-back descriptors on a few shared buckets

def bucket_case(prob_w):
    case = Case("bucket", prob_w, seed=8)
    release = boot(case, value=0x000100, step=3, divider=1)
    rand = case.random
    flows = list(range(8))
    traffic = Traffic(case, flows, sojourn_max=1500)
    entries = {f: dict(target=rand.randrange(200, 800), threshold=rand.randrange(20, 400),
                       ramp_min=rand.randrange(0, 300), ramp_scale=rand.randrange(0x400, 0x4000))
               for f in flows}
    hash_flow = 9
    entries[hash_flow] = dict(target=500, threshold=100, ramp_min=0, ramp_scale=0xFFFF)
    case.phase(release, "program")
    cycle = program(case, release, entries)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w + 1, 1, 1))
    start = even(max(cycle, sweep_end(release)))

    buckets = rand.sample(range(m.BUCKETS), 4)
    tuples = {(f, b): case.tuple_for(f, b) for f in flows for b in buckets}
    stop = start + 12000
    case.phase(start, "shared buckets")
    traffic.schedule_updates(start + 101, stop)
    n = start
    while n < stop:
        flow = traffic.pick(n, (-1, 9))
        bucket = rand.choice(buckets)
        case.desc(n, flow, rand.choice((1, 3)), rand.randrange(64, 1518), tuples[(flow, bucket)])
        n += rand.choice((2, 2, 2, 3, 4))
    traffic.run(start, stop, descs=False)

    # Two packets on buckets that differ in one index bit: the short second one
    # is redirected only if a stuck hash bit puts it behind the long first one.
    case.phase(stop, "one hash bit apart")
    case.report(stop + 1, hash_flow, 1, 2000)
    taken = set()
    n = even(stop + 40)
    for bit in range(m.BUCKETS.bit_length() - 1):
        while True:
            first = rand.randrange(m.BUCKETS)
            second = first ^ (1 << bit)
            if not {first, second} & taken:
                break
        taken.update({first, second})
        case.desc(n, hash_flow, 1, 1500, case.tuple_for(hash_flow, first))
        case.desc(n + 4, hash_flow, 1, 100, case.tuple_for(hash_flow, second))
        n += 40
    case.end(n + 40)
    return case


# report flags of every flow through rounds of reports and passes of updates

def aging_case(prob_w):
    case = Case("aging", prob_w, seed=9)
    release = boot(case, value=0x000100, step=1, divider=8)
    rand = case.random
    flows = list(range(m.FLOWS))
    case.phase(release, "program")
    cycle = program(case, release, {f: random_entry(rand) for f in flows})

    # reports during the sweep, which the slice must ignore
    case.phase(release, "reports in sweep")
    for number, n in enumerate(range(release + 1, release + m.SWEEP_PLAIN_LAST - 8, 2)):
        case.report(n, number, rand.getrandbits(1), rand.randrange(1, 8000))

    def reports(start, queues):
        """One report of each listed queue of every flow"""
        n = start | 1
        for flow in flows:
            for queue in queues:
                case.report(n, flow, queue, rand.randrange(1, 8000))
                n += 2
        return n + 16

    def updates(start, order):
        """One update of every flow in the given order, each read back 24 cycles later"""
        u = start
        for flow in order:
            case.update(u, flow)
            case.read(u + 24, m.ADDR_PI_BASE + flow)
            u += UPDATE_SPACING
        return u

    # Neighbouring flows are updated in both orders, so a flag that the
    # update of the other flow of a pair clears is seen in one of them.
    ascending = flows
    descending = flows[::-1]
    cycle = even(max(cycle, sweep_end(release)) + 16)
    case.phase(cycle, "updates after sweep")
    cycle = updates(cycle, ascending)
    for text, queues, order in (("both queues up", (0, 1), ascending),
                                ("both queues down", (0, 1), descending),
                                ("classic only", (0,), ascending),
                                ("low latency only", (1,), descending)):
        case.phase(cycle, text)
        cycle = reports(cycle, queues)
        cycle = updates(cycle, order)
    case.end(cycle + 40)
    return case


# overrun, register access and control bits

def registers_case(prob_w):
    case = Case("registers", prob_w, seed=7)
    release = boot(case, value=0x000100, step=1, divider=8)
    rand = case.random
    flows = list(range(16))
    traffic = Traffic(case, flows)
    entries = {f: random_entry(rand) for f in flows}
    entries[3] = dict(target=1000, threshold=0xFFFF, ramp_min=0, ramp_scale=0xFFFF)
    entries[8] = dict(target=1000, threshold=0, ramp_min=0, ramp_scale=0xFFFF)
    case.phase(release, "register reset values")
    cycle = release
    for addr in (m.ADDR_GAINS, m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED, m.ADDR_STATUS):
        cycle = case.read(cycle, addr)

    # read PI state during the sweep
    # The read data is open there, but the access must still end within 8 cycles.
    for flow in (200, 17):
        cycle = case.read(cycle, m.ADDR_PI_BASE + flow, open_data=True)
    cycle = program(case, cycle, entries)

    # read back both halves of every entry
    case.phase(cycle, "flow table read back")
    for flow in flows:
        for half in (0, 1):
            cycle = case.read(cycle, 2 * flow + half)
    cycle = max(cycle, sweep_end(release))

    case.phase(cycle, "register access")
    cycle = case.read(cycle, m.ADDR_STATUS)
    for addr, value in ((m.ADDR_SHIFTS, 0xFFFFFFFF), (m.ADDR_CONTROL, 0xFFFFFFFF),
                        (m.ADDR_GAINS, 0x89ABCDEF), (m.ADDR_SEED, 0x0BADF00D),
                        (m.ADDR_STATUS, 0xFFFFFFFF), (0x205, 0xFFFFFFFF), (0x2FF, 0x1234),
                        (m.ADDR_PI_BASE + 5, 0xFFFFFFFF)):
        cycle = case.write(cycle, addr, value)
        cycle = case.read(cycle, addr)
    for addr in (0x206, 0x280, 0x3FF, 0x01F, 0x000):
        cycle = case.read(cycle, addr)

    # read with all ones and all zeros on cfg_wdata, then once more
    for addr in (m.ADDR_GAINS, m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED, m.ADDR_STATUS):
        for wdata in (0xFFFFFFFF, 0, None):
            cycle = case.read(cycle, addr, wdata)
    cycle = case.write(cycle, m.ADDR_GAINS, m.GAINS_RESET)
    cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, 1, 1))
    cycle = case.write(cycle, m.ADDR_CONTROL, 0b111)

    # raise p' of some flows
    case.phase(cycle, "updates")
    start = even(cycle)
    for number, flow in enumerate((0, 1, 2, 4, 5, 6)):
        case.report(start + 1 + 4 * number, flow, 0, 3000 + 500 * number)
    case.report(start + 25, 8, 1, 2000)
    for number, flow in enumerate((0, 1, 2, 4, 5, 6)):
        case.update(start + 40 + 64 * number, flow)
        traffic.updates.append((start + 40 + 64 * number, flow))
    cycle = start + 40 + 64 * 6 + 16
    traffic.run(start + 30, cycle, reports=False)

    # descriptor and report overrun
    case.phase(cycle, "overrun")
    for number in range(6):
        n = cycle + 24 * number
        case.desc(n, 3, 1, 1500)
        case.desc(n + 1, 3 if number % 2 else 4, 1, 1500)
        case.desc(n + 4, 3, 1, 1500)
        case.desc(n + 8, rand.choice(flows), rand.choice((0, 1, 2, 3)), 800)
        case.desc(n + 9, rand.choice(flows), rand.choice((0, 1, 2, 3)), 800)
    cycle += 24 * 6 + 16
    cycle = case.read(cycle, m.ADDR_STATUS)
    cycle = case.read(cycle, m.ADDR_STATUS, 0x6)
    cycle = case.read(cycle, m.ADDR_STATUS, 0x6)
    cycle = case.write(cycle, m.ADDR_STATUS, 0x2)
    cycle = case.read(cycle, m.ADDR_STATUS)
    case.report(cycle | 1, 3, 1, 2000)
    case.report((cycle | 1) + 1, 3, 1, 0)
    case.desc(even(cycle) + 8, 3, 1, 100)
    case.report((cycle | 1) + 10, 3, 1, 0)
    case.report((cycle | 1) + 11, 3, 1, 2000)
    case.desc(even(cycle) + 20, 3, 1, 100)
    cycle += 40
    cycle = case.read(cycle, m.ADDR_STATUS)
    cycle = case.read(cycle, m.ADDR_STATUS, 0x6)
    cycle = case.write(cycle, m.ADDR_STATUS, 0x4)
    cycle = case.read(cycle, m.ADDR_STATUS)

    # control bits and coupling shift
    for control, coupling in ((0b011, 1), (0b101, 1), (0b111, 0), (0b111, 2), (0b111, 3), (0b000, 1)):
        case.phase(cycle, f"control {control:03b} coupling {coupling}")
        cycle = case.write(cycle, m.ADDR_CONTROL, control)
        cycle = case.write(cycle, m.ADDR_SHIFTS, m.pack_shifts(12, prob_w - 1, coupling, 1))
        if control & 1 == 0:
            cycle = case.write(cycle, m.ADDR_CONTROL, 0b000)
        cycle = case.read(cycle, m.ADDR_CONTROL)
        cycle = case.read(cycle, m.ADDR_SHIFTS)
        start = even(cycle)
        cycle = start + 600
        for number, n in enumerate(range(start + 100, cycle, 100)):
            case.desc(n, (3, 8)[number % 2], rand.choice((1, 3)), 1500)
        traffic.run(start, cycle, reports=False)
        cycle += 14
    cycle = case.write(cycle, m.ADDR_CONTROL, 0b111)
    cycle = case.write(cycle, m.ADDR_SEED, 0)
    case.phase(cycle, "seed 0")
    traffic.run(cycle, cycle + 400, reports=False)
    cycle += 414
    cycle = case.write(cycle, m.ADDR_SEED, 0xFFFFFFFF)
    traffic.run(cycle, cycle + 400, reports=False)
    case.end(cycle + 440)
    return case


# register writes that meet descriptors in flight

DIRECTED_SEED = 0xFFF00000


def draws(seed, count, prob_w):
    """r of the next count descriptors after the generator loads seed"""
    state = seed if seed else 1
    values = []
    for _ in range(count):
        state = m.xorshift32(state)
        values.append(state >> (32 - prob_w))
    return values


def inflight_case(prob_w, model=None):
    case = Case("inflight", prob_w, seed=11)
    if model is not None:
        case.model = model
    release = boot(case, value=0x000100, step=1, divider=1)
    rand = case.random
    prob_max = (1 << prob_w) - 1
    length_charge = 1000
    charge_shifts = (prob_w - 1, prob_w + 3)
    charges = [m.charge_ticks(length_charge, prob_max, shift) for shift in charge_shifts]

    # Flows by the field that changes their verdict. The ramp of a flow with a
    # low-latency delay of 0xFFFF is full scale, or half of it for the seed flow.
    directed, half, coupled, idle, charge, protect, enable, classic = 5, 6, 7, 8, 9, 10, 11, 12
    full = dict(target=0, threshold=0xFFFF, ramp_min=0, ramp_scale=0xFFFF)
    entries = {f: dict(full) for f in (directed, idle, enable)}
    entries[half] = dict(full, ramp_scale=0x80)
    entries[coupled] = dict(full, ramp_scale=0)
    entries[classic] = dict(full, ramp_scale=0)
    entries[charge] = dict(full, threshold=(charges[0] + charges[1]) // 2)
    entries[protect] = dict(full, threshold=0)
    case.phase(release, "program")
    cycle = program(case, release, entries)

    # With ALPHA 1, BETA 0, a target of 0 and no gain shift, p' after one update is the classic delay.
    p_coupled = prob_max // 10
    p_classic = prob_max - prob_max // 50
    cycle = case.write(cycle, m.ADDR_GAINS, 1)
    base_shifts = m.pack_shifts(0, prob_w - 1, 1, 1)
    cycle = case.write(cycle, m.ADDR_SHIFTS, base_shifts)
    start = even(max(cycle, sweep_end(release)) + 16)
    case.phase(start, "set p' and ages")
    case.report(start + 1, coupled, 0, p_coupled)
    case.report(start + 5, classic, 0, p_classic)
    for number, flow in enumerate((directed, half, idle, charge, protect, enable)):
        case.report(start + 9 + 4 * number, flow, 1, 0xFFFF)

    # two updates leave the idle flow at age_l 1 without a fresh report
    u = start + 64
    for flow in (coupled, classic, idle, idle):
        case.update(u, flow)
        u += UPDATE_SPACING
    cycle = u
    for flow in (coupled, classic, idle):
        cycle = case.read(cycle, m.ADDR_PI_BASE + flow)
    cycle = case.write(cycle, m.ADDR_GAINS, m.GAINS_RESET)

    def pick_seed(tests):
        """A seed after which each descriptor's r passes its test"""
        while True:
            seed = rand.getrandbits(32)
            if all(test(r) for test, r in zip(tests, draws(seed, len(tests), prob_w))):
                return seed

    # SEED write that met the step in release 1.1, and two cycles either side
    case.phase(cycle, "seed meets a step")
    n = even(cycle + 16)
    for offset in (5, 7, 9):
        case.desc(n, directed, 1, 64)
        case.write(n + offset, m.ADDR_SEED, DIRECTED_SEED, in_flight=True)
        case.desc(n + 14, directed, 1, 64)
        if offset == 7:
            case.require(n, m.pack_verdict(directed, 1, 0, 1, 0, 0))
        case.read(n + offset + 16, m.ADDR_SEED)
        n += 48

    # SEED write at every edge of a descriptor's pipeline, among seven descriptors
    # at the full rate, with a random seed and with seed 0 at each edge
    case.phase(n, "seed write sweep")
    for offset in range(-3, 12):
        for seed in (rand.getrandbits(32), 0):
            for j in range(7):
                case.desc(n + 2 * j, half, rand.choice(ECN_LOW), rand.randrange(64, 1518))
            case.write(n + 6 + offset, m.ADDR_SEED, seed, in_flight=True)
            case.read(n + 6 + offset + 12, m.ADDR_SEED)
            n += 40
    cycle = n

    # Register writes in flight. Each trial loads a seed that makes every
    # descriptor's verdict depend on the field, then sends seven descriptors at
    # the full rate, and the write is sampled at the given offset from the
    # middle one. A slot gives the ECN values, the test of r, a fresh bucket
    # and a fixed length.
    used = set()
    never_full = lambda r: r < prob_max
    coupled_low = m.coupled_prob(p_coupled, 1, prob_w)
    coupled_high = m.coupled_prob(p_coupled, 3, prob_w)
    slots = {
        coupled: (ECN_LOW, lambda r: coupled_low <= r < coupled_high, False, None),
        idle: (ECN_LOW, never_full, False, None),
        charge: (ECN_LOW, never_full, True, length_charge),
        protect: (ECN_LOW, never_full, True, None),
        enable: (ECN_LOW, never_full, False, None),
        classic: ((2,), lambda r: r < m.classic_prob(p_classic, prob_w), False, None),
    }

    def trial(cycle, flows, addr, value, offset):
        tests = [slots[f][1] for f in flows]
        cycle = case.write(cycle, m.ADDR_SEED, pick_seed(tests))
        for j, flow in enumerate(flows):
            ecns, _, fresh, length = slots[flow]
            five_tuple = fresh_tuple(case, flow, used) if fresh else None
            case.desc(cycle + 2 * j, flow, rand.choice(ecns), length or rand.randrange(64, 1518), five_tuple)
        case.write(cycle + 6 + offset, addr, value, in_flight=True)
        return cycle + 2 * len(flows) + 12

    shifts_fields = [("coupling_shift", coupled, m.pack_shifts(0, prob_w - 1, 3, 1)),
                     ("idle_updates", idle, m.pack_shifts(0, prob_w - 1, 1, 2)),
                     ("charge_shift", charge, m.pack_shifts(0, charge_shifts[1], 1, 1))]
    control_fields = [("qprot_en", protect, 0b101), ("aqm_en", enable, 0b110), ("classic_ecn", classic, 0b011)]
    for addr, base, fields in ((m.ADDR_SHIFTS, base_shifts, shifts_fields), (m.ADDR_CONTROL, 0b111, control_fields)):
        for name, flow, other in fields:
            case.phase(cycle, f"{name} in flight")
            value = base
            for offset in range(-2, 11):
                value = other if value == base else base
                cycle = trial(cycle, [flow] * 7, addr, value, offset)
            if value != base:
                cycle = case.write(cycle, addr, base)

        # one write that changes every field of the register, descriptors of each flow in turn
        case.phase(cycle, "every field in flight")
        flows = [flow for _, flow, _ in fields]
        together = base
        for _, _, other in fields:
            together ^= base ^ other
        value = base
        for offset in range(-2, 11):
            value = together if value == base else base
            cycle = trial(cycle, [flows[(offset + j) % 3] for j in range(7)], addr, value, offset)
        if value != base:
            cycle = case.write(cycle, addr, base)
        cycle = case.read(cycle, addr)
    case.end(cycle + 40)
    return case


class SeedOverStep(m.SliceModel):
    """The release 1.1 order, where a SEED write that meets a step replaces it"""

    def draw(self, cycle):
        loads = self.seed_loads
        while loads and loads[0][0] <= cycle + m.SEED_LOAD_LAST:
            value = loads.pop(0)[1]
            self.rng = value if value else 1
        if loads and loads[0][0] == cycle + m.SEED_LOAD_LAST + 1:
            value = loads.pop(0)[1]
            self.rng = value if value else 1
            return self.rng >> (32 - self.prob_w)
        return super().draw(cycle)


def check_inflight(prob_w, case):
    """Rebuild the in-flight case with each read edge moved by one cycle and with
    the release 1.1 seed order, and fail unless each changes a verdict"""
    expected = [verdict for _, verdict, _ in case.verdicts]

    def compare(label, model=None):
        other = inflight_case(prob_w, model).run()
        changed = sum(a != b for a, (_, b, _) in zip(expected, other.verdicts))
        print(f"inflight: {label} changes {changed} verdicts")
        if changed == 0:
            raise ValueError(f"inflight: the case does not see {label}")

    compare("release 1.1 seed order", SeedOverStep(prob_w))
    for delta in (-1, 1):
        m.SEED_LOAD_LAST += delta
        try:
            compare(f"seed load up to edge {m.SEED_LOAD_LAST}")
        finally:
            m.SEED_LOAD_LAST -= delta
    for name in list(m.READ_CYCLE):
        for delta in (-1, 1):
            m.READ_CYCLE[name] += delta
            try:
                compare(f"{name} read in cycle {m.READ_CYCLE[name]}")
            finally:
                m.READ_CYCLE[name] -= delta


BUILDERS = [workload, reset_case, sojourn_case, pi_case, wrap_case, scrub_case, lap_case, bucket_case,
            registers_case, aging_case, inflight_case]


def main():
    prob_w = m.package_prob_w(ROOT)
    directory = ROOT / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:]
    for builder in BUILDERS:
        case = builder(prob_w)
        if names and case.name not in names:
            continue
        events, verdicts = case.write_files(directory, COMMAND)
        print(f"{case.name}: {events} events, {verdicts} verdicts, end at cycle {case.end_cycle}")
        if case.name == "inflight":
            check_inflight(prob_w, case)


if __name__ == "__main__":
    main()
