"""Slice case builder: schedules stimulus, runs the model and writes the case files"""

import bisect
import random

import aqm_model as m

KIND_DESC = 1
KIND_REPORT = 2
KIND_UPDATE = 3
KIND_CONFIG = 4
KIND_TIME = 5
KIND_RESET = 6
KIND_PHASE = 7
KIND_READY = 8
KIND_WINDOW = 9
KIND_END = 15

# order of events that share an edge, as the slice samples them
EVENT_ORDER = {KIND_RESET: 0, KIND_TIME: 1, KIND_CONFIG: 2, KIND_REPORT: 3,
               KIND_UPDATE: 4, KIND_DESC: 5, KIND_READY: 6, KIND_PHASE: 7,
               KIND_WINDOW: 8, KIND_END: 9}

CONFIG_SPACING = 10
UPDATE_SPACING = 64
# An update writes the PI state at most 8 cycles after upd_valid, and a
# configuration access ends at most 8 cycles after it starts.
UPDATE_WINDOW = (-1, 9)
UPDATE_REPORT_WINDOW = (-2, 10)
CONFIG_WINDOW = (-1, 10)
# A register write may land while earlier descriptors are still in the pipeline.
REGISTER_WINDOW = (-12, 10)
PI_READ_WINDOW = (-10, 10)


class Event:
    def __init__(self, cycle, kind, **fields):
        self.cycle = cycle
        self.kind = kind
        self.fields = fields


