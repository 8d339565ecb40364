--- a/model/ribble_model.py
+++ b/model/ribble_model.py
@@ -54,6 +54,9 @@
 STOP   = 2
 UPLOAD = 3
 
+# COMMAND bit 4 (release 1.2): with OP 0, a forced trigger of pod POD
+TRIGGER = 1 << 4
+
 STOPPED   = 0
 ARMED     = 1
 TRIGGERED = 2
@@ -446,6 +449,13 @@
         self.state = STOPPED
         self.pending = False
 
+    def force_trigger(self):
+        """Forced trigger (release 1.2): a mark on a skipped state, taken only while ARMED."""
+        if self.state != ARMED:
+            return False
+        self.pending = True
+        return True
+
     @property
     def pod_state(self):
         return self.state | int(self.wrapped) << 2 | int(self.triggered) << 3
@@ -586,7 +596,7 @@
         if address == CONFIG:
             self._write_config(data & 3)
         elif address == COMMAND:
-            self.command(data >> 2 & 3, data & 3)
+            self.command(data >> 2 & 3, data & 3, trigger=bool(data & TRIGGER))
         elif address == STATUS:
             self.status &= ~(data & STICKY)
         elif 0x0100 <= address < 0x0140 and address & 0xF == POST_TRIGGER & 0xF:
@@ -623,7 +633,7 @@
             acquisition.clear()
 
     # commands
-    def command(self, op, pod):
+    def command(self, op, pod, trigger=False):
         acquisition = self.acquisitions[pod]
         if op == ARM:
             uploading = self.upload.busy and self.upload.pod == pod
@@ -649,6 +659,11 @@
                      for offset in range(acquisition.record_count)]
             self.upload.start(pod, words)
             return True
+
+        # OP 0: a forced trigger with bit 4 set, else no effect. A pod that is
+        # STOPPED, TRIGGERED or inactive ignores it and no status bit is set.
+        if trigger and self.active(pod):
+            return acquisition.force_trigger()
         return False
 
     def arm(self, pod):
@@ -660,6 +675,9 @@
     def start_upload(self, pod):
         return self.command(UPLOAD, pod)
 
+    def force_trigger(self, pod):
+        return self.command(0, pod, trigger=True)
+
     def take_beats(self, count=None):
         return self.upload.take(count)
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -357,6 +357,298 @@
 
 
 # ---------------------------------------------------------------------------
