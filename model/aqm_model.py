"""Gyumri-AQM reference model"""

import re
from pathlib import Path

FLOWS = 256
BUCKETS = 512
TIME_W = 24
TIME_MASK = (1 << TIME_W) - 1
EXPIRY_CAP = 1 << 18
AGE_MAX = 3

SLICE_LATENCY = 9
TOP_DESC_STAGES = 2
TOP_VERDICT_STAGES = 1
TOP_REPORT_STAGES = 2
TOP_LATENCY = SLICE_LATENCY + TOP_DESC_STAGES + TOP_VERDICT_STAGES

SWEEP_CYCLES = 512
# Descriptors before SWEEP_PLAIN_LAST get a plain verdict and descriptors
# from SWEEP_FULL_FIRST on a full one. The cycles between are kept free of
# traffic because the edge at which the sweep hands over is not fixed.
SWEEP_PLAIN_LAST = 510
SWEEP_FULL_FIRST = 518

# slice configuration addresses
ADDR_GAINS = 0x200
ADDR_SHIFTS = 0x201
ADDR_CONTROL = 0x202
ADDR_SEED = 0x203
ADDR_STATUS = 0x204
ADDR_PI_BASE = 0x300

GAINS_RESET = (56295 << 16) | 2815
SEED_RESET = 0x2545F491
CONTROL_RESET = 0x7

# Descriptor cycle in which the decision unit reads each register field. A
# write sampled at edge s holds the new value from edge s + 1, so a descriptor
# sampled at edge n uses it when s + 1 <= n + cycle.
READ_CYCLE = {"idle_updates": 2, "coupling_shift": 2, "qprot_en": 5, "charge_shift": 6,
              "aqm_en": 8, "classic_ecn": 8}

# The generator steps for a descriptor at its edge 8. A SEED write sampled up
# to edge 6 of the descriptor is loaded before that step, a later one after it.
SEED_LOAD_LAST = 6


def package_prob_w(root):
    text = (Path(root) / "rtl" / "aqm_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+PROB_W\s*=\s*(\d+)", text)
    return int(match.group(1))


def sat(value, width):
    return max(0, min(value, (1 << width) - 1))


def signed24(value):
    value &= TIME_MASK
    return value - (1 << TIME_W) if value & (1 << (TIME_W - 1)) else value


# hash

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def bucket_index(src, dst, sport, dport, proto, flow):
    data = (src.to_bytes(4, "big") + dst.to_bytes(4, "big")
            + sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
            + bytes([proto, flow]))
    return crc16(data) & (BUCKETS - 1)


# descriptor, verdict and report words

def pack_desc(src, dst, sport, dport, proto, flow, length, ecn):
    return ((src << 96) | (dst << 64) | (sport << 48) | (dport << 32)
            | (proto << 24) | (flow << 16) | (length << 5) | (ecn << 3))


def unpack_desc(word):
    return {
        "src": (word >> 96) & 0xFFFFFFFF,
        "dst": (word >> 64) & 0xFFFFFFFF,
        "sport": (word >> 48) & 0xFFFF,
        "dport": (word >> 32) & 0xFFFF,
        "proto": (word >> 24) & 0xFF,
        "flow": (word >> 16) & 0xFF,
        "length": (word >> 5) & 0x7FF,
        "ecn": (word >> 3) & 0x3,
    }


def desc_bucket(word):
    d = unpack_desc(word)
    return bucket_index(d["src"], d["dst"], d["sport"], d["dport"], d["proto"], d["flow"])


def is_low_latency(ecn):
    return ecn in (1, 3)


def pack_verdict(flow, queue, drop, mark, redirected, plain):
    return (flow << 8) | (queue << 7) | (drop << 6) | (mark << 5) | (redirected << 4) | (plain << 3)


def pack_report(flow, queue, sojourn):
    return (flow << 24) | (queue << 23) | (sojourn & 0xFFFF)


def pack_flow_entry(target, threshold, ramp_min, ramp_scale):
    return (ramp_scale << 48) | (ramp_min << 32) | (threshold << 16) | target


