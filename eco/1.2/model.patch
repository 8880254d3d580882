diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -63,7 +63,9 @@
 # after decision 10 of slots 0 and 1, which only the next slot may use. Users 0
 # and 1 send inner 16QAM points while they are held in slot 0, so that their
 # steps in slot 1 come from an estimate near the floor, four times those of a
-# frozen estimate. Slot 2 holds every user.
+# frozen estimate. Slot 2 holds every user. Segment 1 has 8 users and holds user 8
+# alone, which changes no tap but still counts as a hold in use. The hold is
+# released after decision 10 of its slot 0, so slot 1 holds no user.
 #
 # A slot without a seed set starts on the live taps, with a decision_first in place
 # of the previous slot's next symbol. In the restart case slot 1 takes the place of
@@ -95,7 +97,10 @@
         SegmentPlan(True, 0x0F0F, 0x0C00, [
             SlotPlan(inner_users=2, hold_writes=((10, 0x0130),)),
             SlotPlan(inner_users=2, hold_writes=((10, 0xFFFF),)),
-            SlotPlan(symbols=6, inner_users=2)], hold=0x0103)], marked=True),
+            SlotPlan(symbols=6, inner_users=2)], hold=0x0103),
+        SegmentPlan(False, 0x0F0F, 0x0C00, [
+            SlotPlan(hold_writes=((10, 0x0000),)),
+            SlotPlan(symbols=4)], hold=0x0100)], marked=True),
 ]
 
 # Cases of release 1.0 keep their files as they were, without the mark.
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -419,9 +419,9 @@
 def test_hold_and_revision_registers():
     tracker = model.Tracker()
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x11
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x12
     tracker.write_register(model.REGISTER_REVISION, 0xFFFFFFEE)
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x11
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x12
     tracker.write_register(model.REGISTER_ADAPT_HOLD, 0xFFFFFFFF)
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0xFFFF
 