+# Forced trigger (release 1.2): COMMAND bit 4 TRIGGER with OP 0
+# ---------------------------------------------------------------------------
+
+def force(engine, pod=0, extra=0):
+    engine.write(rm.COMMAND, extra | rm.TRIGGER | pod)
+
+
+def keep_engine(mode=0, pod=0, post_trigger=0):
+    engine = engine_for({rm.STORE_ANY: 1 << 0}, mode=mode, pod=pod, post_trigger=post_trigger)
+    term(engine, 0, value=KEEP, mask=KEEP, pod=pod)
+    return engine
+
+
+def trigger_records(results):
+    return [(index, record) for index, record in written(results) if record.trigger]
+
+
+@pytest.mark.parametrize("mode, pod", [(0, 0), (0, 3), (1, 2), (2, 0)])
+def test_forced_trigger_takes_next_record(mode, pod):
+    engine = keep_engine(mode=mode, pod=pod, post_trigger=2)
+    engine.arm(pod)
+    results = [engine.capture(pod, Pair(rise=keep_state(1, True), fall=keep_state(2, True)))]
+    force(engine, pod)
+
+    # Only a pending trigger: no status bit, the pod stays ARMED
+    assert engine.read(rm.STATUS) == 0
+    assert pod_state(engine, pod) == rm.ARMED
+    assert engine.acquisitions[pod].pending
+
+    results += engine.run(pod, [Pair(rise=keep_state(3, False), fall=keep_state(4, False)),
+                                Pair(rise=keep_state(5, False), fall=keep_state(6, True)),
+                                Pair(rise=keep_state(7, True), fall=keep_state(8, True)),
+                                Pair(rise=keep_state(9, True), fall=keep_state(10, True))])
+    triggers = trigger_records(results)
+    assert [(index, record.channels >> 8, record.edge) for index, record in triggers] == \
+        [(2, 6, 1)]
+    assert trigger_address(engine, pod) == 2
+    assert record_count(engine, pod) == 5
+    assert pod_state(engine, pod) == rm.STOPPED | 1 << 3
+    assert [record.channels >> 8 for _, record in written(results)] == [1, 2, 6, 7, 8]
+
+
+def test_forced_trigger_reaches_named_pod_only():
+    engine = keep_engine(post_trigger=1)
+    term(engine, 0, value=KEEP, mask=KEEP, pod=1)
+    engine.write(rm.pod_address(rm.STORE_ANY, 1), 1 << 0)
+    engine.arm(0)
+    engine.arm(1)
+    force(engine, 1)
+    assert not engine.acquisitions[0].pending and engine.acquisitions[1].pending
+
+    pairs = [Pair(rise=keep_state(1, True), fall=keep_state(2, True))]
+    assert trigger_records(engine.run(0, pairs)) == []
+    assert [index for index, _ in trigger_records(engine.run(1, pairs))] == [0]
+    assert pod_state(engine, 0) == rm.ARMED
+    assert pod_state(engine, 1) == rm.STOPPED | 1 << 3
+
+
+def stopped_never_armed(engine):
+    return 0
+
+
+def stopped_after_run(engine):
+    engine.arm(0)
+    engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, False))])
+    engine.stop(0)
+    return 0
+
+
+def stopped_by_post_trigger(engine):
+    engine.arm(0)
+    engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, True)),
+                   marks=(True, False))
+    engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 2)
+    assert engine.acquisitions[0].state == rm.STOPPED
+    return 0
+
+
+def inactive_in_x4(engine):
+    engine.write(rm.CONFIG, 2)
+    engine.write(rm.STATUS, rm.STICKY)
+    assert not engine.arm(1)
+    engine.write(rm.STATUS, rm.STICKY)
+    return 1
+
+
+@pytest.mark.parametrize("setup", [stopped_never_armed, stopped_after_run,
+                                   stopped_by_post_trigger, inactive_in_x4])
+def test_forced_trigger_of_stopped_or_inactive_pod_has_no_effect(setup):
+    engine = keep_engine(post_trigger=3)
+    pod = setup(engine)
+    before = engine.status_of(pod)
+    force(engine, pod)
+    assert engine.status_of(pod) == before
+    assert not engine.acquisitions[pod].pending
+    assert engine.read(rm.STATUS) == 0
+
+    # A later ARM starts without a trigger.
+    if engine.active(pod):
+        assert engine.arm(pod)
+        results = engine.run(pod, [Pair(rise=keep_state(5, True), fall=keep_state(6, True))])
+        assert trigger_records(results) == []
+        assert pod_state(engine, pod) == rm.ARMED
+
+
+def test_forced_trigger_of_triggered_pod_has_no_effect():
+    engine = keep_engine(post_trigger=4)
+    engine.arm(0)
+    results = [engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, True)),
+                              marks=(True, False))]
+    assert pod_state(engine) == rm.TRIGGERED | 1 << 3
+    before = engine.status_of(0)
+    force(engine, 0)
+    assert engine.status_of(0) == before
+    assert not engine.acquisitions[0].pending
+    assert engine.read(rm.STATUS) == 0
+
+    results += engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 3)
+    assert [index for index, _ in trigger_records(results)] == [0]
+    assert record_count(engine) == 5
+    assert pod_state(engine) == rm.STOPPED | 1 << 3
+
+
+def command_script(trigger_bit):
+    """ARM, STOP and UPLOAD of pod 0, each written with TRIGGER as given."""
+    extra = rm.TRIGGER if trigger_bit else 0
+    engine = keep_engine(post_trigger=3)
+    outcome = []
+    engine.write(rm.COMMAND, extra | rm.ARM << 2 | 0)
+    outcome.append((engine.status_of(0), engine.acquisitions[0].pending))
+    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, False)),
+                             Pair(rise=keep_state(3, False), fall=keep_state(4, True))])
+    outcome.append([(index, record.pack()) for index, record in written(results)])
+    engine.write(rm.COMMAND, extra | rm.ARM << 2 | 0)
+    outcome.append(engine.read(rm.STATUS))
+    engine.write(rm.COMMAND, extra | rm.STOP << 2 | 0)
+    outcome.append((engine.status_of(0), engine.acquisitions[0].pending))
+    engine.write(rm.COMMAND, extra | rm.UPLOAD << 2 | 0)
+    outcome.append((engine.read(rm.STATUS), engine.take_beats()))
+    engine.write(rm.COMMAND, extra | rm.UPLOAD << 2 | 1)
+    outcome.append(engine.read(rm.STATUS))
+    return outcome
+
+
+def test_trigger_bit_ignored_with_op_1_to_3():
+    with_bit = command_script(True)
+    assert with_bit == command_script(False)
+    assert with_bit[0] == ({"state": rm.ARMED, "wrapped": False, "triggered": False,
+                            "trigger_address": 0, "record_count": 0}, False)
+    assert not any(word >> rm.TRIGGER_BIT & 1 for _, word in with_bit[1])
+    assert len(with_bit[4][1]) == 2
+
+
+@pytest.mark.parametrize("data", [0, 0xFFFF_FFE0, 1 << 5])
+def test_op0_without_trigger_bit_has_no_effect(data):
+    engine = keep_engine(post_trigger=1)
+    engine.arm(0)
+    before = engine.status_of(0)
+    engine.write(rm.COMMAND, data)
+    assert engine.status_of(0) == before
+    assert not engine.acquisitions[0].pending
+    assert engine.read(rm.STATUS) == 0
+    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
+    assert trigger_records(results) == []
+    assert pod_state(engine) == rm.ARMED
+
+
+def test_forced_trigger_ignores_high_bits():
+    engine = keep_engine()
+    engine.arm(0)
+    force(engine, 0, extra=0xFFFF_FFE0)
+    assert engine.acquisitions[0].pending
+
+
+# The forced trigger is pending when the pair under test reaches the trigger
+# merge, and a mark stands on a state of that pair: one trigger record, the
+# first record at or after either.
+@pytest.mark.parametrize("slots, mark, expected", [
+    ((1, 1), 0, ("A", 0)),
+    ((1, 1), 1, ("A", 0)),
+    ((1, 0), 0, ("A", 0)),
+    ((1, 0), 1, ("A", 0)),
+    ((0, 1), 0, ("A", 1)),
+    ((0, 1), 1, ("A", 1)),
+    ((0, 0), 0, ("B", 0)),
+    ((0, 0), 1, ("B", 0)),
+    ((None, 1), 1, ("A", 1)),
+    ((1, None), 0, ("A", 0)),
+])
+def test_forced_trigger_and_mark_on_same_pair(slots, mark, expected):
+    engine = keep_engine(post_trigger=1)
+    engine.arm(0)
+
+    serials = {"A": (10, 11), "B": (20, 21)}
+    before = Pair(rise=keep_state(1, True), fall=keep_state(2, True))
+    under_test = Pair(*[None if kept is None else keep_state(serial, kept)
+                        for serial, kept in zip(serials["A"], slots)])
+    after = Pair(rise=keep_state(20, True), fall=keep_state(21, True))
+
+    results = [engine.capture(0, before)]
+    force(engine, 0)
+    results.append(engine.capture(0, under_test, marks=(mark == 0, mark == 1)))
+    results.append(engine.capture(0, after))
+
+    triggers = trigger_records(results)
+    assert len(triggers) == 1
+    index, record = triggers[0]
+    pair_name, slot = expected
+    assert record.channels >> 8 == serials[pair_name][slot]
+    assert record.edge == slot
+    assert trigger_address(engine) == index
+    assert pod_state(engine) == rm.STOPPED | 1 << 3
+
+
+@pytest.mark.parametrize("first", ["mark", "force"])
+def test_forced_trigger_while_trigger_pending(first):
+    engine = keep_engine(post_trigger=2)
+    engine.arm(0)
+    if first == "mark":
+        engine.capture(0, Pair(rise=keep_state(1, False), fall=keep_state(2, False)),
+                       marks=(True, False))
+    else:
+        force(engine, 0)
+    assert engine.acquisitions[0].pending
+    before = engine.status_of(0)
+    force(engine, 0)
+    assert engine.status_of(0) == before and engine.acquisitions[0].pending
+    assert engine.read(rm.STATUS) == 0
+
+    results = engine.run(0, [Pair(rise=keep_state(3, False), fall=keep_state(4, True)),
+                             Pair(rise=keep_state(5, True), fall=keep_state(6, True)),
+                             Pair(rise=keep_state(7, True), fall=keep_state(8, True))])
+    assert [(index, record.channels >> 8) for index, record in trigger_records(results)] == \
+        [(0, 4)]
+    assert record_count(engine) == 3
+    assert pod_state(engine) == rm.STOPPED | 1 << 3
+
+
+# The forced trigger reaches the pod in the cycle in which the pod's own
+# trigger record is written: the pod has left ARMED, so the post-trigger count
+# stands.
+@pytest.mark.parametrize("post_trigger", [0, 1, 3])
+def test_forced_trigger_in_cycle_of_trigger_record(post_trigger):
+    engine = keep_engine(post_trigger=post_trigger)
+    engine.arm(0)
+    results = [engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, False)),
+                              marks=(True, False))]
+    remaining = engine.acquisitions[0].remaining
+    force(engine, 0)
+    assert engine.acquisitions[0].remaining == remaining
+    assert not engine.acquisitions[0].pending
+    assert engine.read(rm.STATUS) == 0
+
+    results += engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 3)
+    assert [index for index, _ in trigger_records(results)] == [0]
+    assert record_count(engine) == 1 + post_trigger
+    assert pod_state(engine) == rm.STOPPED | 1 << 3
+
+
+def test_stop_clears_forced_trigger():
+    engine = keep_engine(post_trigger=3)
+    engine.arm(0)
+    force(engine, 0)
+    engine.stop(0)
+    assert not engine.acquisitions[0].pending
+    engine.arm(0)
+    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
+    assert trigger_records(results) == []
+    assert pod_state(engine) == rm.ARMED
+
+
+def test_arm_clears_forced_trigger_but_refused_arm_does_not():
+    engine = keep_engine(post_trigger=3)
+    engine.arm(0)
+    force(engine, 0)
+
+    # ARM of an armed pod is refused and leaves the pending trigger.
+    assert not engine.arm(0)
+    assert engine.read(rm.STATUS) == rm.ARM_REFUSED
+    assert engine.acquisitions[0].pending
+
+    # The RTL's STOP leaves its pending flag set while STOPPED, where it has no
+    # effect, and the next ARM clears it.
+    engine.stop(0)
+    engine.acquisitions[0].pending = True
+    assert engine.arm(0)
+    assert not engine.acquisitions[0].pending
+    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
+    assert trigger_records(results) == []
+
+
+# ---------------------------------------------------------------------------
 # DR-5 stop command and status
 # ---------------------------------------------------------------------------
 
