diff --git a/designs/aqm_slice.json b/designs/aqm_slice.json
index 0dc2162..a953ceb 100644
--- a/designs/aqm_slice.json
+++ b/designs/aqm_slice.json
@@ -49,7 +49,8 @@
       "+test=lap",
       "+test=bucket",
       "+test=registers",
-      "+test=aging"
+      "+test=aging",
+      "+test=inflight"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/aqm_model.py b/model/aqm_model.py
index c06d5db..70a9677 100644
--- a/model/aqm_model.py
+++ b/model/aqm_model.py
@@ -35,6 +35,16 @@ GAINS_RESET = (56295 << 16) | 2815
 SEED_RESET = 0x2545F491
 CONTROL_RESET = 0x7
 
+# Descriptor cycle in which the decision unit reads each register field. A
+# write sampled at edge s holds the new value from edge s + 1, so a descriptor
+# sampled at edge n uses it when s + 1 <= n + cycle.
+READ_CYCLE = {"idle_updates": 2, "coupling_shift": 2, "qprot_en": 5, "charge_shift": 6,
+              "aqm_en": 8, "classic_ecn": 8}
+
+# The generator steps for a descriptor at its edge 8. A SEED write sampled up
+# to edge 6 of the descriptor is loaded before that step, a later one after it.
+SEED_LOAD_LAST = 6
+
 
 def package_prob_w(root):
     text = (Path(root) / "rtl" / "aqm_pkg.sv").read_text()
@@ -198,6 +208,8 @@ class SliceModel:
         self.control = CONTROL_RESET
         self.seed = SEED_RESET
         self.rng = SEED_RESET
+        self.seed_loads = []
+        self.decision_log = [(None, self.decision_fields_now())]
         self.desc_overrun = 0
         self.report_overrun = 0
         self.last_desc = None
@@ -242,6 +254,19 @@ class SliceModel:
     def shifts_word(self):
         return pack_shifts(self.gain_shift, self.charge_shift, self.coupling_shift, self.idle_updates)
 
+    def decision_fields_now(self):
+        return {"idle_updates": self.idle_updates, "coupling_shift": self.coupling_shift,
+                "charge_shift": self.charge_shift, "qprot_en": (self.control >> 1) & 1,
+                "aqm_en": self.control & 1, "classic_ecn": (self.control >> 2) & 1}
+
+    def decision_field(self, name, desc_cycle):
+        """A register field as the decision unit reads it for the descriptor of desc_cycle"""
+        cycle = desc_cycle + READ_CYCLE[name]
+        for edge, fields in reversed(self.decision_log):
+            if edge is None or edge <= cycle:
+                return fields[name]
+        raise ValueError(f"no register value in cycle {cycle}")
+
     def config(self, cycle, write, addr, wdata):
         """Return the read data of one access, applied at the cycle it starts"""
         if self.in_reset:
@@ -274,17 +299,19 @@ class SliceModel:
                 self.charge_shift = (wdata >> 8) & 0x1F
                 self.coupling_shift = (wdata >> 16) & 0x3
                 self.idle_updates = (wdata >> 24) & 0x3
+                self.decision_log.append((cycle + 1, self.decision_fields_now()))
                 return 0
             return self.shifts_word()
         if addr == ADDR_CONTROL:
             if write:
                 self.control = wdata & 0x7
+                self.decision_log.append((cycle + 1, self.decision_fields_now()))
                 return 0
             return self.control
         if addr == ADDR_SEED:
             if write:
                 self.seed = wdata
-                self.rng = wdata if wdata else 1
+                self.seed_loads.append((cycle, wdata))
                 return 0
             return self.seed
         if addr == ADDR_STATUS:
@@ -370,71 +397,99 @@ class SliceModel:
 
     # descriptors
 
-    def low_latency_delay(self, flow, age_l, report_seen):
-        idle = self.idle_updates and age_l >= self.idle_updates and not report_seen
-        return 0 if idle else self.sojourn[flow] & 0xFFFF
-
-    def descriptor(self, cycle, word, now, pi_word=None, flow_entry=None):
-        """Verdict of one descriptor, or None when it gets none. now is the
-        unwrapped time at edge 7. pi_word and flow_entry replace the stored
-        words, to form the other verdict of an either-or case."""
+    def sample(self, cycle, word):
+        """What a descriptor sampled at cycle reads from the memories at its edge 1,
+        or None when it gets no verdict"""
         if self.in_reset:
             return None
         overrun = self.last_desc == cycle - 1
-        if pi_word is None and flow_entry is None:
-            self.last_desc = cycle
+        self.last_desc = cycle
         if overrun:
             self.desc_overrun = 1
             return None
-        d = unpack_desc(word)
-        flow = d["flow"]
-        low = is_low_latency(d["ecn"])
+        flow = unpack_desc(word)["flow"]
         phase = self.sweep_phase(cycle)
         if phase == "edge":
             raise ValueError(f"descriptor at cycle {cycle} while the sweep ends")
+        sample = {"cycle": cycle, "word": word, "plain": phase == "sweep"}
         if phase == "sweep":
-            return pack_verdict(flow, int(low), 0, 0, 0, 1)
-
-        entry = self.flow_table[flow] if flow_entry is None else flow_entry
-        if entry is None:
+            return sample
+        if self.flow_table[flow] is None:
             raise ValueError(f"descriptor of unwritten flow {flow} at cycle {cycle}")