@@ -435,7 +435,192 @@
     # a core reset returns both to 0
     tracker.reset()
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0 and tracker.config.hold == 0
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x11
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x12
+
+
+# hold-in-use status bit and revision
+
+def status_hold(tracker):
+    return bool(tracker.access(False, model.REGISTER_STATUS) & model.STATUS_HOLD_IN_USE)
+
+
+def held_tracker(hold, users16=True):
+    tracker = model.Tracker()
+    tracker.access(True, model.REGISTER_CONTROL, int(users16))
+    tracker.access(True, model.REGISTER_ADAPT_HOLD, hold)
+    return tracker
+
+
+def check_hold_bits(say):
+    wrong = []
+    for users16 in (True, False):
+        for bit in range(model.USERS):
+            tracker = held_tracker(1 << bit, users16)
+            before = status_hold(tracker)
+            tracker.write_seed(True, 0)
+            if before or not status_hold(tracker):
+                wrong.append(f"{'16' if users16 else '8'} users, bit {bit}")
+    say(f"hold bits: {len(wrong)} of 32 wrong" + (f", first {wrong[0]}" if wrong else ""))
+    return not wrong
+
+
+def check_hold_follows_copy(say):
+    config, (slot, next_slot) = prepare(216, True, 0x0F0F, 0x0C00, [HOLD_PLAN, make_cases.SlotPlan(symbols=2)])
+    tracker = start(replace(config, hold=0x0100), slot)
+    readings = []
+    for number, (first, word) in enumerate(slot.stimulus.decisions):
+        if number == 10:
+            tracker.access(True, model.REGISTER_ADAPT_HOLD, 0)
+        tracker.decide(first, word)
+        readings.append(status_hold(tracker))
+
+    # released from the next seed set on, and a write in that slot waits for the set after it
+    load_slot(tracker, next_slot)
+    released = status_hold(tracker)
+    tracker.access(True, model.REGISTER_ADAPT_HOLD, 0x8000)
+    for first, word in next_slot.stimulus.decisions:
+        tracker.decide(first, word)
+    later = status_hold(tracker)
+    say(f"hold copy: bit 4 read 1 after {sum(readings)} of {len(readings)} decisions of the held slot, "
+        f"then {int(released)} in the next slot and {int(later)} after a write in it")
+    return all(readings) and not released and not later
+
+
+def check_hold_resets(say):
+    tracker = held_tracker(0x0001)
+    tracker.write_seed(True, 0)
+    tracker.reset_register_clock()
+    kept = status_hold(tracker)
+    tracker.reset()
+    cleared = not status_hold(tracker) and tracker.access(False, model.REGISTER_ADAPT_HOLD) == 0
+    say(f"hold resets: bit 4 kept over a register-clock reset {kept}, cleared by a core reset {cleared}")
+    return kept and cleared
+
+
+def check_status_writes(say):
+    tracker = held_tracker(0x0040)
+    tracker.write_seed(True, 0)
+    read_data = [tracker.access(True, model.REGISTER_STATUS, value) for value in (0xFFFFFFFF, 0x10, 0x0)]
+    kept = status_hold(tracker)
+    read_data += [tracker.access(True, address, 0xFFFFFFFF)
+                  for address in (model.REGISTER_ADAPT_HOLD, model.REGISTER_REVISION, model.REGISTER_ID)]
+
+    # a write of 1 to bit 4 with no hold in use does not set it
+    tracker.reset()
+    read_data.append(tracker.access(True, model.REGISTER_STATUS, 0x10))
+    set_by_write = status_hold(tracker)
+    say(f"STATUS writes: read data {sorted(set(read_data))}, bit 4 kept {kept}, set by a write {set_by_write}")
+    return read_data == [0] * 7 and kept and not set_by_write
+
+
+def check_revision(say):
+    tracker = model.Tracker()
+    values = [tracker.access(False, model.REGISTER_REVISION)]
+    tracker.access(True, model.REGISTER_REVISION, 0xFFFFFFEE)
+    values.append(tracker.access(False, model.REGISTER_REVISION))
+    tracker.reset_register_clock()
+    values.append(tracker.access(False, model.REGISTER_REVISION))
+    tracker.reset()
+    values.append(tracker.access(False, model.REGISTER_REVISION))
+    say("REVISION reads " + ", ".join(f"{value:#04x}" for value in values) + " before and after a write and both resets")
+    return values == [0x12] * 4
+
+
+def check_users8_hold(say):
+    config, (slot,) = prepare(217, False, 0x0F0F, 0x0C00, [make_cases.SlotPlan(symbols=3)])
+    free = start(config, slot)
+    held = start(replace(config, hold=0x0100), slot)
+    same = all(free.decide(first, word) == held.decide(first, word) for first, word in slot.stimulus.decisions)
+    say(f"8 users with ADAPT_HOLD 0x0100: taps as without the hold {same}, bit 4 {int(status_hold(held))}")
+    return same and status_hold(held) and not status_hold(free)
+
+
+HOLD_CHECKS = [check_hold_bits, check_hold_follows_copy, check_hold_resets, check_status_writes, check_revision,
+               check_users8_hold]
+
+
+@pytest.mark.parametrize("check", HOLD_CHECKS, ids=[check.__name__[6:] for check in HOLD_CHECKS])
+def test_hold_status_and_revision(check, say):
+    assert check(say)
+
+
+def break_hold_from_register(monkeypatch):
+    monkeypatch.setattr(model.Tracker, "status_bits", lambda self: model.STATUS_HOLD_IN_USE
+                        if self.registers[model.REGISTER_ADAPT_HOLD] else 0)
+
+
+def break_hold_configured_users(monkeypatch):
+    def configured_users(self):
+        users = model.USERS if self.config.users16 else model.USERS // 2
+        return model.STATUS_HOLD_IN_USE if self.config.hold & ((1 << users) - 1) else 0
+    monkeypatch.setattr(model.Tracker, "status_bits", configured_users)
+
+
+def break_hold_sticky(monkeypatch):
+    def sticky(self):
+        self.hold_seen = getattr(self, "hold_seen", False) or bool(self.config.hold)
+        return model.STATUS_HOLD_IN_USE if self.hold_seen else 0
+    monkeypatch.setattr(model.Tracker, "status_bits", sticky)
+
+
+def break_core_reset_keeps_copy(monkeypatch):
+    reset = model.Tracker.reset
+
+    def keep_copy(self):
+        config = getattr(self, "config", None)
+        reset(self)
+        if config is not None:
+            self.config = config
+    monkeypatch.setattr(model.Tracker, "reset", keep_copy)
+
+
+def break_register_reset_clears_copy(monkeypatch):
+    monkeypatch.setattr(model.Tracker, "reset_register_clock",
+                        lambda self: setattr(self, "config", model.Configuration.from_registers(model.RESET_VALUES)))
+
+
+def break_status_write_clears_hold(monkeypatch):
+    write = model.Tracker.write_register
+
+    def clearing_write(self, address, data):
+        write(self, address, data)
+        if address == model.REGISTER_STATUS and data & model.STATUS_HOLD_IN_USE:
+            self.config = replace(self.config, hold=0)
+    monkeypatch.setattr(model.Tracker, "write_register", clearing_write)
+
+
+def break_write_read_data(monkeypatch):
+    access = model.Tracker.access
+
+    def echo(self, write, address, data=0):
+        value = access(self, write, address, data)
+        return access(self, False, address) if write else value
+    monkeypatch.setattr(model.Tracker, "access", echo)
+
+
+def break_revision(monkeypatch):
+    monkeypatch.setattr(model, "REVISION_VALUE", 0x11)
+
+
+HOLD_BROKEN = [
+    ("bit 4 from ADAPT_HOLD itself", break_hold_from_register, check_hold_bits),
+    ("bit 4 from ADAPT_HOLD itself, over a slot", break_hold_from_register, check_hold_follows_copy),
+    ("bit 4 from the configured users only", break_hold_configured_users, check_hold_bits),
+    ("bit 4 from the configured users only, 8 users", break_hold_configured_users, check_users8_hold),
+    ("bit 4 sticky", break_hold_sticky, check_hold_follows_copy),
+    ("core reset keeps the copy", break_core_reset_keeps_copy, check_hold_resets),
+    ("register-clock reset clears the copy", break_register_reset_clears_copy, check_hold_resets),
+    ("STATUS write clears bit 4", break_status_write_clears_hold, check_status_writes),
+    ("write returns the register", break_write_read_data, check_status_writes),
+    ("REVISION 0x11", break_revision, check_revision),
+]
+
+
+@pytest.mark.parametrize("breakage, check", [(b, c) for _, b, c in HOLD_BROKEN],
+                         ids=[name for name, _, _ in HOLD_BROKEN])
+def test_hold_check_fails_on_broken_model(breakage, check, monkeypatch, say):
+    breakage(monkeypatch)
+    assert not check(say)
 
 
 def test_stream_sync_rules():
