--- a/model/ssl_model.py
+++ b/model/ssl_model.py
@@ -372,10 +372,50 @@
 
 # registers and TDM
 
+HOP_DONE = 0x0001
+VAD = 0x0002
+FRESH = 0x0004
+BUSY = 0x0008
+VOICE_DONE = 0x0010
+
+IRQ_EN = 0x0008
+IRQ_VOICE = 0x0080
+CTRL_RESET = 0x0020
+CTRL_BITS = 0x00FF
+
+
+class Interrupt:
+    # report flags and irq, one step a clk_in cycle; cleared holds the STATUS bits written with 1 in the step
+    # irq is loaded from the flags and CTRL that the step leaves, so a report, a clear or a CTRL write shows on it
+    # in the same step
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.control = CTRL_RESET
+        self.hop_done = False
+        self.voice_done = False
+        self.irq = False
+
+    def step(self, report=False, fire=False, cleared=0, ctrl_write=None):
+        if ctrl_write is not None:
+            self.control = ctrl_write & CTRL_BITS
+
+        # a set wins over a host clear in the same step
+        self.hop_done = report or (self.hop_done and not cleared & HOP_DONE)
+        self.voice_done = (report and fire) or (self.voice_done and not cleared & VOICE_DONE)
+        source = self.voice_done if self.control & IRQ_VOICE else self.hop_done
+        self.irq = bool(self.control & IRQ_EN) and source
+        return self.irq
+
+    def status(self):
+        return (HOP_DONE if self.hop_done else 0) | (VOICE_DONE if self.voice_done else 0)
+
+
 def register_view(result):
-    # STATUS as read right after the report, HOP_DONE set and not yet cleared
+    # STATUS as read right after the report, HOP_DONE and VOICE_DONE set and not yet cleared
     view = {
-        0x02: 0x0003 if result["fire"] else 0x0001,
+        0x02: HOP_DONE | VAD | VOICE_DONE if result["fire"] else HOP_DONE,
         0x08: result["energy"],
         0x09: result["spread"],
     }
--- a/model/cases.py
+++ b/model/cases.py
@@ -28,6 +28,8 @@
     signals: Callable
     description: str
     first: int = 0
+    energy_th: int = ssl_model.VAD_ENERGY_TH
+    stimulus: str = ""
 
 
 CASES = [
@@ -39,6 +41,8 @@
          "independent noise, -50 dBFS, at every microphone"),
     Case("loud", 81920, 4, False, 2, lambda frames: pdm.tone_signals(frames, frequency=93.75),
          "93.75 Hz tone at four times full scale, clipped, talker delays", first=3),
+    Case("voice", 65536, 3, (False, True, True), 2, lambda frames: pdm.talker_signals(frames, seed=1),
+         "the workload's talker", energy_th=0xFFFF, stimulus="workload"),
 ]
 
 
@@ -49,12 +53,28 @@
     raise KeyError(name)
 
 
+def forced(case, hop):
+    if isinstance(case.force, tuple):
+        return case.force[hop - case.first]
+    return case.force
+
+
 def build(case):
     # the bench keeps feeding frames until the last hop is reported
     assert case.frames >= FRAMES_PER_HOP * case.hops + 15000, "%s is too short" % case.name
     frames = pdm.modulate(case.signals(case.frames))
     c = ssl_model.cic(frames)
-    if case.first == 0:
+    if isinstance(case.force, tuple):
+        # VAD_FORCE is written before each hop's decision
+        assert len(case.force) == case.hops - case.first, "%s needs VAD_FORCE for every hop" % case.name
+        x = ssl_model.decimate(frames)
+        assert ssl_model.hops_available(len(x)) >= case.hops, "%s is too short" % case.name
+        chip = ssl_model.Chip(case.smooth, energy_th=case.energy_th)
+        results = []
+        for hop in range(case.first, case.hops):
+            chip.force = forced(case, hop)
+            results.append(chip.process(x, hop))
+    elif case.first == 0:
         x, results, chip = ssl_model.run(frames, case.hops, smooth=case.smooth, force=case.force)
     else:
         # hops before the first end with RUN clear, so the plane is still zero when processing starts
@@ -92,10 +112,11 @@
 
 def write_case(built):
     name = built["case"].name