-        state = self.pi[flow] if pi_word is None else pi_word
+        sample.update(entry=self.flow_table[flow], entry_old=self.flow_table_old[flow],
+                      pi=self.pi[flow], pi_old=self.pi_old[flow],
+                      seen_low=self.report_seen[flow][1], seen_low_old=self.report_seen_old[flow][1],
+                      delay_low=self.sojourn[flow] & 0xFFFF)
+        return sample
+
+    def decide(self, sample, now, either=None):
+        """Verdict of a sampled descriptor and the other verdict that an either-or
+        case accepts ("pi" for the PI word before an update, "flow" for the flow
+        entry before a write). Call it once the registers are written up to the
+        descriptor's edge 8. now is the unwrapped time at edge 7."""
+        cycle = sample["cycle"]
+        word = sample["word"]
+        d = unpack_desc(word)
+        low = is_low_latency(d["ecn"])
+        if sample["plain"]:
+            verdict = pack_verdict(d["flow"], int(low), 0, 0, 0, 1)
+            return verdict, verdict
+
+        r = self.draw(cycle)
+        alternative = None
+        if either == "pi":
+            if sample["pi_old"] is None:
+                raise ValueError(f"descriptor at cycle {cycle} has no earlier PI word")
+            # the PI word before an update goes with the reports seen before it
+            alternative = self.outcome(sample, d, r, now, sample["pi_old"], sample["entry"],
+                                       sample["seen_low"] or sample["seen_low_old"], False)
+        elif either == "flow":
+            if sample["entry_old"] is None:
+                raise ValueError(f"descriptor at cycle {cycle} has no earlier flow entry")
+            alternative = self.outcome(sample, d, r, now, sample["pi"], sample["entry_old"], sample["seen_low"], False)
+        verdict = self.outcome(sample, d, r, now, sample["pi"], sample["entry"], sample["seen_low"], True)
+        return verdict, verdict if alternative is None else alternative
+
+    def draw(self, cycle):
+        """Step the generator for the descriptor of cycle and return r"""
+        while self.seed_loads and self.seed_loads[0][0] <= cycle + SEED_LOAD_LAST:
+            value = self.seed_loads.pop(0)[1]
+            self.rng = value if value else 1
+        self.rng = xorshift32(self.rng)
+        return self.rng >> (32 - self.prob_w)
+
+    def outcome(self, sample, d, r, now, state, entry, seen_low, write_bucket):
+        cycle = sample["cycle"]
+        flow = d["flow"]
+        low = is_low_latency(d["ecn"])
         p, _, age_l, _ = self.pi_word.unpack(state)
         threshold = (entry >> 16) & 0xFFFF
         ramp_min = (entry >> 32) & 0xFFFF
         ramp_scale = entry >> 48
 
-        rng = xorshift32(self.rng)
-        if pi_word is None and flow_entry is None:
-            self.rng = rng
-        r = rng >> (32 - self.prob_w)
-
+        idle_updates = self.decision_field("idle_updates", cycle)
+        idle = idle_updates and age_l >= idle_updates and not seen_low
+        dl = 0 if idle else sample["delay_low"]
         pc = classic_prob(p, self.prob_w)
