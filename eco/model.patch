--- /dev/null
+++ b/model/gen_cases_a1.py
@@ -0,0 +1,194 @@
+#!/usr/bin/env python3
+"""Writes the top-level runs at revision A1: the twelve of gen_cases.py and the A1 runs."""
+
+import argparse
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+import gen_cases  # noqa: E402
+from dlmap_model import block, mac  # noqa: E402
+from dlmap_model.block import CONTROL, FRAME_COUNTS, FRAME_CTX, PILOT_SEED, STATUS, ZONE_INFO  # noqa: E402
+from gen_cases import CODE_GAP, Run  # noqa: E402
+
+REVISION = "A1"
+
+# largest frame that fits: 215 DL-MAP IEs (991 bytes) and 243 UL-MAP IEs (990 bytes)
+DL_IES_MAX = 215
+UL_IES_MAX = 243
+
+RESERVED_WORD = (3 << 62) | 0x55
+
+
+def parity_frames(run, symbols):
+    """One frame for each first symbol. FRAME_CTX takes the other parity right after each
+    strobe, so a zone is right only with the first_symbol latched at its strobe."""
+    run.setup()
+    for i, first_symbol in enumerate(symbols):
+        if i == 2:
+            run.tone_ready(2)
+        if i == 4:
+            run.wait_sent(0)
+            run.wait_idle()
+            run.write(PILOT_SEED, 0x5A)
+            run.tone_ready(0)
+        if i:
+            run.wait_sent(1)
+        run.frame(dl=2 + i, ul=3 + 2 * i, dlmap_ctc=i % 2, dlmap_rep=i % 3, cb_ctc=(i // 2) % 2,
+                  cb_rep=(i + 1) % 4, cb_qam16=i % 2, cb_boost=(3 * i) % 8,
+                  permbase=run.rng.randrange(32), first_symbol=first_symbol)
+        other = mac.FrameContext(permbase=run.rng.randrange(32), first_symbol=first_symbol ^ 1)
+        run.write(FRAME_CTX, other.register_value())
+    run.wait_sent(0)
+    run.read(ZONE_INFO)
+    run.finish()
+    return run
+
+
+def a1_parity_odd(lanes):
+    return parity_frames(Run(21), (1, 3, 255, 7, 129, 5))
+
+
+def a1_parity_even(lanes):
+    return parity_frames(Run(22), (0, 2, 254, 6, 128, 4))
+
+
+def settled_status(run):
+    run.wait_sent(0)
+    run.wait_idle()
+    run.read(STATUS)
+
+
+def a1_flag(lanes):
+    run = Run(23)
+    run.setup()
+    run.read(STATUS)
+
+    # both maps full, no overflow
+    run.frame(dl=DL_IES_MAX, ul=UL_IES_MAX, cb_qam16=1, permbase=3, first_symbol=2)
+    settled_status(run)
+    run.write(STATUS, 0x7)
+
+    # set by a UL-MAP IE, read while the frame is still open
+    run.write(FRAME_CTX, mac.FrameContext(permbase=5, first_symbol=4).register_value())
+    run.add(block.FRAME_STROBE)
+    run.descriptors([run.dl_ie() for _ in range(3)] + [run.ul_ie() for _ in range(UL_IES_MAX + 2)], last=False)
+    run.idle(300)
+    run.read(STATUS)
+    run.descriptors([0])
+    settled_status(run)
+
+    # writes of zero leave it, a write of one clears it
+    run.write(STATUS, 0)
+    run.read(STATUS)
+    run.write(STATUS, 0x7F)
+    run.read(STATUS)
+    run.write(STATUS, 0xFFFFFF7F)
+    run.read(STATUS)
+    run.write(STATUS, 0x80)
+    run.read(STATUS)
+
+    # set by a DL-MAP IE, cleared alone beside desc_unknown
+    run.frame(dl=DL_IES_MAX + 6, ul=4, extra=[RESERVED_WORD], dlmap_rep=1, permbase=9, first_symbol=6)
+    settled_status(run)
+    run.write(STATUS, 0x80)
+    run.read(STATUS)
+    run.write(STATUS, 0x80)
+    run.read(STATUS)
+    run.write(STATUS, 0x7)
+    run.read(STATUS)
+
+    # a dropped frame's descriptors set nothing
+    run.tone_ready(1)
+    for i in range(6):
+        run.frame(dl=1, ul=1 + i, permbase=10 + i, first_symbol=8 + 2 * i)
+        run.idle(CODE_GAP)
+    run.frame(dl=DL_IES_MAX + 2, ul=1, permbase=16, first_symbol=20)
+    run.idle(CODE_GAP)
+    run.read(STATUS, 0x80)
+    run.read(FRAME_COUNTS)
+    run.tone_ready(0)
+    settled_status(run)
+    run.write(STATUS, 0xFF)
+    run.read(STATUS)
+
+    # nor do words with no frame open
+    run.descriptors([run.dl_ie() for _ in range(DL_IES_MAX + 2)])
+    settled_status(run)
+
+    # the next frame sets it again
+    run.frame(dl=DL_IES_MAX + 1, ul=2, permbase=17, first_symbol=22)
+    settled_status(run)
+    run.finish()
+    return run
+
+
+def a1_flag_resets(lanes):
+    run = Run(24)
+    run.setup()
+    run.frame(dl=DL_IES_MAX + 1, ul=2, permbase=1, first_symbol=2)
+    settled_status(run)
+
+    # register and IFFT resets leave the flag
+    run.reset(block.RESET_REG)
+    run.read(STATUS)
+    run.frame(dl=2, ul=3, cb_qam16=1, permbase=2, first_symbol=4)
+    run.idle(2500)
+    run.reset(block.RESET_IFFT)
+    run.idle(200)
+    run.read(STATUS)
+    settled_status(run)
+
+    # a core reset clears it
+    run.reset(block.RESET_CORE)
+    run.idle(200)
+    run.read(STATUS)
+    run.read(CONTROL)
+
+    # and it sets again afterwards
+    run.setup()
+    run.frame(dl=2, ul=UL_IES_MAX + 3, permbase=4, first_symbol=6)
+    settled_status(run)
+    run.finish()
+    return run
+
+
+RUNS = dict(gen_cases.RUNS)
+RUNS.update({
+    "a1_parity_odd": a1_parity_odd,
+    "a1_parity_even": a1_parity_even,
+    "a1_flag": a1_flag,
+    "a1_flag_resets": a1_flag_resets,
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
--- /dev/null
+++ b/model/tests/test_gen_cases_a1.py
@@ -0,0 +1,36 @@
+import gen_cases
+import gen_cases_a1
+from dlmap_model import block
+
+
+def both_revisions(name):
+    a0 = block.run(gen_cases_a1.RUNS[name](gen_cases.LANES).events, gen_cases.LANES, "A0")
+    a1 = block.run(gen_cases_a1.RUNS[name](gen_cases.LANES).events, gen_cases.LANES, "A1")
+    return a0, a1
+
+
+def test_parity_runs_split_by_first_symbol():
+    (_, odd_a0), (_, odd_a1) = both_revisions("a1_parity_odd")
+    assert odd_a1.listed and all(frame.message.ctx.first_symbol % 2 for frame in odd_a1.listed)
+    assert all(x.tones != y.tones for x, y in zip(odd_a0.listed, odd_a1.listed))
+
+    (_, even_a0), (_, even_a1) = both_revisions("a1_parity_even")
+    assert even_a1.listed and not any(frame.message.ctx.first_symbol % 2 for frame in even_a1.listed)
+    assert [x.tones for x in even_a0.listed] == [y.tones for y in even_a1.listed]
+
+
+def test_flag_runs_differ_from_a0_in_status_bit_7_alone():
+    for name in ("a1_flag", "a1_flag_resets"):
+        (events_a0, model_a0), (events_a1, model_a1) = both_revisions(name)
+        assert [x.tones for x in model_a0.listed] == [y.tones for y in model_a1.listed]
+        differing = [(x, y) for x, y in zip(events_a0, events_a1) if x != y]
+        assert len(events_a0) == len(events_a1) and len(differing) >= 4
+        for x, y in differing:
+            assert x[:3] == y[:3] and x[1] == block.STATUS and x[3] ^ y[3] == block.STATUS_OVERFLOW
+
+
+def test_main_runs_keep_their_stimulus():
+    for name in gen_cases.RUNS:
+        events_a0, _ = gen_cases.build(name)
+        events_a1, _ = gen_cases_a1.build(name)
+        assert [event[:2] for event in events_a0] == [event[:2] for event in events_a1]