def pack_shifts(gain_shift, charge_shift, coupling_shift, idle_updates):
    return (idle_updates << 24) | (coupling_shift << 16) | (charge_shift << 8) | gain_shift


# random generator

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class PiWord:
    """PI state word: p', age_c, age_l and prev from bit 31 down"""

    def __init__(self, prob_w):
        self.prob_w = prob_w
        self.prev_w = 28 - prob_w

    def pack(self, p, age_c, age_l, prev):
        return (p << (32 - self.prob_w)) | (age_c << (self.prev_w + 2)) | (age_l << self.prev_w) | prev

    def unpack(self, word):
        p = word >> (32 - self.prob_w)
        age_c = (word >> (self.prev_w + 2)) & 3
        age_l = (word >> self.prev_w) & 3
        prev = word & ((1 << self.prev_w) - 1)
        return p, age_c, age_l, prev


# verdict arithmetic

def classic_prob(p, prob_w):
    return (p * p) >> prob_w


def coupled_prob(p, coupling_shift, prob_w):
    return sat(p << coupling_shift, prob_w)


def ramp_prob(dl, ramp_min, ramp_scale, prob_w):
    if dl <= ramp_min:
        return 0
    return sat(((dl - ramp_min) * ramp_scale) >> (24 - prob_w), prob_w)


def charge_ticks(length, pl, charge_shift):
    return sat((length * pl) >> charge_shift, 16)


def pi_step(p, prev, d, target, alpha, beta, gain_shift, prob_w):
    prev_w = 28 - prob_w
    dp = prev << (16 - prev_w)
    delta = (alpha * (d - target) + beta * (d - dp)) >> gain_shift
    return sat(p + delta, prob_w), d >> (16 - prev_w)