-        # the PI word before an update goes with the reports seen before it
-        seen = self.report_seen[flow][1] or (pi_word is not None and self.report_seen_old[flow][1])
-        dl = self.low_latency_delay(flow, age_l, seen)
-        pl = max(coupled_prob(p, self.coupling_shift, self.prob_w),
+        pl = max(coupled_prob(p, self.decision_field("coupling_shift", cycle), self.prob_w),
                  ramp_prob(dl, ramp_min, ramp_scale, self.prob_w))
 
-        aqm_en = self.control & 1
-        qprot_en = (self.control >> 1) & 1
-        classic_ecn = (self.control >> 2) & 1
-
         queue = int(low)
         drop = mark = redirected = 0
-        if low and qprot_en:
-            index = desc_bucket(word)
+        if low and self.decision_field("qprot_en", cycle):
+            index = desc_bucket(sample["word"])
             tag, expiry = self.bucket[index]
             expired = tag != flow or expiry <= now
             base = now if expired else expiry
-            expiry = min(base + charge_ticks(d["length"], pl, self.charge_shift), now + EXPIRY_CAP)
+            charge = charge_ticks(d["length"], pl, self.decision_field("charge_shift", cycle))
+            expiry = min(base + charge, now + EXPIRY_CAP)
             redirected = int(expiry - now > threshold)
-            if pi_word is None and flow_entry is None:
+            if write_bucket:
                 self.bucket[index] = (flow, expiry)
-        if aqm_en:
+        if self.decision_field("aqm_en", cycle):
             if not low:
                 if r < pc:
-                    if d["ecn"] == 2 and classic_ecn:
+                    if d["ecn"] == 2 and self.decision_field("classic_ecn", cycle):
                         mark = 1
                     else:
                         drop = 1
diff --git a/model/gen_slice_cases.py b/model/gen_slice_cases.py
index 09e9978..6387b57 100755
--- a/model/gen_slice_cases.py
+++ b/model/gen_slice_cases.py
@@ -859,8 +859,203 @@ def registers_case(prob_w):
     return case
 
 
+# register writes that meet descriptors in flight
+
+DIRECTED_SEED = 0xFFF00000
+
+
+def draws(seed, count, prob_w):
+    """r of the next count descriptors after the generator loads seed"""
+    state = seed if seed else 1
+    values = []
+    for _ in range(count):
+        state = m.xorshift32(state)
+        values.append(state >> (32 - prob_w))
+    return values
+
+
+def inflight_case(prob_w, model=None):
+    case = Case("inflight", prob_w, seed=11)
+    if model is not None:
+        case.model = model
+    release = boot(case, value=0x000100, step=1, divider=1)
+    rand = case.random
+    prob_max = (1 << prob_w) - 1
+    length_charge = 1000
+    charge_shifts = (prob_w - 1, prob_w + 3)
+    charges = [m.charge_ticks(length_charge, prob_max, shift) for shift in charge_shifts]
+
+    # Flows by the field that changes their verdict. The ramp of a flow with a
+    # low-latency delay of 0xFFFF is full scale, or half of it for the seed flow.
+    directed, half, coupled, idle, charge, protect, enable, classic = 5, 6, 7, 8, 9, 10, 11, 12
+    full = dict(target=0, threshold=0xFFFF, ramp_min=0, ramp_scale=0xFFFF)
+    entries = {f: dict(full) for f in (directed, idle, enable)}
+    entries[half] = dict(full, ramp_scale=0x80)
+    entries[coupled] = dict(full, ramp_scale=0)
+    entries[classic] = dict(full, ramp_scale=0)
+    entries[charge] = dict(full, threshold=(charges[0] + charges[1]) // 2)
+    entries[protect] = dict(full, threshold=0)
+    case.phase(release, "program")
+    cycle = program(case, release, entries)
+
+    # With ALPHA 1, BETA 0, a target of 0 and no gain shift, p' after one update is the classic delay.
+    p_coupled = prob_max // 10
+    p_classic = prob_max - prob_max // 50
+    cycle = case.write(cycle, m.ADDR_GAINS, 1)
+    base_shifts = m.pack_shifts(0, prob_w - 1, 1, 1)
+    cycle = case.write(cycle, m.ADDR_SHIFTS, base_shifts)
+    start = even(max(cycle, sweep_end(release)) + 16)
+    case.phase(start, "set p' and ages")
+    case.report(start + 1, coupled, 0, p_coupled)
+    case.report(start + 5, classic, 0, p_classic)
+    for number, flow in enumerate((directed, half, idle, charge, protect, enable)):
+        case.report(start + 9 + 4 * number, flow, 1, 0xFFFF)
+
+    # two updates leave the idle flow at age_l 1 without a fresh report
+    u = start + 64
+    for flow in (coupled, classic, idle, idle):
+        case.update(u, flow)
+        u += UPDATE_SPACING
+    cycle = u
+    for flow in (coupled, classic, idle):
+        cycle = case.read(cycle, m.ADDR_PI_BASE + flow)
+    cycle = case.write(cycle, m.ADDR_GAINS, m.GAINS_RESET)
+
+    def pick_seed(tests):
+        """A seed after which each descriptor's r passes its test"""
+        while True:
+            seed = rand.getrandbits(32)
+            if all(test(r) for test, r in zip(tests, draws(seed, len(tests), prob_w))):
+                return seed
+
+    # SEED write that met the step in release 1.1, and two cycles either side
+    case.phase(cycle, "seed meets a step")
+    n = even(cycle + 16)
+    for offset in (5, 7, 9):
+        case.desc(n, directed, 1, 64)
+        case.write(n + offset, m.ADDR_SEED, DIRECTED_SEED, in_flight=True)
+        case.desc(n + 14, directed, 1, 64)
+        if offset == 7:
+            case.require(n, m.pack_verdict(directed, 1, 0, 1, 0, 0))
+        case.read(n + offset + 16, m.ADDR_SEED)
+        n += 48
+
+    # SEED write at every edge of a descriptor's pipeline, among seven descriptors
+    # at the full rate, with a random seed and with seed 0 at each edge
+    case.phase(n, "seed write sweep")
+    for offset in range(-3, 12):
+        for seed in (rand.getrandbits(32), 0):
+            for j in range(7):
+                case.desc(n + 2 * j, half, rand.choice(ECN_LOW), rand.randrange(64, 1518))
+            case.write(n + 6 + offset, m.ADDR_SEED, seed, in_flight=True)
+            case.read(n + 6 + offset + 12, m.ADDR_SEED)
+            n += 40
+    cycle = n
+
+    # Register writes in flight. Each trial loads a seed that makes every
+    # descriptor's verdict depend on the field, then sends seven descriptors at
+    # the full rate, and the write is sampled at the given offset from the
+    # middle one. A slot gives the ECN values, the test of r, a fresh bucket
+    # and a fixed length.
+    used = set()
+    never_full = lambda r: r < prob_max
+    coupled_low = m.coupled_prob(p_coupled, 1, prob_w)
+    coupled_high = m.coupled_prob(p_coupled, 3, prob_w)
+    slots = {
+        coupled: (ECN_LOW, lambda r: coupled_low <= r < coupled_high, False, None),
+        idle: (ECN_LOW, never_full, False, None),
+        charge: (ECN_LOW, never_full, True, length_charge),
+        protect: (ECN_LOW, never_full, True, None),
+        enable: (ECN_LOW, never_full, False, None),
+        classic: ((2,), lambda r: r < m.classic_prob(p_classic, prob_w), False, None),
+    }
+
+    def trial(cycle, flows, addr, value, offset):
+        tests = [slots[f][1] for f in flows]
+        cycle = case.write(cycle, m.ADDR_SEED, pick_seed(tests))
+        for j, flow in enumerate(flows):
+            ecns, _, fresh, length = slots[flow]
+            five_tuple = fresh_tuple(case, flow, used) if fresh else None
+            case.desc(cycle + 2 * j, flow, rand.choice(ecns), length or rand.randrange(64, 1518), five_tuple)
+        case.write(cycle + 6 + offset, addr, value, in_flight=True)
+        return cycle + 2 * len(flows) + 12
+
+    shifts_fields = [("coupling_shift", coupled, m.pack_shifts(0, prob_w - 1, 3, 1)),
+                     ("idle_updates", idle, m.pack_shifts(0, prob_w - 1, 1, 2)),
+                     ("charge_shift", charge, m.pack_shifts(0, charge_shifts[1], 1, 1))]
+    control_fields = [("qprot_en", protect, 0b101), ("aqm_en", enable, 0b110), ("classic_ecn", classic, 0b011)]
+    for addr, base, fields in ((m.ADDR_SHIFTS, base_shifts, shifts_fields), (m.ADDR_CONTROL, 0b111, control_fields)):
+        for name, flow, other in fields:
+            case.phase(cycle, f"{name} in flight")
+            value = base
+            for offset in range(-2, 11):
+                value = other if value == base else base
+                cycle = trial(cycle, [flow] * 7, addr, value, offset)
+            if value != base:
+                cycle = case.write(cycle, addr, base)
+
+        # one write that changes every field of the register, descriptors of each flow in turn
+        case.phase(cycle, "every field in flight")
+        flows = [flow for _, flow, _ in fields]
+        together = base
+        for _, _, other in fields:
+            together ^= base ^ other
+        value = base
+        for offset in range(-2, 11):
+            value = together if value == base else base
+            cycle = trial(cycle, [flows[(offset + j) % 3] for j in range(7)], addr, value, offset)
+        if value != base:
+            cycle = case.write(cycle, addr, base)
+        cycle = case.read(cycle, addr)
+    case.end(cycle + 40)
+    return case
+
+
+class SeedOverStep(m.SliceModel):
+    """The release 1.1 order, where a SEED write that meets a step replaces it"""
+
+    def draw(self, cycle):
+        loads = self.seed_loads
+        while loads and loads[0][0] <= cycle + m.SEED_LOAD_LAST:
+            value = loads.pop(0)[1]
+            self.rng = value if value else 1
+        if loads and loads[0][0] == cycle + m.SEED_LOAD_LAST + 1:
+            value = loads.pop(0)[1]
+            self.rng = value if value else 1
+            return self.rng >> (32 - self.prob_w)
+        return super().draw(cycle)
+
+
+def check_inflight(prob_w, case):
+    """Rebuild the in-flight case with each read edge moved by one cycle and with
+    the release 1.1 seed order, and fail unless each changes a verdict"""
+    expected = [verdict for _, verdict, _ in case.verdicts]
+
+    def compare(label, model=None):
+        other = inflight_case(prob_w, model).run()
+        changed = sum(a != b for a, (_, b, _) in zip(expected, other.verdicts))
+        print(f"inflight: {label} changes {changed} verdicts")
+        if changed == 0:
+            raise ValueError(f"inflight: the case does not see {label}")
+
+    compare("release 1.1 seed order", SeedOverStep(prob_w))
+    for delta in (-1, 1):
+        m.SEED_LOAD_LAST += delta
+        try:
+            compare(f"seed load up to edge {m.SEED_LOAD_LAST}")
+        finally:
+            m.SEED_LOAD_LAST -= delta
+    for name in list(m.READ_CYCLE):
+        for delta in (-1, 1):
+            m.READ_CYCLE[name] += delta
+            try:
+                compare(f"{name} read in cycle {m.READ_CYCLE[name]}")
+            finally:
+                m.READ_CYCLE[name] -= delta
+
+
 BUILDERS = [workload, reset_case, sojourn_case, pi_case, wrap_case, scrub_case, lap_case, bucket_case,
-            registers_case, aging_case]
+            registers_case, aging_case, inflight_case]
 
 
 def main():
@@ -874,6 +1069,8 @@ def main():
             continue
         events, verdicts = case.write_files(directory, COMMAND)
         print(f"{case.name}: {events} events, {verdicts} verdicts, end at cycle {case.end_cycle}")
+        if case.name == "inflight":
+            check_inflight(prob_w, case)
 
 
 if __name__ == "__main__":
diff --git a/model/slice_cases.py b/model/slice_cases.py
index 17e2f4d..8407684 100644
--- a/model/slice_cases.py
+++ b/model/slice_cases.py
@@ -56,6 +56,7 @@ class Case:
         self.report_cycles = set()
         self.quiet_desc = []
         self.quiet_update = []
+        self.required = {}
 
     # time base
 
@@ -119,19 +120,21 @@ class Case:
         self.events.append(Event(cycle, KIND_UPDATE, flow=flow,
                                  alternative=classic_delay_alternative))
 
-    def config(self, cycle, write, addr, wdata=0, after_update=False, cut=False, open_data=False):
+    def config(self, cycle, write, addr, wdata=0, after_update=False, cut=False, open_data=False, in_flight=False):
         """One access. after_update allows a PI update sampled before the cycle of a
-        gain write, cut allows a reset to end a read, and open_data leaves the read
-        data unchecked."""
+        gain write, cut allows a reset to end a read, open_data leaves the read
+        data unchecked, and in_flight lets a register write meet descriptors in the
+        pipeline."""
         if cut and write:
             raise ValueError(f"{self.name}: only a read may be cut by a reset")
-        if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED):
+        if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED) and not in_flight:
             self.quiet_desc.append((cycle + REGISTER_WINDOW[0], cycle + REGISTER_WINDOW[1]))
         if write and addr in (m.ADDR_GAINS, m.ADDR_SHIFTS):
             low = 0 if after_update else CONFIG_WINDOW[0]
             self.quiet_update.append((cycle + low, cycle + CONFIG_WINDOW[1]))
         self.events.append(Event(cycle, KIND_CONFIG, write=int(write), addr=addr, wdata=wdata,
-                                 after_update=after_update, cut=cut, open_data=open_data))
+                                 after_update=after_update, cut=cut, open_data=open_data,
+                                 in_flight=in_flight))
         return cycle + CONFIG_SPACING + 2
 
     def free_desc(self, cycle):
@@ -145,8 +148,12 @@ class Case:
     def free_update(self, cycle):
         return not any(low <= cycle <= high for low, high in self.quiet_update)
 
-    def write(self, cycle, addr, wdata, after_update=False):
-        return self.config(cycle, True, addr, wdata, after_update=after_update)
+    def write(self, cycle, addr, wdata, after_update=False, in_flight=False):
+        return self.config(cycle, True, addr, wdata, after_update=after_update, in_flight=in_flight)
+
+    def require(self, cycle, verdict):
+        """Fix the verdict that the descriptor of cycle must get"""
+        self.required[cycle] = verdict
 
     def read(self, cycle, addr, wdata=None, cut=False, open_data=False):
         if wdata is None:
@@ -215,7 +222,7 @@ class Case:
                     raise ValueError(f"{self.name}: descriptor meets flow write at {cycle}")
                 if near(updates_by_flow.get(addr >> 1, []), cycle, CONFIG_WINDOW):
                     raise ValueError(f"{self.name}: update meets flow write at {cycle}")
-            if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED):
+            if write and addr in (m.ADDR_SHIFTS, m.ADDR_CONTROL, m.ADDR_SEED) and not config.fields["in_flight"]:
                 if near(all_descs, cycle, REGISTER_WINDOW):
                     raise ValueError(f"{self.name}: descriptor meets register write at {cycle}")
             if write and addr in (m.ADDR_GAINS, m.ADDR_SHIFTS):
@@ -238,12 +245,24 @@ class Case:
 
     # model run
 
+    def decide(self, event, sample):
+        cycle = event.cycle
+        if any(cycle < start <= cycle + m.SLICE_LATENCY for start, _ in self.resets):
+            return
+        verdict, alternative = self.model.decide(sample, self.time_at(cycle + 7), event.fields["either"])
+        self.verdicts.append((cycle, verdict, alternative))
+
     def run(self):
         self.check_windows()
         self.events.sort(key=lambda e: (e.cycle, EVENT_ORDER[e.kind]))
         model = self.model
         pending_release = None
+        sampled = []
+        # decide once every register write that the descriptor can see is in
+        decide_after = max(max(m.READ_CYCLE.values()), m.SEED_LOAD_LAST + 1)
         for event in self.events:
+            while sampled and sampled[0][0].cycle + decide_after <= event.cycle:
+                self.decide(*sampled.pop(0))
             if pending_release is not None and event.cycle >= pending_release:
                 model.release_reset(pending_release, self.time_at(pending_release))
                 pending_release = None
@@ -264,25 +283,15 @@ class Case:
             elif event.kind == KIND_UPDATE:
                 model.update(event.cycle, fields["flow"], fields["alternative"])
             elif event.kind == KIND_DESC:
-                now = self.time_at(event.cycle + 7)
-                alternative = None
-                if fields["either"] == "pi":
-                    alternative = model.descriptor(event.cycle, fields["word"], now,
-                                                   pi_word=model.pi_old[fields["flow"]])
-                elif fields["either"] == "flow":
-                    alternative = model.descriptor(event.cycle, fields["word"], now,
-                                                   flow_entry=model.flow_table_old[fields["flow"]])
-                verdict = model.descriptor(event.cycle, fields["word"], now)
-                if any(event.cycle < start <= event.cycle + m.SLICE_LATENCY for start, _ in self.resets):
-                    verdict = None
-                if verdict is not None:
-                    if alternative is None:
-                        alternative = verdict
-                    self.verdicts.append((event.cycle, verdict, alternative))
+                sample = model.sample(event.cycle, fields["word"])
+                if sample is not None:
+                    sampled.append((event, sample))
             elif event.kind == KIND_READY:
                 expected = model.ready(event.cycle)
                 if expected != bool(fields["value"]):
                     raise ValueError(f"{self.name}: ready check at {event.cycle} disagrees with the model")
+        for event, sample in sampled:
+            self.decide(event, sample)
         return self
 
     # case files
@@ -318,6 +327,10 @@ class Case:
 
     def write_files(self, directory, command):
         self.run()
+        found = {cycle: verdict for cycle, verdict, _ in self.verdicts}
+        for cycle, verdict in self.required.items():
+            if found.get(cycle) != verdict:
+                raise ValueError(f"{self.name}: descriptor of cycle {cycle} gets {found.get(cycle)}, not {verdict:04x}")
         end = Event(self.end_cycle, KIND_END, verdicts=len(self.verdicts))
         last = max(e.cycle for e in self.events)
         if end.cycle <= last + 12:
diff --git a/tb/aqm_slice_tb.sv b/tb/aqm_slice_tb.sv
index f01388e..13da896 100644
--- a/tb/aqm_slice_tb.sv
+++ b/tb/aqm_slice_tb.sv
@@ -76,6 +76,7 @@ module aqm_slice_tb;
   logic [63:0]  expected [0:VERDICT_DEPTH-1];
 
   string test;
+  string cases;
   string stim_file;
   string verdict_file;
   real   period_ns;
@@ -403,6 +404,9 @@ module aqm_slice_tb;
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases/";
+    end
 
     // load the case
     for (int i = 0; i < STIM_DEPTH; i++) begin
@@ -411,8 +415,8 @@ module aqm_slice_tb;
     for (int i = 0; i < VERDICT_DEPTH; i++) begin
       expected[i] = '0;
     end
-    stim_file = {"tests/cases/slice_", test, ".stim"};
-    verdict_file = {"tests/cases/slice_", test, ".verdicts"};
+    stim_file = {cases, "slice_", test, ".stim"};
+    verdict_file = {cases, "slice_", test, ".verdicts"};
     $readmemh(stim_file, stim);
     $readmemh(verdict_file, expected);
     for (int i = 0; i < STIM_DEPTH; i++) begin
diff --git a/tb/aqm_top_tb.sv b/tb/aqm_top_tb.sv
index 234632a..26342b6 100644
--- a/tb/aqm_top_tb.sv
+++ b/tb/aqm_top_tb.sv
@@ -30,6 +30,13 @@ module aqm_top_tb;
   localparam int CORE_SWEEP_DELAY = 4;
   localparam int ISO_SWEEP_DELAY  = 6;
 
+  // Cycles from the pclk edge of the access phase of the write that sets
+  // UPD_EN to the first update, less UPD_PERIOD, and from the access phase of
+  // a broadcast write to the edge that loads the top's copy. Also taken from
+  // the RTL, they only centre the sweep of write timing on the update.
+  localparam int FIRE_LEAD  = 4;
+  localparam int WRITE_LEAD = 8;
+
   // register map
   localparam logic [15:0] ADDR_ID            = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
@@ -263,6 +270,17 @@ module aqm_top_tb;
   watch_t   watch [$];
   setting_t setting [GROUPS][$];
 
+  // broadcast writes during PI walks
+  logic [31:0] walk_gains    [2][FLOWS];
+  logic [31:0] walk_shifts   [2][FLOWS];
+  logic [15:0] sweep_address [FLOWS];
+  logic [31:0] sweep_value   [FLOWS];
+  longint      first_fire;
+  int          walk_wrong;
+  int          walk_either;
+  int          walk_stale;
+  int          walk_writes;
+
   // ---------------------------------------------------------------------------
   // Bench class
   // ---------------------------------------------------------------------------
@@ -1768,6 +1786,324 @@ module aqm_top_tb;
       wait_cycles(40);
       check_time_frozen();
       check_counters();
+      broadcast_walks();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Broadcast writes and slice resets against the PI walk
+    // ---------------------------------------------------------------------------
+
+    function automatic bit is_traffic_flow(int group, int flow);
+      foreach (traffic_flow[group][n]) if (traffic_flow[group][n] == flow) return 1;
+      return 0;
+    endfunction
+
+    function automatic void show_walk(input string phase, input bit stale_given);
+      $display("[%0.0f ns] %s: %0d PI words match no update", $realtime, phase, walk_wrong);
+      if (walk_either != 0) $display("[%0.0f ns] %s: %0d PI words differ between the settings on either side of a write",
+                                     $realtime, phase, walk_either);
+      if (stale_given) $display("[%0.0f ns] %s: %0d PI words differ from an update with the stale setting",
+                                $realtime, phase, walk_stale);
+      if (walk_wrong != 0) fail($sformatf("%s: %0d PI words match no update", phase, walk_wrong));
+    endfunction
+
+    function automatic void show_writes();
+      $display("[%0.0f ns] %0d writes of GAINS during the walk", $realtime, walk_writes);
+    endfunction
+
+    // one setting for the update of every flow
+    function automatic void walk_setting(input logic [31:0] gains, input logic [31:0] shifts);
+      for (int f = 0; f < FLOWS; f++) begin
+        walk_gains[0][f]  = gains;
+        walk_gains[1][f]  = gains;
+        walk_shifts[0][f] = shifts;
+        walk_shifts[1][f] = shifts;
+      end
+    endfunction
+
+    // One classic report for every flow of the groups. With traffic_idle the
+    // traffic flows report a delay of 0, which takes their p' back to 0 and keeps
+    // it there in later walks, so their verdicts do not depend on the walks.
+    task automatic walk_reports(input logic [3:0] groups, input int delay_base, input int delay_span,
+                                input bit traffic_idle);
+      set_traffic(MODE_FULL, 0, 0);
+      for (int g = 0; g < GROUPS; g++) begin
+        longint base = edge_count + 8;
+        if (!groups[g]) continue;
+        for (int f = 0; f < FLOWS; f++) begin
+          int delay = delay_base + random_range(delay_span);
+          if (traffic_idle && is_traffic_flow(g, f)) delay = 0;
+          schedule(g, base + 2 * f, 1, 0, {96'd0, make_report(f, 0, delay)});
+        end
+      end
+      wait_directed();
+    endtask
+
+    // Start the sequencer at UPD_PERIOD 64, the first update of flow 0 at first_fire.
+    task automatic start_walk();
+      reg_write(ADDR_UPD_PERIOD, 32'd64);
+      upd_period = 32'd64;
+      write_control(top_control | 32'h2);
+      first_fire = edges_at(apb_setup + PCLK_PERIOD) + FIRE_LEAD + 64;
+    endtask
+
+    task automatic stop_walk();
+      write_control(top_control & ~32'h2);
+      wait_cycles(40);
+    endtask
+
+    task automatic wait_edge(input longint target);
+      while (edge_count < target) @(negedge clk);
+    endtask
+
+    // Read every PI word of the groups after a walk that updated each flow once,
+    // with the setting before or after the write nearest to its update. The
+    // stale setting, when given, is one that no update may use.
+    task automatic check_walk_settings(input logic [3:0] groups, input string phase, input bit stale_given,
+                                       input logic [31:0] stale_gains, input logic [31:0] stale_shifts);
+      walk_wrong  = 0;
+      walk_either = 0;
+      walk_stale  = 0;
+      for (int i = 0; i < GROUPS * FLOWS; i++) begin
+        int g = i / FLOWS;
+        int f = i % FLOWS;
+        if (groups[g]) begin
+          logic [31:0] data;
+          logic [31:0] expect_old   = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
+                                              reported_l[g][f], walk_gains[0][f], walk_shifts[0][f]);
+          logic [31:0] expect_new   = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
+                                              reported_l[g][f], walk_gains[1][f], walk_shifts[1][f]);
+          logic [31:0] expect_stale = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
+                                              reported_l[g][f], stale_gains, stale_shifts);
+          reg_read(pi_address(g, f), data);
+          if (expect_old !== expect_new) walk_either++;
+          if (stale_given && expect_stale !== expect_old && expect_stale !== expect_new) walk_stale++;
+          if (data !== expect_old && data !== expect_new) begin
+            walk_wrong++;
+            if (walk_wrong <= 6) begin
+              $display("[%0.0f ns] %s: PI word of group %0d flow %0d is %h, expected %h or %h from %h", $realtime,
+                       phase, g, f, data, expect_old, expect_new, pi_word[g][f]);
+            end
+          end
+          pi_word[g][f]    = data;
+          reported_c[g][f] = 0;
+          reported_l[g][f] = 0;
+        end
+      end
+      show_walk(phase, stale_given);
+    endtask
+
+    // Take the PI words of the groups as they are, after a walk that cleared every report flag.
+    task automatic reload_pi(input logic [3:0] groups);
+      for (int i = 0; i < GROUPS * FLOWS; i++) begin
+        int g = i / FLOWS;
+        int f = i % FLOWS;
+        if (groups[g]) begin
+          logic [31:0] data;
+          reg_read(pi_address(g, f), data);
+          pi_word[g][f]    = data;
+          reported_c[g][f] = 0;
+          reported_l[g][f] = 0;
+        end
+      end
+    endtask
+
+    // After a slice reset, one classic report for every flow but the traffic
+    // flows, 32 cycles ahead of its first update that comes at least 48 cycles
+    // after the edge when every slice was seen ready, then stop the walk after
+    // one more round. Updates between the sweep and the report leave the swept
+    // word as it is.
+    task automatic walk_after_ready(input logic [3:0] groups, input longint ready_edge);
+      longint first_turn = (ready_edge + 48 - first_fire + 63) / 64;
+      if (first_turn < 0) first_turn = 0;
+      for (int g = 0; g < GROUPS; g++) begin
+        if (!groups[g]) continue;
+        group_mode[g] = MODE_FULL;
+        for (longint k = first_turn; k < first_turn + FLOWS; k++) begin
+          int flow = int'(k % FLOWS);
+          if (is_traffic_flow(g, flow)) continue;
+          schedule(g, first_fire + 64 * k - 32, 1, 0, {96'd0, make_report(flow, 0, 20000 + random_range(40000))});
+        end
+      end
+      wait_edge(first_fire + 64 * (first_turn + FLOWS - 1) + 24);
+      stop_walk();
+      wait_directed();
+    endtask
+
+    // Release 1.1 dropped the update of the flow whose turn came in the cycle
+    // after a broadcast write reached the top. GAINS is rewritten with its own
+    // value for a whole walk, so every update must still happen.
+    task automatic gains_rewrite_walk();
+      $display("[%0.0f ns] GAINS rewritten with its own value through a PI walk, slices 2 and 3 held", $realtime);
+      write_control(32'h1);
+      broadcast(ADDR_GAINS, GAINS_RESET, 0);
+      broadcast(ADDR_SHIFTS, SHIFTS_RESET & ~32'h0300_0000, 0);
+      walk_reports(4'h3, 60000, 1, 0);
+      walk_setting(copy_gains, copy_shifts);
+      walk_writes = 0;
+      start_walk();
+      while (edge_count < first_fire + 64 * (FLOWS - 1) + 24) begin
+        reg_write(ADDR_GAINS, copy_gains);
+        walk_writes++;
+      end
+      stop_walk();
+      show_writes();
+      check_walk_settings(4'h3, "GAINS rewrite walk", 0, '0, '0);
+    endtask
+
+    // Each update meets a write of one broadcast register. The write timing
+    // sweeps 22 cycles across the update, in three passes for each register,
+    // which start the transfers at different phases of pclk against clk.
+    task automatic broadcast_sweep_walk();
+      logic [31:0] gains_pair  [2] = '{{16'd56295, 16'd2815}, {16'd9000, 16'd30000}};
+      logic [31:0] shifts_pair [2];
+      logic [31:0] gains;
+      logic [31:0] shifts;
+      $display("[%0.0f ns] a broadcast write across every PI update, all four groups", $realtime);
+      write_control(32'h0);
+      wait_ready(4'hF);
+      shifts_pair[0] = (SHIFTS_RESET & ~32'h0300_001F) | 32'd24;
+      shifts_pair[1] = (SHIFTS_RESET & ~32'h0300_001F) | 32'd23;
+      broadcast(ADDR_GAINS, gains_pair[0], 0);
+      broadcast(ADDR_SHIFTS, shifts_pair[0], 0);
+      walk_reports(4'hF, 61000, 4000, 1);
+
+      // the writes and the settings on either side of each
+      gains  = copy_gains;
+      shifts = copy_shifts;
+      for (int k = 0; k < FLOWS; k++) begin
+        walk_gains[0][k]  = gains;
+        walk_shifts[0][k] = shifts;
+        case (k / 64)
+          0: begin
+            sweep_address[k] = ADDR_GAINS;
+            sweep_value[k]   = gains_pair[(k + 1) % 2];
+            gains            = sweep_value[k];
+          end
+          1: begin
+            sweep_address[k] = ADDR_SHIFTS;
+            sweep_value[k]   = shifts_pair[(k + 1) % 2];
+            shifts           = sweep_value[k];
+          end
+          2: begin
+            sweep_address[k] = ADDR_SLICE_CONTROL;
+            sweep_value[k]   = (k % 2 == 0) ? 32'h5 : 32'h7;
+          end
+          default: begin
+            sweep_address[k] = ADDR_SEED;
+            sweep_value[k]   = random32();
+          end
+        endcase
+        walk_gains[1][k]  = gains;
+        walk_shifts[1][k] = shifts;
+      end
+
+      start_walk();
+      for (int k = 0; k < FLOWS; k++) begin
+        int offset = (k % 64) % 22 - 11;
+        wait_edge(first_fire + 64 * k + offset - WRITE_LEAD);
+        reg_write(sweep_address[k], sweep_value[k]);
+        case (sweep_address[k])
+          ADDR_GAINS:         copy_gains   = sweep_value[k];
+          ADDR_SHIFTS:        copy_shifts  = sweep_value[k];
+          ADDR_SLICE_CONTROL: copy_control = sweep_value[k];
+          default:            copy_seed    = sweep_value[k];
+        endcase
+      end
+      wait_edge(first_fire + 64 * (FLOWS - 1) + 24);
+      stop_walk();
+      for (int g = 0; g < GROUPS; g++) begin
+        slice_gains[g]   = copy_gains;
+        slice_shifts[g]  = copy_shifts;
+        slice_control[g] = copy_control;
+        rng[g]           = seed_state(copy_seed);
+      end
+      check_walk_settings(4'hF, "broadcast sweep walk", 0, '0, '0);
+    endtask
+
+    // Slices 2 and 3 leave isolation in mid-traffic while the walk runs, with
+    // GAINS and SHIFTS away from their reset values. Their updates after the
+    // sweep must use the written values.
+    task automatic isolation_walk();
+      logic [31:0] gains  = {16'd60000, 16'd30000};
+      logic [31:0] shifts = (SHIFTS_RESET & ~32'h0300_001F) | 32'd24;
+      longint ready_edge;
+      $display("[%0.0f ns] slices 2 and 3 released in mid-traffic during a PI walk", $realtime);
+
+      // Move TIME on, which restarts the prescaler, because a tick is due every
+      // 65536 cycles and the walks since freeze_time may have passed one. A move
+      // back would leave buckets that the scrubber rewrote since looking live.
+      set_time(now_ticks + 24'd16);
+      write_control(32'h1);
+      broadcast(ADDR_GAINS, gains, 0);
+      broadcast(ADDR_SHIFTS, shifts, 0);
+      start_walk();
+      desc_gap       = 2;
+      desc_percent   = 60;
+      report_percent = 50;
+      set_traffic(MODE_FULL, 1, 1);
+      wait_cycles(1000);
+      for (int g = 2; g < GROUPS; g++) begin
+        group_mode[g]     = MODE_OFF;
+        random_descs[g]   = 0;
+        random_reports[g] = 0;
+      end
+      write_control(32'h2);
+      wait_ready(4'hF);
+      ready_edge = edge_count;
+      walk_after_ready(4'hC, ready_edge);
+      drain();
+      walk_setting(gains, shifts);
+      check_walk_settings(4'hC, "walk after the release of slices 2 and 3", 1, GAINS_RESET, SHIFTS_RESET);
+      check_time_frozen();
+    endtask
+
+    // A core reset of the minimum length in mid-traffic during a walk, then new
+    // values of GAINS and SHIFTS and a walk started while every slice sweeps.
+    task automatic core_reset_walk();
+      logic [31:0] gains  = {16'd40000, 16'd12000};
+      logic [31:0] shifts = (SHIFTS_RESET & ~32'h0300_001F) | 32'd23;
+      longint ready_edge;
+      $display("[%0.0f ns] core reset of %0.1f ns in mid-traffic during a PI walk", $realtime, RESET_LENGTH);
+      set_time(now_ticks + 24'd16);
+      start_walk();
+      set_traffic(MODE_FULL, 1, 1);
+      wait_cycles(600);
+      #(0.5 + real'(random_range(int'(period_ns * 1000.0) - 1000)) / 1000.0);
+      rst_n = 1'b0;
+      core_reset_asserted();
+      #(RESET_LENGTH);
+      rst_n = 1'b1;
+      traffic_hold = 1;
+      fork core_reset_released(); join_none
+      wait_pclk(5);
+      broadcast(ADDR_GAINS, gains, 0);
+      broadcast(ADDR_SHIFTS, shifts, 0);
+      start_walk();
+      write_control(32'h2);
+      wait_ready(4'hF);
+      ready_edge = edge_count;
+      wait (!plain_window);
+      walk_after_ready(4'hF, ready_edge);
+      walk_setting(gains, shifts);
+      check_walk_settings(4'hF, "walk after a core reset", 1, GAINS_RESET, SHIFTS_RESET);
+    endtask
+
+    // The earlier traffic leaves report flags that the model does not follow, so
+    // a walk without reports clears them before the PI words are taken.
+    task automatic broadcast_walks();
+      for (int g = 0; g < GROUPS; g++) begin
+        for (int f = 0; f < FLOWS; f++) begin
+          if (!is_traffic_flow(g, f)) write_flow(g, f, {random32(), 16'(random_range(20000))});
+        end
+      end
+      pi_walk();
+      reload_pi(4'hF);
+      gains_rewrite_walk();
+      broadcast_sweep_walk();
+      isolation_walk();
+      core_reset_walk();
+      check_counters();
     endtask
 
     // ---------------------------------------------------------------------------