-    write_lines(os.path.join(CASES_DIR, "pdm_%s.hex" % name),
-                ["%02x" % int(frame) for frame in built["frames"]])
-    write_lines(os.path.join(CASES_DIR, "samples_%s.hex" % name),
-                ["%04x" % (int(value) & 0xFFFF) for value in built["x"].reshape(-1)])
+    if not built["case"].stimulus:
+        write_lines(os.path.join(CASES_DIR, "pdm_%s.hex" % name),
+                    ["%02x" % int(frame) for frame in built["frames"]])
+        write_lines(os.path.join(CASES_DIR, "samples_%s.hex" % name),
+                    ["%04x" % (int(value) & 0xFFFF) for value in built["x"].reshape(-1)])
     hop_lines = []
     for result in built["results"]:
         hop_lines += ["%04x" % value for value in hop_record(result)]
@@ -129,13 +150,18 @@
     for built in built_cases:
         case = built["case"]
         processed = "%d to %d" % (case.first, case.hops - 1) if case.hops - case.first > 1 else str(case.first)
+        if isinstance(case.force, tuple):
+            force = ", ".join(str(int(value)) for value in case.force)
+        else:
+            force = str(int(case.force))
         rows.append([case.name, case.description, str(case.frames), str(len(built["x"])),
-                     processed, str(int(case.force)), str(case.smooth)])
+                     processed, force, str(case.smooth)])
     lines += table(["Case", "Signal", "Frames", "Samples", "Hops processed", "VAD_FORCE", "SMOOTH"], rows)
     lines += [
         "",
         "RUN is set from capture cycle 0 except in the loud case, the thresholds keep their reset values "
-        "(VAD_ENERGY_TH = 0x2000, VAD_SPREAD_TH = 0x1000) and every case starts from reset. Each PDM file "
+        "(VAD_ENERGY_TH = 0x2000, VAD_SPREAD_TH = 0x1000) except in the voice case, and every case starts "
+        "from reset. Each PDM file "
         "runs at least 15,000 frames past the end of its last processed hop, so that the hop is reported "
         "within the deadline while frames are still fed. The tone case processes three hops because the centre of the window, "
         "where the Hann weight is largest, first sees a sample after capture start in hop 2.",
@@ -147,6 +173,11 @@
         "set before hop 3 ends, so hops 0 to 2 are only counted. The detector does not fire at the reset "
         "thresholds, so the hop is reported right after the detector decision.",
         "",
+        "The voice case has only a hops file and replays the workload's PDM and sample files. VAD_ENERGY_TH "
+        "is 0xFFFF, above any energy, and VAD_FORCE is written before each hop's decision, clear for hop 0 and "
+        "set for hops 1 and 2, so a silent hop comes before two voiced ones. Hop 0 leaves the plane at zero, "
+        "so hops 1 and 2 differ from the workload's.",
+        "",
         "The restart case has no files of its own. After a memory BIST the init sequence clears the "
         "sample history, the FIR history and the plane, and capture restarts at a new capture cycle 0 "
         "with every decimator and hop counter cleared. PH0, PH1, FFT0 and FFT1 are not cleared, but a hop "
@@ -176,7 +207,7 @@
     ]
     pairs = len(ssl_model.PAIRS)
     lines += table(["Word", "Content"], [
-        ["0", "detector fired, 0 or 1 (STATUS.VAD)"],
+        ["0", "detector fired, 0 or 1 (STATUS.VAD and STATUS.VOICE_DONE)"],
         ["1", "VAD_ENERGY"],
         ["2", "VAD_SPREAD"],
         ["3 + p", "PEAK_LAG[p], p = 0 to %d" % (pairs - 1)],
@@ -212,6 +243,10 @@
     os.makedirs(CASES_DIR, exist_ok=True)
     built_cases = [build(case) for case in CASES]
     for built in built_cases:
+        if built["case"].stimulus:
+            source = built_cases[CASES.index(case_by_name(built["case"].stimulus))]
+            assert np.array_equal(built["frames"], source["frames"]), \
+                "%s does not replay %s" % (built["case"].name, source["case"].name)
         write_case(built)
     write_lines(os.path.join(CASES_DIR, "README.rst"), readme(built_cases))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -303,6 +303,19 @@
     assert result["fire"], "workload not fired"
 
 
+def test_voice_sequence():
+    voice = built_case("voice")
+    workload = built_case("workload")
+    assert np.array_equal(voice["frames"], workload["frames"]), "voice does not replay the workload"
+    silent, first, second = voice["results"]
+    assert not silent["fire"] and first["fire"] and second["fire"], "voice hops must be silent, voiced, voiced"
+    assert np.all(silent["plane"] == 0) and np.all(silent["peak_height"] == 0), "the silent hop changed the plane"
+    assert silent["energy"] == workload["results"][0]["energy"], "silent hop figures"
+    plane = ssl_model.fold(np.zeros_like(first["plane"]), first["correlation"], 2)
+    assert np.array_equal(first["plane"], plane), "first voiced hop not folded into a zero plane"
+    assert not np.array_equal(first["plane"], workload["results"][1]["plane"]), "voice equals the workload"
+
+
 def test_silence_quiet():
     for result in built_case("silence")["results"]:
         assert not result["fire"], "silence fired at hop %d" % result["hop"]
@@ -326,11 +339,64 @@
         "slot words"
     result = built_case("workload")["results"][1]
     view = ssl_model.register_view(result)
-    assert view[0x02] == 0x0003 and view[0x08] == result["energy"], "register view"
+    assert view[0x02] == 0x0013 and view[0x08] == result["energy"], "register view"
+    silent = built_case("silence")["results"][0]
+    assert ssl_model.register_view(silent)[0x02] == 0x0001, "register view of a silent hop"
+
+
+# interrupt
+
+def test_interrupt_source():
+    for control in (0x0020, 0x0028, 0x00A0, 0x00A8):
+        for fire in (False, True):
+            flags = ssl_model.Interrupt()
+            assert not flags.step(ctrl_write=control), "irq before any report"
+            irq = flags.step(report=True, fire=fire)
+            expected = bool(control & ssl_model.IRQ_EN) and (fire or not control & ssl_model.IRQ_VOICE)
+            assert irq == expected, "irq %d for CTRL 0x%04x, fire %d" % (irq, control, fire)
+            assert flags.status() == (0x0011 if fire else 0x0001), "STATUS 0x%04x after a report" % flags.status()
+
+            # sticky until the host clears the flag that irq follows
+            assert flags.step() == expected, "irq fell without a host write"
+            source = ssl_model.VOICE_DONE if control & ssl_model.IRQ_VOICE else ssl_model.HOP_DONE
+            assert not flags.step(cleared=source), "irq high after its flag was cleared"
+
+
+def test_interrupt_races():
+    # a set wins over a host clear of 1 in the same step, for either flag
+    for cleared in (0x0001, 0x0010, 0x0011, 0xFFFF):
+        flags = ssl_model.Interrupt()
+        flags.step(ctrl_write=0x00A8)
+        flags.step(report=True, fire=True)
+        assert flags.step(report=True, fire=True, cleared=cleared), "clear won over a set"
+        assert flags.status() == 0x0011, "STATUS 0x%04x after a set met a clear" % flags.status()
+
+    # a silent hop's report does not hold VOICE_DONE against a clear
+    flags = ssl_model.Interrupt()
+    flags.step(ctrl_write=0x00A8)
+    flags.step(report=True, fire=True)
+    assert not flags.step(report=True, fire=False, cleared=0x0010), "VOICE_DONE set by a silent hop"
+    assert flags.status() == 0x0001, "STATUS 0x%04x" % flags.status()
+
+    # a CTRL write acts on irq in the step that takes it, IRQ_VOICE as IRQ_EN
+    flags = ssl_model.Interrupt()
+    flags.step(ctrl_write=0x0028)
+    flags.step(report=True, fire=False)
+    assert flags.irq, "irq low with HOP_DONE and IRQ_EN"
+    assert not flags.step(ctrl_write=0x00A8), "IRQ_VOICE set, VOICE_DONE clear, irq high"
+    assert flags.step(ctrl_write=0x0028), "IRQ_VOICE cleared, irq low"
+    assert not flags.step(ctrl_write=0x0020), "IRQ_EN cleared, irq high"
+    assert flags.step(ctrl_write=0x0128) and flags.control == 0x0028, "CTRL bits above 7"
+
+    # rst_n clears both flags and CTRL
+    flags.step(ctrl_write=0x00A8)
+    flags.step(report=True, fire=True)
+    flags.reset()
+    assert flags.status() == 0 and flags.control == 0x0020 and not flags.irq, "state after reset"
 
 
 def test_hop_records():
-    for name in ("workload", "tone", "silence"):
+    for name in ("workload", "tone", "silence", "voice"):
         path = os.path.join(cases.CASES_DIR, "hops_%s.hex" % name)
         with open(path) as handle:
             words = [int(line, 16) for line in handle.read().split()]