class SliceModel:
    """Cycle-aware model of one slice, stepped by the edges that sample its inputs"""

    def __init__(self, prob_w):
        self.prob_w = prob_w
        self.pi_word = PiWord(prob_w)
        self.flow_table = [None] * FLOWS
        self.flow_table_old = [None] * FLOWS
        self.pi = [None] * FLOWS
        self.pi_old = [None] * FLOWS
        self.pi_alternative = [None] * FLOWS
        self.sojourn = [None] * FLOWS
        self.bucket = [None] * BUCKETS
        self.report_seen = [[False, False] for _ in range(FLOWS)]
        self.report_seen_old = [[False, False] for _ in range(FLOWS)]
        self.reset_registers()
        self.release_cycle = None
        self.in_reset = True

    def reset_registers(self):
        self.gains = GAINS_RESET
        self.gains_old = GAINS_RESET
        self.gain_shift = 40 - self.prob_w
        self.charge_shift = self.prob_w - 1
        self.coupling_shift = 1
        self.idle_updates = 1
        self.control = CONTROL_RESET
        self.seed = SEED_RESET
        self.rng = SEED_RESET
        self.seed_loads = []
        self.decision_log = [(None, self.decision_fields_now())]
        self.desc_overrun = 0
        self.report_overrun = 0
        self.last_desc = None
        self.last_report = None
        self.report_seen = [[False, False] for _ in range(FLOWS)]
        self.report_seen_old = [[False, False] for _ in range(FLOWS)]

    # reset and sweep

    def assert_reset(self, cycle):
        self.in_reset = True
        self.reset_registers()

    def release_reset(self, cycle, now):
        self.in_reset = False
        self.release_cycle = cycle
        self.pi = [self.pi_word.pack(0, AGE_MAX, AGE_MAX, 0)] * FLOWS
        self.pi_old = list(self.pi)
        self.pi_alternative = [None] * FLOWS
        self.sojourn = [0] * FLOWS
        self.bucket = [(0, now)] * BUCKETS

    def sweep_phase(self, cycle):
        """'sweep', 'edge' or 'ready' for an input sampled at cycle"""
        if self.in_reset:
            return "reset"
        offset = cycle - self.release_cycle
        if offset <= SWEEP_PLAIN_LAST:
            return "sweep"
        if offset < SWEEP_FULL_FIRST:
            return "edge"
        return "ready"

    def ready(self, cycle):
        phase = self.sweep_phase(cycle)
        if phase == "edge":
            raise ValueError(f"ready read at cycle {cycle} while the sweep ends")
        return phase == "ready"

    # configuration bus

    def shifts_word(self):
        return pack_shifts(self.gain_shift, self.charge_shift, self.coupling_shift, self.idle_updates)

    def decision_fields_now(self):
        return {"idle_updates": self.idle_updates, "coupling_shift": self.coupling_shift,
                "charge_shift": self.charge_shift, "qprot_en": (self.control >> 1) & 1,
                "aqm_en": self.control & 1, "classic_ecn": (self.control >> 2) & 1}

    def decision_field(self, name, desc_cycle):
        """A register field as the decision unit reads it for the descriptor of desc_cycle"""
        cycle = desc_cycle + READ_CYCLE[name]
        for edge, fields in reversed(self.decision_log):
            if edge is None or edge <= cycle:
                return fields[name]
        raise ValueError(f"no register value in cycle {cycle}")

    def config(self, cycle, write, addr, wdata):
        """Return the read data of one access, applied at the cycle it starts"""
        if self.in_reset:
            raise ValueError(f"configuration access at cycle {cycle} during reset")
        if addr < 0x200:
            flow = addr >> 1
            half = addr & 1
            if write:
                entry = self.flow_table[flow] or 0
                self.flow_table_old[flow] = self.flow_table[flow]
                if half:
                    entry = (entry & 0xFFFFFFFF) | (wdata << 32)
                else:
                    entry = (entry & ~0xFFFFFFFF) | wdata
                self.flow_table[flow] = entry
                return 0
            entry = self.flow_table[flow]
            if entry is None:
                raise ValueError(f"read of unwritten flow entry {flow}")
            return (entry >> (32 * half)) & 0xFFFFFFFF
        if addr == ADDR_GAINS:
            if write:
                self.gains_old = self.gains
                self.gains = wdata
                return 0
            return self.gains
        if addr == ADDR_SHIFTS:
            if write:
                self.gain_shift = wdata & 0x1F
                self.charge_shift = (wdata >> 8) & 0x1F
                self.coupling_shift = (wdata >> 16) & 0x3
                self.idle_updates = (wdata >> 24) & 0x3
                self.decision_log.append((cycle + 1, self.decision_fields_now()))
                return 0
            return self.shifts_word()
        if addr == ADDR_CONTROL:
            if write:
                self.control = wdata & 0x7
                self.decision_log.append((cycle + 1, self.decision_fields_now()))
                return 0
            return self.control
        if addr == ADDR_SEED:
            if write:
                self.seed = wdata
                self.seed_loads.append((cycle, wdata))
                return 0
            return self.seed
        if addr == ADDR_STATUS:
            if write:
                if wdata & 2:
                    self.desc_overrun = 0
                if wdata & 4:
                    self.report_overrun = 0
                return 0
            return int(self.ready(cycle)) | (self.desc_overrun << 1) | (self.report_overrun << 2)
        if ADDR_PI_BASE <= addr <= 0x3FF:
            if write:
                return 0
            return self.pi[addr & 0xFF]
        return 0

    # dequeue reports

    def report(self, cycle, word):
        if self.in_reset:
            return False
        overrun = self.last_report == cycle - 1
        self.last_report = cycle
        if overrun:
            self.report_overrun = 1
            return False
        phase = self.sweep_phase(cycle)
        if phase == "edge":
            raise ValueError(f"report at cycle {cycle} while the sweep ends")
        if phase == "sweep":
            return False
        flow = word >> 24
        queue = (word >> 23) & 1
        sojourn = word & 0xFFFF
        if queue:
            self.sojourn[flow] = (self.sojourn[flow] & 0xFFFF0000) | sojourn
        else:
            self.sojourn[flow] = (self.sojourn[flow] & 0xFFFF) | (sojourn << 16)
        self.report_seen[flow][queue] = True
        return True

    # PI update

    def pi_result(self, word, flow, classic_delay, seen_classic, seen_low):
        p, age_c, age_l, prev = self.pi_word.unpack(word)
        age_c = 0 if seen_classic else min(age_c + 1, AGE_MAX)
        age_l = 0 if seen_low else min(age_l + 1, AGE_MAX)
        d = 0 if (self.idle_updates and age_c >= self.idle_updates) else classic_delay
        target = self.flow_table[flow] & 0xFFFF
        alpha = self.gains & 0xFFFF
        beta = self.gains >> 16
        p, prev = pi_step(p, prev, d, target, alpha, beta, self.gain_shift, self.prob_w)
        return self.pi_word.pack(p, age_c, age_l, prev)

    def update(self, cycle, flow, classic_delay_alternative=None):
        """PI update of one flow. With classic_delay_alternative the update may
        also have read that classic delay, and the alternative word is kept."""
        if self.in_reset:
            return False
        phase = self.sweep_phase(cycle)
        if phase == "edge":
            raise ValueError(f"update at cycle {cycle} while the sweep ends")
        if phase == "sweep":
            return False
        if self.flow_table[flow] is None:
            raise ValueError(f"update of unwritten flow {flow}")
        seen_classic, seen_low = self.report_seen[flow]
        classic_delay = self.sojourn[flow] >> 16
        word = self.pi_result(self.pi[flow], flow, classic_delay, seen_classic, seen_low)
        alternative = None
        if classic_delay_alternative is not None:
            alternative = self.pi_result(self.pi[flow], flow, classic_delay_alternative, seen_classic, seen_low)
        elif self.pi_alternative[flow] is not None:
            other = self.pi_result(self.pi_alternative[flow], flow, classic_delay, seen_classic, seen_low)
            if other != word:
                raise ValueError(f"flow {flow} update at cycle {cycle} depends on an open alternative")
        self.pi_old[flow] = self.pi[flow]
        self.pi[flow] = word
        self.pi_alternative[flow] = alternative
        self.report_seen_old[flow] = self.report_seen[flow]
        self.report_seen[flow] = [False, False]
        return True

    # descriptors

    def sample(self, cycle, word):
        """What a descriptor sampled at cycle reads from the memories at its edge 1,
        or None when it gets no verdict"""
        if self.in_reset:
            return None
        overrun = self.last_desc == cycle - 1
        self.last_desc = cycle
        if overrun:
            self.desc_overrun = 1
            return None
        flow = unpack_desc(word)["flow"]
        phase = self.sweep_phase(cycle)
        if phase == "edge":
            raise ValueError(f"descriptor at cycle {cycle} while the sweep ends")
        sample = {"cycle": cycle, "word": word, "plain": phase == "sweep"}
        if phase == "sweep":
            return sample
        if self.flow_table[flow] is None:
            raise ValueError(f"descriptor of unwritten flow {flow} at cycle {cycle}")
        sample.update(entry=self.flow_table[flow], entry_old=self.flow_table_old[flow],
                      pi=self.pi[flow], pi_old=self.pi_old[flow],
                      seen_low=self.report_seen[flow][1], seen_low_old=self.report_seen_old[flow][1],
                      delay_low=self.sojourn[flow] & 0xFFFF)
        return sample

    def decide(self, sample, now, either=None):
        """Verdict of a sampled descriptor and the other verdict that an either-or
        case accepts ("pi" for the PI word before an update, "flow" for the flow
        entry before a write). Call it once the registers are written up to the
        descriptor's edge 8. now is the unwrapped time at edge 7."""
        cycle = sample["cycle"]
        word = sample["word"]
        d = unpack_desc(word)
        low = is_low_latency(d["ecn"])
        if sample["plain"]:
            verdict = pack_verdict(d["flow"], int(low), 0, 0, 0, 1)
            return verdict, verdict

        r = self.draw(cycle)
        alternative = None
        if either == "pi":
            if sample["pi_old"] is None:
                raise ValueError(f"descriptor at cycle {cycle} has no earlier PI word")
            # the PI word before an update goes with the reports seen before it
            alternative = self.outcome(sample, d, r, now, sample["pi_old"], sample["entry"],
                                       sample["seen_low"] or sample["seen_low_old"], False)
        elif either == "flow":
            if sample["entry_old"] is None:
                raise ValueError(f"descriptor at cycle {cycle} has no earlier flow entry")
            alternative = self.outcome(sample, d, r, now, sample["pi"], sample["entry_old"], sample["seen_low"], False)
        verdict = self.outcome(sample, d, r, now, sample["pi"], sample["entry"], sample["seen_low"], True)
        return verdict, verdict if alternative is None else alternative

    def draw(self, cycle):
        """Step the generator for the descriptor of cycle and return r"""
        while self.seed_loads and self.seed_loads[0][0] <= cycle + SEED_LOAD_LAST:
            value = self.seed_loads.pop(0)[1]
            self.rng = value if value else 1
        self.rng = xorshift32(self.rng)
        return self.rng >> (32 - self.prob_w)

    def outcome(self, sample, d, r, now, state, entry, seen_low, write_bucket):
        cycle = sample["cycle"]
        flow = d["flow"]
        low = is_low_latency(d["ecn"])
        p, _, age_l, _ = self.pi_word.unpack(state)
        threshold = (entry >> 16) & 0xFFFF
        ramp_min = (entry >> 32) & 0xFFFF
        ramp_scale = entry >> 48

        idle_updates = self.decision_field("idle_updates", cycle)
        idle = idle_updates and age_l >= idle_updates and not seen_low
        dl = 0 if idle else sample["delay_low"]
        pc = classic_prob(p, self.prob_w)
        pl = max(coupled_prob(p, self.decision_field("coupling_shift", cycle), self.prob_w),
                 ramp_prob(dl, ramp_min, ramp_scale, self.prob_w))

        queue = int(low)
        drop = mark = redirected = 0
        if low and self.decision_field("qprot_en", cycle):
            index = desc_bucket(sample["word"])
            tag, expiry = self.bucket[index]
            expired = tag != flow or expiry <= now
            base = now if expired else expiry
            charge = charge_ticks(d["length"], pl, self.decision_field("charge_shift", cycle))
            expiry = min(base + charge, now + EXPIRY_CAP)
            redirected = int(expiry - now > threshold)
            if write_bucket:
                self.bucket[index] = (flow, expiry)
        if self.decision_field("aqm_en", cycle):
            if not low:
                if r < pc:
                    if d["ecn"] == 2 and self.decision_field("classic_ecn", cycle):
                        mark = 1
                    else:
                        drop = 1
            elif redirected:
                mark = int(r < pc)
            else:
                mark = int(r < pl)
        if redirected:
            queue = 0
        return pack_verdict(flow, queue, drop, mark, redirected, 0)


class TopModel:
    """Four slices behind the top's stream stages, with the per-group counters"""

    def __init__(self, prob_w):
        self.slices = [SliceModel(prob_w) for _ in range(4)]
        self.counters = [[0] * 5 for _ in range(4)]

    def count(self, group, verdict):
        queue = (verdict >> 7) & 1
        drop = (verdict >> 6) & 1
        mark = (verdict >> 5) & 1
        redirected = (verdict >> 4) & 1
        counters = self.counters[group]
        if not queue and not drop:
            counters[0] += 1
        if queue:
            counters[1] += 1
        if drop:
            counters[2] += 1
        if mark:
            counters[3] += 1
        if redirected:
            counters[4] += 1
        for k in range(5):
            counters[k] &= 0xFFFFFFFF

    def clear(self, group):
        self.counters[group] = [0] * 5

    @staticmethod
    def slice_cycle(block_cycle, stream):
        """Edge at which the slice samples what the block pins sampled at block_cycle"""
        stages = TOP_DESC_STAGES if stream == "desc" else TOP_REPORT_STAGES
        return block_cycle + stages

    @staticmethod
    def verdict_cycle(block_cycle):
        return block_cycle + TOP_LATENCY
