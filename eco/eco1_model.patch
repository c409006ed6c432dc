diff -ruN a/model/dlmap_model/block.py b/model/dlmap_model/block.py
--- a/model/dlmap_model/block.py
+++ b/model/dlmap_model/block.py
@@ -51,6 +51,7 @@
 FRAME_COUNTS = 0x13
 ZONE_INFO = 0x14
 ZONE_COUNT = 0x15
+ZONE_LIMIT = 0x16
 
 RW_MASKS = {
     CONTROL: 0x1,
@@ -71,8 +72,21 @@
 STATUS_ENCODING = 1 << 4
 STATUS_ASSEMBLING = 1 << 5
 STATUS_LEVELS = STATUS_SWEEPING | STATUS_ENCODING | STATUS_ASSEMBLING
+STATUS_ZONE_LATE = 1 << 6
 STATUS_OVERFLOW = 1 << 7
 
+# ECO 1 of B0 keeps the A1 function and adds ZONE_LIMIT, STATUS.zone_late and ID bit 0
+REVISIONS = ("A0", "A1", "ECO1")
+ID_LOW = {"A0": 0x00, "A1": 0x00, "ECO1": 0x01}
+ZONE_LIMIT_MASK = 0xFFFF
+
+# The model does not replay the crossbar queues, so a zone's total is known only where it has been
+# measured: lanes, permbase and pilot parity of symbol 0 (first_symbol bit 0 from A1 on). The entry
+# is the last zone of the workload run, as ECO 1's RTL reads it at the end of that run.
+ZONE_TOTALS = {
+    (8, 29, 1): 448,
+}
+
 RESET_CORE = 0
 RESET_IFFT = 1
 RESET_REG = 2
@@ -101,8 +115,13 @@
 
 class Block:
     def __init__(self, lanes=8, revision="A0"):
+        if revision not in REVISIONS:
+            raise ValueError(f"unknown revision {revision}")
         self.lanes = lanes
         self.revision = revision
+        self.rw_masks = dict(RW_MASKS)
+        if revision == "ECO1":
+            self.rw_masks[ZONE_LIMIT] = ZONE_LIMIT_MASK
         self.frames = []
         self.listed = []
         self.tone_ready_mode = 0
@@ -115,8 +134,10 @@
     # state
 
     def reset_core(self):
-        self.registers = {address: 0 for address in RW_MASKS}
+        self.registers = {address: 0 for address in self.rw_masks}
         self.status = 0
+        self.late_sure = True
+        self.last_total = 0
         self.accepted = 0
         self.dropped = 0
         self.zone_count = 0
@@ -164,6 +185,7 @@
                     | frame.message.ctx.first_symbol
                 self.zone_count = (self.zone_count + 1) & 0xFFFF
                 self.handoff_cleared = False
+                self.zone_end(frame)
                 self.in_banks = frame
                 moved = True
             if self.in_banks is not None and self.tone_ready_mode != 1:
@@ -171,6 +193,34 @@
                 self.in_banks = None
                 moved = True
 
+    def zone_total(self, frame):
+        parity = zone.pilot_parity(0, frame.message.ctx.first_symbol, self.revision)
+        return ZONE_TOTALS.get((self.lanes, frame.message.ctx.permbase, parity))
+
+    def zone_late(self, total):
+        """Whether a zone of this total sets zone_late, or None where the model cannot tell."""
+        limit = self.registers.get(ZONE_LIMIT, 0)
+        if not limit:
+            return False
+        if total is not None:
+            return total > limit
+        # every total lies between the unstalled sweep and the 16-bit register's top
+        if limit < 3360 // self.lanes:
+            return True
+        if limit == ZONE_LIMIT_MASK:
+            return False
+        return None
+
+    def zone_end(self, frame):
+        self.last_total = self.zone_total(frame)
+        if self.status & STATUS_ZONE_LATE:
+            return
+        late = self.zone_late(self.last_total)
+        if late:
+            self.status |= STATUS_ZONE_LATE
+        elif late is None:
+            self.late_sure = False
+
     def send(self, frame):
         frame.tones = zone.zone_tones(frame.message, frame.pilot_seed, self.revision)
         frame.zone_number = len(self.listed)
@@ -203,7 +253,7 @@
             frame.message.add_descriptor(word)
             if frame.message.unknown != before[1]:
                 self.status |= STATUS_UNKNOWN
-            if frame.message.overflows != before[0] and self.revision == "A1":
+            if frame.message.overflows != before[0] and self.revision != "A0":
                 self.status |= STATUS_OVERFLOW
         if last:
             self.open_frames.pop(0)
@@ -211,12 +261,16 @@
                 self.full_messages.append(frame)
 
     def write(self, address, data):
-        if address in RW_MASKS:
-            self.registers[address] = data & RW_MASKS[address]
+        if address in self.rw_masks:
+            self.registers[address] = data & self.rw_masks[address]
         elif address == STATUS:
             clearable = STATUS_DROPPED | STATUS_TRUNCATED | STATUS_UNKNOWN
-            if self.revision == "A1":
+            if self.revision != "A0":
                 clearable |= STATUS_OVERFLOW
+            if self.revision == "ECO1":
+                clearable |= STATUS_ZONE_LATE
+                if data & STATUS_ZONE_LATE:
+                    self.late_sure = True
             self.status &= ~(data & clearable)
         elif address == HANDOFF_MAX:
             self.handoff_cleared = True
@@ -224,13 +278,15 @@
     def read(self, address):
         """Expected value and the bits that the model can vouch for."""
         if address == ID:
-            return 0xD1600000 | (self.lanes << 8), 0xFFFFFFFF
-        if address in RW_MASKS:
+            return 0xD1600000 | (self.lanes << 8) | ID_LOW[self.revision], 0xFFFFFFFF
+        if address in self.rw_masks:
             return self.registers[address], 0xFFFFFFFF
         if address == STATUS:
             # The levels are known only while a frame waits for descriptors
             # (assembling) and after a wait for idle with no strobe since.
             sure = 0xFFFFFFFF & ~STATUS_LEVELS
+            if not self.late_sure:
+                sure &= ~STATUS_ZONE_LATE
             value = self.status
             if self.quiet:
                 sure |= STATUS_LEVELS
@@ -240,6 +296,9 @@
             return value, sure
         if address == HANDOFF_MAX:
             return 0, 0xFFFFFFFF if self.handoff_cleared else 0
+        if address == ZONE_TOTAL_CYCLES and self.revision == "ECO1" and self.count_sure \
+                and self.last_total is not None:
+            return self.last_total, 0xFFFFFFFF
         if address in (ZONE_CYCLES, ZONE_TOTAL_CYCLES):
             return 0, 0 if self.zone_count else 0xFFFFFFFF
         if address == FRAME_COUNTS:
@@ -290,6 +349,8 @@
             self.handoff_cleared = not marked
             if marked:
                 self.count_sure = False
+                if not self.status & STATUS_ZONE_LATE and self.zone_late(None) is not False:
+                    self.late_sure = False
         else:
             self.reset_core()
             self.count_sure = True
diff -ruN a/model/dlmap_model/pusc.py b/model/dlmap_model/pusc.py
--- a/model/dlmap_model/pusc.py
+++ b/model/dlmap_model/pusc.py
@@ -42,7 +42,11 @@
     return FIRST_USED + CLUSTER_WIDTH * physical_cluster + offset + (1 if physical_cluster >= 30 else 0)
 
 
-def physical_cluster(logical_cluster, permbase):
+def physical_cluster(logical_cluster, permbase, revision="A0"):
+    # the block's zone is the first DL zone, which the standard renumbers without the offset of
+    # 13*DL_PermBase. A0, A1 and B0 still subtract it
+    if revision == "ECO1":
+        return RENUMBERING_INVERSE[logical_cluster]
     return (RENUMBERING_INVERSE[logical_cluster] - 13 * permbase) % CLUSTERS
 
 
@@ -53,7 +57,7 @@
     raise ValueError(f"subchannel {subchannel} out of range")
 
 
-def data_subcarrier(subchannel, k, permbase, pilot_odd):
+def data_subcarrier(subchannel, k, permbase, pilot_odd, revision="A0"):
     first, nsub, first_cluster = major_group(subchannel)
     u = subchannel - first
     base = PERMUTATION_BASE6 if nsub == 6 else PERMUTATION_BASE4
@@ -62,7 +66,7 @@
     d = nsub * nk + (ps + permbase) % nsub
     logical = first_cluster + d // 12
     offset = data_offsets(pilot_odd)[d % 12]
-    return cluster_subcarrier(physical_cluster(logical, permbase), offset)
+    return cluster_subcarrier(physical_cluster(logical, permbase, revision), offset)
 
 
 def pilot_subcarriers(pilot_odd):
diff -ruN a/model/dlmap_model/zone.py b/model/dlmap_model/zone.py
--- a/model/dlmap_model/zone.py
+++ b/model/dlmap_model/zone.py
@@ -59,7 +59,7 @@
 
 
 def pilot_parity(symbol, first_symbol, revision):
-    if revision == "A1":
+    if revision != "A0":
         return (first_symbol + symbol) % 2
     return symbol % 2
 
@@ -76,7 +76,7 @@
         for q in range(720):
             s, k = divmod(q, 24)
             slot = 30 * (t // 2) + s
-            subcarrier = pusc.data_subcarrier(s, k, ctx.permbase, pilot_odd)
+            subcarrier = pusc.data_subcarrier(s, k, ctx.permbase, pilot_odd, revision)
             bits = zone.slots[slot]
             if bits is None:
                 issued.append((t, subcarrier, 0, False))
@@ -97,14 +97,14 @@
     return stream
 
 
-def issue_order(permbase, pilot_odd_of_symbol):
+def issue_order(permbase, pilot_odd_of_symbol, revision="A0"):
     order = []
     for t in range(SYMBOLS):
         pilot_odd = pilot_odd_of_symbol[t]
         pilots = pusc.pilot_subcarriers(pilot_odd)
         for q in range(840):
             if q < 720:
-                order.append((t, pusc.data_subcarrier(q // 24, q % 24, permbase, pilot_odd), True))
+                order.append((t, pusc.data_subcarrier(q // 24, q % 24, permbase, pilot_odd, revision), True))
             else:
                 order.append((t, pilots[q - 720], False))
     return order
diff -ruN a/model/gen_cases_eco1.py b/model/gen_cases_eco1.py
--- a/model/gen_cases_eco1.py
+++ b/model/gen_cases_eco1.py
@@ -0,0 +1,173 @@
+#!/usr/bin/env python3
+"""Writes the top-level runs at ECO 1 of revision B0: the runs of gen_cases_a1.py and the ECO 1 runs."""
+
+import argparse
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+import gen_cases  # noqa: E402
+import gen_cases_a1  # noqa: E402
+from dlmap_model import block, mac  # noqa: E402
+from dlmap_model.block import (  # noqa: E402
+    CONTROL, FRAME_CTX, ID, PILOT_SEED, STATUS, ZONE_COUNT, ZONE_INFO, ZONE_LIMIT, ZONE_TOTAL_CYCLES,
+)
+from gen_cases import CODE_GAP, Run  # noqa: E402
+
+REVISION = "ECO1"
+
+# the last zone of the workload run, 448 core cycles from its first issue group to its last. The figure
+# is ZONE_TOTAL_CYCLES of ECO 1's RTL at the end of run workload, with the clusters renumbered
+# without the offset of DL_PermBase
+TIMED_ZONE = dict(dl=0, ul=0, dlmap_ctc=1, dlmap_rep=2, cb_ctc=0, cb_rep=3, cb_qam16=0, cb_boost=7, permbase=29,
+                  first_symbol=15)
+TIMED_TOTAL = 448
+
+LATE = block.STATUS_ZONE_LATE
+
+
+def timed_zone(run):
+    run.frame(**TIMED_ZONE)
+    run.wait_sent(0)
+    run.wait_idle()
+    run.read(STATUS)
+    run.read(ZONE_TOTAL_CYCLES)
+
+
+def eco1_limits(lanes):
+    run = Run(31)
+    run.setup()
+    run.read(ID)
+    run.read(ZONE_LIMIT)
+    run.read(STATUS)
+
+    # the same zone against limits below, at and above its total
+    for limit in (0, TIMED_TOTAL - 1, TIMED_TOTAL, 0xFFFF):
+        run.write(ZONE_LIMIT, limit)
+        run.read(ZONE_LIMIT)
+        timed_zone(run)
+        if limit == TIMED_TOTAL - 1:
+            run.write(STATUS, 0)
+            run.read(STATUS)
+            run.write(STATUS, 0xFFFFFFFF & ~LATE)
+            run.read(STATUS)
+            run.write(STATUS, LATE)
+            run.read(STATUS)
+            run.write(STATUS, LATE)
+            run.read(STATUS)
+
+    # bits 31:16 are not stored
+    run.write(ZONE_LIMIT, 0xFFFFFFFF)
+    run.read(ZONE_LIMIT)
+    run.write(ZONE_LIMIT, 0xFFFF0000 | (TIMED_TOTAL - 1))
+    run.read(ZONE_LIMIT)
+
+    # set while tone_ready holds the zone in the banks
+    run.tone_ready(1)
+    run.frame(**TIMED_ZONE)
+    run.idle(CODE_GAP)
+    run.read(STATUS)
+    run.read(ZONE_COUNT)
+    run.read(ZONE_TOTAL_CYCLES)
+    run.tone_ready(0)
+    run.wait_sent(0)
+    run.wait_idle()
+
+    # a zone within the limit leaves the flag set, and so does a limit of 0
+    run.write(ZONE_LIMIT, TIMED_TOTAL)
+    timed_zone(run)
+    run.write(ZONE_LIMIT, 0x00010000)
+    run.read(ZONE_LIMIT)
+    timed_zone(run)
+    run.write(STATUS, LATE)
+    run.read(STATUS)
+    run.read(ID)
+    run.finish()
+    return run
+
+
+def eco1_resets(lanes):
+    run = Run(32)
+    run.setup()
+    run.write(ZONE_LIMIT, TIMED_TOTAL - 1)
+    timed_zone(run)
+
+    # register and IFFT resets leave the limit and the flag
+    run.reset(block.RESET_REG)
+    run.read(ZONE_LIMIT)
+    run.read(STATUS)
+    run.reset(block.RESET_IFFT)
+    run.idle(200)
+    run.read(ZONE_LIMIT)
+    run.read(STATUS)
+    run.read(ZONE_TOTAL_CYCLES)
+
+    # a core reset clears both
+    run.reset(block.RESET_CORE)
+    run.idle(200)
+    run.read(ZONE_LIMIT)
+    run.read(STATUS)
+    run.read(ZONE_TOTAL_CYCLES)
+    run.read(ID)
+
+    # the reset value sets nothing, a limit written afterwards applies
+    run.setup()
+    timed_zone(run)
+    run.write(ZONE_LIMIT, TIMED_TOTAL - 1)
+    timed_zone(run)
+    run.finish()
+    return run
+
+
+def eco1_renumbering(lanes):
+    run = Run(33)
+    run.write(CONTROL, 1)
+    run.write(PILOT_SEED, 0)
+    run.write(FRAME_CTX, mac.FrameContext(permbase=30).register_value())
+    run.add(block.FRAME_STROBE)
+    run.descriptors([run.dl_ie() for _ in range(2)] + [run.ul_ie() for _ in range(2)])
+    run.wait_sent(0)
+    run.read(ZONE_INFO)
+    run.read(ZONE_COUNT)
+    run.finish()
+    return run
+
+
+RUNS = dict(gen_cases_a1.RUNS)
+RUNS.update({
+    "eco1_limits": eco1_limits,
+    "eco1_resets": eco1_resets,
+    "eco1_renumbering": eco1_renumbering,
+})
+
+
+def build(name, lanes=gen_cases.LANES):
+    run = RUNS[name](lanes)
+    return block.run(run.events, lanes, REVISION)
+
+
+def write_run(name, directory, lanes=gen_cases.LANES):
+    events, model = build(name, lanes)
+    directory.mkdir(parents=True, exist_ok=True)
+    lines = [f"{(op << 24) | (arg & 0xFFFFFF):08x} {high:08x} {low:08x}" for op, arg, high, low in events]
+    (directory / "events.hex").write_text("\n".join(lines) + "\n")
+    tones = [tone for frame in model.listed for tone in frame.tones]
+    (directory / "tones.hex").write_text("".join(f"{tone:04x}\n" for tone in tones))
+    return events, model
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("runs", nargs="*", default=list(RUNS))
+    parser.add_argument("--out", type=Path, required=True)
+    parser.add_argument("--lanes", type=int, default=gen_cases.LANES, choices=(4, 6, 8))
+    args = parser.parse_args()
+    for name in args.runs:
+        events, model = write_run(name, args.out / name, args.lanes)
+        marked = sum(1 for frame in model.listed if frame.at_risk)
+        print(f"{name}: {len(events)} events, {len(model.listed)} zones, {marked} may be lost")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/tests/test_descriptor_link.py b/model/tests/test_descriptor_link.py
--- a/model/tests/test_descriptor_link.py
+++ b/model/tests/test_descriptor_link.py
@@ -0,0 +1,47 @@
+from dlmap_model import block, mac
+
+DL_IE = (1 << 62) | 0x1
+UL_IE = (2 << 62) | 0x2
+RESERVED = (3 << 62) | 0x3
+
+
+def word(value, last=False):
+    return (block.DESCRIPTOR, int(last), value >> 32, value & 0xFFFFFFFF)
+
+
+def strobe(permbase):
+    return [(block.REG_WRITE, block.FRAME_CTX, 0, mac.FrameContext(permbase=permbase).register_value()),
+            (block.FRAME_STROBE, 0, 0, 0)]
+
+
+def frames(events):
+    """(permbase, DL-MAP IEs, UL-MAP IEs) of every zone, and STATUS after the run."""
+    events = [(block.REG_WRITE, block.CONTROL, 0, 1)] + events
+    events += [(block.WAIT_SENT, 0, 0, 0), (block.WAIT_IDLE, 0, 0, 0), (block.REG_READ, block.STATUS, 0xFFFFFFFF, 0)]
+    out, model = block.run(events, 8, "ECO1")
+    zones = [(frame.message.ctx.permbase, frame.message.dl_ies, frame.message.ul_ies) for frame in model.listed]
+    return zones, out[-1][3]
+
+
+def test_words_after_an_ignored_strobe_are_discarded():
+    events = [(block.REG_WRITE, block.CONTROL, 0, 0)] + strobe(1) + [word(DL_IE), word(RESERVED), word(UL_IE, True)]
+    events += [(block.REG_WRITE, block.CONTROL, 0, 1)] + strobe(2) + [word(UL_IE, True)]
+    assert frames(events) == ([(2, [], [0x2])], 0)
+
+
+def test_stray_words_between_frames_are_discarded():
+    events = strobe(1) + [word(DL_IE, True)] + [word(UL_IE), word(RESERVED), word(DL_IE, True)]
+    events += strobe(2) + [word(UL_IE, True)]
+    assert frames(events) == ([(1, [0x1], []), (2, [], [0x2])], 0)
+
+
+def test_word_ahead_of_its_strobe_is_discarded():
+    events = [word(DL_IE, True)] + strobe(3) + [word(UL_IE, True)]
+    assert frames(events) == ([(3, [], [0x2])], 0)
+
+
+def test_word_with_its_strobe_joins_the_oldest_open_frame():
+    # a word played after a strobe stands for one that moves in the strobe's cycle or later
+    assert frames(strobe(4) + [word(DL_IE, True)]) == ([(4, [0x1], [])], 0)
+    events = strobe(5) + [word(DL_IE)] + strobe(6) + [word(UL_IE, True), word(DL_IE, True)]
+    assert frames(events) == ([(5, [0x1], [0x2]), (6, [0x1], [])], 0)
diff -ruN a/model/tests/test_gen_cases_eco1.py b/model/tests/test_gen_cases_eco1.py
--- a/model/tests/test_gen_cases_eco1.py
+++ b/model/tests/test_gen_cases_eco1.py
@@ -0,0 +1,92 @@
+import filecmp
+
+import gen_cases
+import gen_cases_a1
+import gen_cases_eco1
+from dlmap_model import block
+
+
+def register_reads(events, address):
+    return [event for event in events if event[0] == block.REG_READ and event[1] & 0xFF == address]
+
+
+def test_earlier_runs_differ_from_a1_in_id_zone_limit_and_clusters_alone():
+    for name in gen_cases_a1.RUNS:
+        events_a1, model_a1 = gen_cases_a1.build(name)
+        events_eco1, model_eco1 = gen_cases_eco1.build(name)
+        assert len(model_a1.listed) == len(model_eco1.listed)
+        for x, y in zip(model_a1.listed, model_eco1.listed):
+            assert x.message.ctx == y.message.ctx
+            assert (x.tones == y.tones) == (x.message.ctx.permbase == 0), f"{name} zone {x.zone_number}"
+        assert len(events_a1) == len(events_eco1)
+        for x, y in zip(events_a1, events_eco1):
+            if x == y:
+                continue
+            assert x[:3] == y[:3] and x[0] == block.REG_READ
+            if x[1] & 0xFF == block.ID:
+                assert x[3] ^ y[3] == 0x01
+            else:
+                assert x[1] & 0xFF == block.ZONE_LIMIT and (x[3], y[3]) == (0, 0xFFFF)
+
+
+def test_limits_run_sets_the_flag_for_447_alone():
+    events, _ = gen_cases_eco1.build("eco1_limits")
+    limits = [event[3] for event in events if event[0] == block.REG_WRITE and event[1] == block.ZONE_LIMIT]
+    assert limits[:4] == [0, 447, 448, 0xFFFF]
+    status = [event[3] & block.STATUS_ZONE_LATE for event in register_reads(events, block.STATUS)]
+    # after the zones at 0, 447, 448 and 0xFFFF, with the clear sequence after 447
+    assert status[:9] == [0, 0, 0x40, 0x40, 0x40, 0, 0, 0, 0]
+    assert all(event[2] & block.STATUS_ZONE_LATE for event in register_reads(events, block.STATUS))
+    totals = register_reads(events, block.ZONE_TOTAL_CYCLES)
+    assert totals and all(event[2:] == (0xFFFFFFFF, 448) for event in totals)
+
+
+def test_resets_run_clears_on_the_core_reset_alone():
+    events, _ = gen_cases_eco1.build("eco1_resets")
+    ops = [event[0] for event in events]
+    resets = [i for i, op in enumerate(ops) if op == block.RESET]
+    assert [events[i][1] & 3 for i in resets] == [block.RESET_REG, block.RESET_IFFT, block.RESET_CORE]
+    after = [[event for event in register_reads(events[i:], block.ZONE_LIMIT)][0][3] for i in resets]
+    assert after == [447, 447, 0]
+    flags = [[event for event in register_reads(events[i:], block.STATUS)][0][3] for i in resets]
+    assert flags == [0x40, 0x40, 0]
+
+
+def test_renumbering_run():
+    events, model = gen_cases_eco1.build("eco1_renumbering")
+    writes = [(event[1], event[3]) for event in events if event[0] == block.REG_WRITE]
+    assert writes == [(block.CONTROL, 1), (block.PILOT_SEED, 0), (block.FRAME_CTX, 0x00007800)]
+    assert [event[0] for event in events].count(block.FRAME_STROBE) == 1
+    words = [event for event in events if event[0] == block.DESCRIPTOR]
+    assert [event[2] >> 30 for event in words] == [1, 1, 2, 2]
+    assert [event[1] for event in words] == [0, 0, 0, 1]
+    assert not [event for event in events if event[0] == block.TONE_READY and event[1]]
+    assert [(frame.message.ctx.permbase, frame.message.ctx.first_symbol) for frame in model.listed] == [(30, 0)]
+
+    # 13*30 mod 60 is 30, so the released revisions move every data cluster by half the band
+    _, model_a1 = block.run(events, 8, "A1")
+    assert model_a1.listed[0].tones != model.listed[0].tones
+
+
+def test_generator_is_repeatable(tmp_path):
+    for name in ("eco1_limits", "eco1_resets", "eco1_renumbering", "regaccess", "a1_flag"):
+        for copy in ("first", "second"):
+            gen_cases_eco1.write_run(name, tmp_path / copy / name)
+        for leaf in ("events.hex", "tones.hex"):
+            assert filecmp.cmp(tmp_path / "first" / name / leaf, tmp_path / "second" / name / leaf, shallow=False)
+
+
+def test_main_runs_keep_their_stimulus():
+    for name in gen_cases.RUNS:
+        events_a0, _ = gen_cases.build(name)
+        events_eco1, _ = gen_cases_eco1.build(name)
+        assert [event[:2] for event in events_a0] == [event[:2] for event in events_eco1]
+
+
+def test_tree_cases_are_current(tmp_path):
+    cases = gen_cases.CASES
+    for name in gen_cases_eco1.RUNS:
+        gen_cases_eco1.write_run(name, tmp_path / name)
+        for leaf in ("events.hex", "tones.hex"):
+            assert (cases / name / leaf).is_file(), f"{cases / name / leaf} is missing"
+            assert filecmp.cmp(tmp_path / name / leaf, cases / name / leaf, shallow=False), f"{name}/{leaf} differs"
diff -ruN a/model/tests/test_pusc.py b/model/tests/test_pusc.py
--- a/model/tests/test_pusc.py
+++ b/model/tests/test_pusc.py
@@ -10,13 +10,14 @@
 
 
 def test_every_used_subcarrier_once():
-    for permbase in range(32):
-        for pilot_odd in (0, 1):
-            data = [pusc.data_subcarrier(s, k, permbase, pilot_odd) for s in range(30) for k in range(24)]
-            pilots = pusc.pilot_subcarriers(pilot_odd)
-            assert len(set(data)) == 720
-            assert len(pilots) == 120
-            assert set(data) | set(pilots) == USED
+    for revision in ("A0", "ECO1"):
+        for permbase in range(32):
+            for pilot_odd in (0, 1):
+                data = [pusc.data_subcarrier(s, k, permbase, pilot_odd, revision) for s in range(30) for k in range(24)]
+                pilots = pusc.pilot_subcarriers(pilot_odd)
+                assert len(set(data)) == 720
+                assert len(pilots) == 120
+                assert set(data) | set(pilots) == USED
 
 
 def test_data_subcarrier_by_hand():
@@ -27,6 +28,48 @@
     # d = 4*15 + (3 + 1) mod 4 = 60, logical cluster 17, data subcarrier 0
     # physical cluster (RenumberingInverse[17] - 13) mod 60 = 23
     assert pusc.data_subcarrier(7, 2, 1, 1) == 92 + 14 * 23 + 1
+    # ECO 1 takes RenumberingInverse[17] = 36 alone, the upper half of the band
+    assert pusc.data_subcarrier(7, 2, 1, 1, "ECO1") == 92 + 14 * 36 + 1 + 1
+    assert pusc.data_subcarrier(0, 0, 0, 0, "ECO1") == pusc.data_subcarrier(0, 0, 0, 0)
+
+
+# IEEE Std 802.16e-2005, section 8.4.6.1.2.1: DL PUSC renumbering sequence of the 1,024-point FFT, entry n
+# being the logical cluster of physical cluster n
+STANDARD_RENUMBERING = (
+    6, 48, 37, 21, 31, 40, 42, 56, 32, 47, 30, 33, 54, 18, 10, 15, 50, 51, 58, 46,
+    23, 45, 16, 57, 39, 35, 7, 55, 25, 59, 53, 11, 22, 38, 28, 19, 17, 3, 27, 12,
+    29, 26, 5, 41, 49, 44, 9, 8, 1, 13, 36, 14, 43, 2, 20, 24, 52, 4, 34, 0,
+)
+
+
+def test_first_zone_clusters_follow_the_standard():
+    # first DL zone: LogicalCluster = RenumberingSequence(PhysicalCluster) for every DL_PermBase
+    for permbase in range(32):
+        for physical in range(60):
+            assert pusc.physical_cluster(STANDARD_RENUMBERING[physical], permbase, "ECO1") == physical
+
+
+def test_released_clusters_keep_the_offset():
+    # A0, A1 and B0 renumber as the standard does outside the first DL zone
+    for revision in ("A0", "A1"):
+        for permbase in range(32):
+            for physical in range(60):
+                logical = STANDARD_RENUMBERING[(physical + 13 * permbase) % 60]
+                assert pusc.physical_cluster(logical, permbase, revision) == physical
+
+
+def test_data_tones_sit_in_the_renumbered_cluster():
+    # the cluster that carries each data tone renumbers to a logical cluster of its subchannel's major group
+    groups = [(0, 6, 0, 12), (6, 4, 12, 8), (10, 6, 20, 12), (16, 4, 32, 8), (20, 6, 40, 12), (26, 4, 52, 8)]
+    for permbase in (0, 1, 13, 30, 31):
+        for pilot_odd in (0, 1):
+            for first, count, first_cluster, clusters in groups:
+                for subchannel in range(first, first + count):
+                    for k in range(24):
+                        subcarrier = pusc.data_subcarrier(subchannel, k, permbase, pilot_odd, "ECO1")
+                        position = subcarrier - 92 - (1 if subcarrier > 512 else 0)
+                        logical = STANDARD_RENUMBERING[position // 14]
+                        assert first_cluster <= logical < first_cluster + clusters
 
 
 def test_pilot_positions():
diff -ruN a/model/tests/test_zone_limit.py b/model/tests/test_zone_limit.py
--- a/model/tests/test_zone_limit.py
+++ b/model/tests/test_zone_limit.py
@@ -0,0 +1,81 @@
+import pytest
+
+from dlmap_model import block, mac
+
+TIMED = mac.FrameContext(permbase=29, first_symbol=15)
+
+
+def frame_events(ctx, words=(0,)):
+    events = [(block.REG_WRITE, block.FRAME_CTX, 0, ctx.register_value()), (block.FRAME_STROBE, 0, 0, 0)]
+    for i, word in enumerate(words):
+        events.append((block.DESCRIPTOR, int(i == len(words) - 1), word >> 32, word & 0xFFFFFFFF))
+    return events + [(block.WAIT_SENT, 0, 0, 0), (block.WAIT_IDLE, 0, 0, 0)]
+
+
+def read(address):
+    return (block.REG_READ, address, 0xFFFFFFFF, 0)
+
+
+def write(address, data):
+    return (block.REG_WRITE, address, 0, data)
+
+
+def reads(events, revision="ECO1"):
+    out, _ = block.run(events, 8, revision)
+    return [(event[2], event[3]) for event in out if event[0] == block.REG_READ]
+
+
+def late_after(limit, ctx=TIMED):
+    events = [write(block.CONTROL, 1), write(block.ZONE_LIMIT, limit)] + frame_events(ctx) + [read(block.STATUS)]
+    mask, value = reads(events)[-1]
+    return bool(mask & block.STATUS_ZONE_LATE), bool(value & block.STATUS_ZONE_LATE)
+
+
+@pytest.mark.parametrize("limit, late", [(0, False), (447, True), (448, False), (0xFFFF, False), (1, True)])
+def test_flag_against_the_measured_total(limit, late):
+    assert late_after(limit) == (True, late)
+
+
+def test_flag_unknown_for_a_zone_of_unknown_total():
+    other = mac.FrameContext(permbase=3, first_symbol=2)
+    assert late_after(447, other) == (False, False)
+    assert late_after(419, other) == (True, True)
+    assert late_after(0xFFFF, other) == (True, False)
+    assert late_after(0, other) == (True, False)
+
+
+def test_limit_register_and_id():
+    events = [read(block.ID), read(block.ZONE_LIMIT), write(block.ZONE_LIMIT, 0xFFFFFFFF), read(block.ZONE_LIMIT),
+              write(block.ZONE_LIMIT, 0x00010000), read(block.ZONE_LIMIT)]
+    assert [value for _, value in reads(events)] == [0xD1600801, 0, 0xFFFF, 0]
+    assert [value for _, value in reads(events, "A1")] == [0xD1600800, 0, 0, 0]
+
+
+def test_flag_is_sticky_and_cleared_by_writing_one():
+    events = [write(block.CONTROL, 1), write(block.ZONE_LIMIT, 447)] + frame_events(TIMED)
+    events += [write(block.ZONE_LIMIT, 0)] + frame_events(TIMED) + [read(block.STATUS)]
+    events += [write(block.STATUS, 0xFFFFFFBF), read(block.STATUS), write(block.STATUS, 0x40), read(block.STATUS)]
+    assert [value for _, value in reads(events)] == [0x40, 0x40, 0]
+    assert [value for _, value in reads(events, "A1")] == [0, 0, 0]
+
+
+def test_core_reset_alone_clears_limit_and_flag():
+    start = [write(block.CONTROL, 1), write(block.ZONE_LIMIT, 447)] + frame_events(TIMED)
+    after = [read(block.ZONE_LIMIT), read(block.STATUS), read(block.ZONE_TOTAL_CYCLES)]
+    expected = {block.RESET_CORE: [0, 0, 0], block.RESET_IFFT: [447, 0x40, 448], block.RESET_REG: [447, 0x40, 448]}
+    for which, values in expected.items():
+        events = start + [(block.RESET, which, 0, 80000)] + after
+        assert [value for _, value in reads(events)] == values
+
+
+def test_ifft_reset_in_flight_leaves_the_flag_unknown():
+    events = [write(block.CONTROL, 1), write(block.ZONE_LIMIT, 447), (block.TONE_READY, 1, 0, 0)]
+    events += frame_events(TIMED)[:-2] + [(block.IDLE, 8000, 0, 0)]
+    events += frame_events(mac.FrameContext(permbase=4))[:-2] + [(block.IDLE, 8000, 0, 0)]
+    events += [(block.RESET, block.RESET_IFFT, 0, 44640), (block.TONE_READY, 0, 0, 0), read(block.STATUS)]
+    mask, value = reads(events)[-1]
+    assert mask & block.STATUS_ZONE_LATE and value & block.STATUS_ZONE_LATE
+
+    events[1] = write(block.ZONE_LIMIT, 500)
+    mask, _ = reads(events)[-1]
+    assert not mask & block.STATUS_ZONE_LATE