diff -ruN a/model/tracker_model.py b/model/tracker_model.py
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -43,7 +43,8 @@
 REGISTER_USER = 0x0040
 REGISTER_MIDAMBLE = 0x0080
 ID_VALUE = 0x4C435452
-REVISION_VALUE = 0x11
+REVISION_VALUE = 0x12
+STATUS_HOLD_IN_USE = 0x10
 
 CONFIGURATION_MASKS = {
     REGISTER_CONTROL: 0x1,
@@ -270,13 +271,27 @@
 
     def read_register(self, address):
         if address == REGISTER_STATUS:
-            raise ValueError("STATUS is kept by the testbench, not by the model")
+            raise ValueError("STATUS is kept by the testbench, but for bit 4 (status_bits)")
         if address == REGISTER_ID:
             return ID_VALUE
         if address == REGISTER_REVISION:
             return REVISION_VALUE
         return self.registers.get(address, 0)
 
+    def status_bits(self):
+        # The model keeps STATUS bit 4 alone. It follows the copy of ADAPT_HOLD that the slot in
+        # progress works from, not the register.
+        return STATUS_HOLD_IN_USE if self.config.hold else 0
+
+    def access(self, write, address, data=0):
+        # read data of one register port access
+        if write:
+            self.write_register(address, data)
+            return 0
+        if address == REGISTER_STATUS:
+            return self.status_bits()
+        return self.read_register(address)
+
     # input streams
 
     def write_sample(self, first, word):