class Case:
    def __init__(self, name, prob_w, seed):
        self.name = name
        self.prob_w = prob_w
        self.random = random.Random(seed)
        # Reads carry random write data from a generator of their own, which keeps the traffic unchanged.
        self.noise = random.Random(seed + 1000)
        self.events = []
        self.time_segments = []
        self.resets = []
        self.model = m.SliceModel(prob_w)
        self.verdicts = []
        self.desc_cycles = set()
        self.report_cycles = set()
        self.quiet_desc = []
        self.quiet_update = []
        self.required = {}

    # time base

    def time(self, cycle, value, step=1, divider=120):
        self.time_segments.append((cycle, value, step, divider))
        self.time_segments.sort()
        self.events.append(Event(cycle, KIND_TIME, value=value, step=step, divider=divider))

    def time_at(self, cycle):
        start, value, step, divider = [s for s in self.time_segments if s[0] <= cycle][-1]
        return value + step * ((cycle - start) // divider)

    # stimulus

    def reset(self, cycle, length=8):
        self.resets.append((cycle, length))
        self.events.append(Event(cycle, KIND_RESET, length=length))
        return cycle + length

    def phase(self, cycle, text):
        self.events.append(Event(cycle, KIND_PHASE, text=text[:24]))

    def ready(self, cycle, value):
        self.events.append(Event(cycle, KIND_READY, value=value))

    def window(self, cycle, start):
        self.events.append(Event(cycle, KIND_WINDOW, start=int(start)))

    def tuple_for(self, flow, bucket=None):
        """A random 5-tuple of the flow, hashed to bucket when one is given"""
        while True:
            src = self.random.getrandbits(32)
            dst = self.random.getrandbits(32)
            dport = self.random.getrandbits(16)
            proto = self.random.choice((6, 17))
            if bucket is None:
                sport = self.random.getrandbits(16)
                return (src, dst, sport, dport, proto)
            for sport in range(65536):
                if m.bucket_index(src, dst, sport, dport, proto, flow) == bucket:
                    return (src, dst, sport, dport, proto)

    def desc(self, cycle, flow, ecn, length, five_tuple=None, either=None):
        if five_tuple is None:
            five_tuple = self.tuple_for(flow)
        word = m.pack_desc(*five_tuple, flow, length, ecn)
        if cycle in self.desc_cycles:
            raise ValueError(f"{self.name}: two descriptors at {cycle}")
        self.desc_cycles.add(cycle)
        self.events.append(Event(cycle, KIND_DESC, word=word, flow=flow, either=either))
        return word

    def report(self, cycle, flow, queue, sojourn, aligned=False):
        word = m.pack_report(flow, queue, sojourn)
        if cycle in self.report_cycles:
            raise ValueError(f"{self.name}: two reports at {cycle}")
        self.report_cycles.add(cycle)
        self.events.append(Event(cycle, KIND_REPORT, word=word, flow=flow, aligned=aligned))

    def update(self, cycle, flow, classic_delay_alternative=None):
        self.events.append(Event(cycle, KIND_UPDATE, flow=flow,
                                 alternative=classic_delay_alternative))

    def config(self, cycle, write, addr, wdata=0, after_update=False, cut=False, open_data=False, in_flight=False):
        """One access. after_update allows a PI update sampled before the cycle of a
        gain write, cut allows a reset to end a read, open_data leaves the read
        data unchecked, and in_flight lets a register write meet descriptors in the
        pipeline."""
        if cut and write:
            raise ValueError(f"{self.name}: only a read may be cut by a reset")
        if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED) and not in_flight:
            self.quiet_desc.append((cycle + REGISTER_WINDOW[0], cycle + REGISTER_WINDOW[1]))
        if write and addr in (m.ADDR_GAINS, m.ADDR_SHIFTS):
            low = 0 if after_update else CONFIG_WINDOW[0]
            self.quiet_update.append((cycle + low, cycle + CONFIG_WINDOW[1]))
        self.events.append(Event(cycle, KIND_CONFIG, write=int(write), addr=addr, wdata=wdata,
                                 after_update=after_update, cut=cut, open_data=open_data,
                                 in_flight=in_flight))
        return cycle + CONFIG_SPACING + 2

    def free_desc(self, cycle):
        if self.desc_cycles & {cycle - 1, cycle, cycle + 1}:
            return False
        return not any(low <= cycle <= high for low, high in self.quiet_desc)

    def free_report(self, cycle):
        return not self.report_cycles & {cycle - 1, cycle, cycle + 1}

    def free_update(self, cycle):
        return not any(low <= cycle <= high for low, high in self.quiet_update)

    def write(self, cycle, addr, wdata, after_update=False, in_flight=False):
        return self.config(cycle, True, addr, wdata, after_update=after_update, in_flight=in_flight)

    def require(self, cycle, verdict):
        """Fix the verdict that the descriptor of cycle must get"""
        self.required[cycle] = verdict

    def read(self, cycle, addr, wdata=None, cut=False, open_data=False):
        if wdata is None:
            wdata = self.noise.getrandbits(32)
        return self.config(cycle, False, addr, wdata, cut=cut, open_data=open_data)

    def flow_entry(self, cycle, flow, target, threshold, ramp_min, ramp_scale):
        entry = m.pack_flow_entry(target, threshold, ramp_min, ramp_scale)
        cycle = self.write(cycle, 2 * flow, entry & 0xFFFFFFFF)
        return self.write(cycle, 2 * flow + 1, entry >> 32)

    # checks on the schedule

    def check_windows(self):
        by_kind = {}
        for event in self.events:
            by_kind.setdefault(event.kind, []).append(event)
        descs = by_kind.get(KIND_DESC, [])
        reports = by_kind.get(KIND_REPORT, [])
        updates = sorted(by_kind.get(KIND_UPDATE, []), key=lambda e: e.cycle)
        configs = sorted(by_kind.get(KIND_CONFIG, []), key=lambda e: e.cycle)

        def cycles_by_flow(events, keep):
            table = {}
            for event in events:
                if keep(event):
                    table.setdefault(event.fields["flow"], []).append(event.cycle)
            for cycles in table.values():
                cycles.sort()
            return table

        def near(cycles, centre, window):
            index = bisect.bisect_left(cycles, centre + window[0])
            return index < len(cycles) and cycles[index] <= centre + window[1]

        all_descs = sorted(e.cycle for e in descs)
        desc_set = set(all_descs)
        report_set = {e.cycle for e in reports}
        overruns = sorted([c for c in desc_set if c - 1 in desc_set] + [c for c in report_set if c - 1 in report_set])
        update_cycles = [e.cycle for e in updates]
        exact_descs = cycles_by_flow(descs, lambda e: e.fields["either"] != "pi")
        exact_flow_descs = cycles_by_flow(descs, lambda e: e.fields["either"] != "flow")
        exact_reports = cycles_by_flow(reports, lambda e: not e.fields["aligned"])
        updates_by_flow = cycles_by_flow(updates, lambda e: True)

        for first, second in zip(updates, updates[1:]):
            if second.cycle - first.cycle < UPDATE_SPACING:
                raise ValueError(f"{self.name}: updates at {first.cycle} and {second.cycle}")
        for first, second in zip(configs, configs[1:]):
            if second.cycle - first.cycle < CONFIG_SPACING:
                raise ValueError(f"{self.name}: configuration accesses at {first.cycle} and {second.cycle}")

        for update in updates:
            flow = update.fields["flow"]
            if near(exact_descs.get(flow, []), update.cycle, UPDATE_WINDOW):
                raise ValueError(f"{self.name}: descriptor meets update at {update.cycle}")
            if near(exact_reports.get(flow, []), update.cycle, UPDATE_REPORT_WINDOW):
                raise ValueError(f"{self.name}: report meets update at {update.cycle}")

        for config in configs:
            addr = config.fields["addr"]
            write = config.fields["write"]
            cycle = config.cycle
            if write and addr < 0x200:
                if near(exact_flow_descs.get(addr >> 1, []), cycle, CONFIG_WINDOW):
                    raise ValueError(f"{self.name}: descriptor meets flow write at {cycle}")
                if near(updates_by_flow.get(addr >> 1, []), cycle, CONFIG_WINDOW):
                    raise ValueError(f"{self.name}: update meets flow write at {cycle}")
            if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED) and not config.fields["in_flight"]:
                if near(all_descs, cycle, REGISTER_WINDOW):
                    raise ValueError(f"{self.name}: descriptor meets register write at {cycle}")
            if write and addr in (m.ADDR_GAINS, m.ADDR_SHIFTS):
                window = (0, CONFIG_WINDOW[1]) if config.fields["after_update"] else CONFIG_WINDOW
                if near(update_cycles, cycle, window):
                    raise ValueError(f"{self.name}: update meets gain write at {cycle}")
            if not write and m.ADDR_PI_BASE <= addr <= 0x3FF:
                if near(updates_by_flow.get(addr & 0xFF, []), cycle, (-PI_READ_WINDOW[1], -PI_READ_WINDOW[0])):
                    raise ValueError(f"{self.name}: PI read at {cycle} meets update")
            if addr == m.ADDR_STATUS:
                if near(overruns, cycle, (-12, 10)):
                    raise ValueError(f"{self.name}: overrun meets STATUS access at {cycle}")

        for start, length in self.resets:
            for config in configs:
                if config.fields["cut"] and config.cycle < start:
                    continue
                if start - CONFIG_SPACING < config.cycle < start + length:
                    raise ValueError(f"{self.name}: access at {config.cycle} meets reset at {start}")

    # model run

    def decide(self, event, sample):
        cycle = event.cycle
        if any(cycle < start <= cycle + m.SLICE_LATENCY for start, _ in self.resets):
            return
        verdict, alternative = self.model.decide(sample, self.time_at(cycle + 7), event.fields["either"])
        self.verdicts.append((cycle, verdict, alternative))

    def run(self):
        self.check_windows()
        self.events.sort(key=lambda e: (e.cycle, EVENT_ORDER[e.kind]))
        model = self.model
        pending_release = None
        sampled = []
        # decide once every register write that the descriptor can see is in
        decide_after = max(max(m.READ_CYCLE.values()), m.SEED_LOAD_LAST + 1)
        for event in self.events:
            while sampled and sampled[0][0].cycle + decide_after <= event.cycle:
                self.decide(*sampled.pop(0))
            if pending_release is not None and event.cycle >= pending_release:
                model.release_reset(pending_release, self.time_at(pending_release))
                pending_release = None
            fields = event.fields
            if event.kind == KIND_RESET:
                model.assert_reset(event.cycle)
                pending_release = event.cycle + fields["length"]
            elif event.kind == KIND_CONFIG:
                flow = fields["addr"] & 0xFF
                data = model.config(event.cycle, fields["write"], fields["addr"], fields["wdata"])
                fields["expected"] = data
                fields["alternative"] = data
                if not fields["write"] and m.ADDR_PI_BASE <= fields["addr"] <= 0x3FF \
                        and model.pi_alternative[flow] is not None:
                    fields["alternative"] = model.pi_alternative[flow]
            elif event.kind == KIND_REPORT:
                model.report(event.cycle, fields["word"])
            elif event.kind == KIND_UPDATE:
                model.update(event.cycle, fields["flow"], fields["alternative"])
            elif event.kind == KIND_DESC:
                sample = model.sample(event.cycle, fields["word"])
                if sample is not None:
                    sampled.append((event, sample))
            elif event.kind == KIND_READY:
                expected = model.ready(event.cycle)
                if expected != bool(fields["value"]):
                    raise ValueError(f"{self.name}: ready check at {event.cycle} disagrees with the model")
        for event, sample in sampled:
            self.decide(event, sample)
        return self

    # case files

    def stim_line(self, event):
        f = event.fields
        payload = 0
        if event.kind == KIND_DESC:
            payload = f["word"]
        elif event.kind == KIND_REPORT:
            payload = f["word"]
        elif event.kind == KIND_UPDATE:
            payload = f["flow"]
        elif event.kind == KIND_CONFIG:
            payload = ((int(f["open_data"]) << 193) | (f["write"] << 192) | (f["addr"] << 160) | (f["wdata"] << 128)
                       | (f["expected"] << 96) | (f["alternative"] << 64))
        elif event.kind == KIND_TIME:
            payload = ((f["value"] & m.TIME_MASK) << 160) | (f["step"] << 128) | (f["divider"] << 96)
        elif event.kind == KIND_RESET:
            payload = f["length"]
        elif event.kind == KIND_PHASE:
            payload = int.from_bytes(f["text"].ljust(24).encode(), "big")
        elif event.kind == KIND_READY:
            payload = f["value"]
        elif event.kind == KIND_WINDOW:
            payload = f["start"]
        elif event.kind == KIND_END:
            payload = f["verdicts"]
        return f"{(event.cycle << 224) | (event.kind << 216) | payload:064x}"

    def end(self, cycle):
        self.end_cycle = cycle

    def write_files(self, directory, command):
        self.run()
        found = {cycle: verdict for cycle, verdict, _ in self.verdicts}
        for cycle, verdict in self.required.items():
            if found.get(cycle) != verdict:
                raise ValueError(f"{self.name}: descriptor of cycle {cycle} gets {found.get(cycle)}, not {verdict:04x}")
        end = Event(self.end_cycle, KIND_END, verdicts=len(self.verdicts))
        last = max(e.cycle for e in self.events)
        if end.cycle <= last + 12:
            raise ValueError(f"{self.name}: end at {end.cycle} before the last verdict")
        header = f"// generated by {command}, do not edit\n"
        stim = directory / f"slice_{self.name}.stim"
        with stim.open("w") as out:
            out.write(header)
            for event in self.events + [end]:
                out.write(self.stim_line(event) + "\n")
        verdicts = directory / f"slice_{self.name}.verdicts"
        with verdicts.open("w") as out:
            out.write(header)
            for cycle, verdict, alternative in self.verdicts:
                out.write(f"{cycle:08x}{alternative:04x}{verdict:04x}\n")
        return len(self.events), len(self.verdicts)
