diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -419,9 +419,9 @@
 def test_hold_and_revision_registers():
     tracker = model.Tracker()
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x20
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x21
     tracker.write_register(model.REGISTER_REVISION, 0xFFFFFFEE)
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x20
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x21
     tracker.write_register(model.REGISTER_ADAPT_HOLD, 0xFFFFFFFF)
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0xFFFF
 
@@ -435,7 +435,7 @@
     # a core reset returns both to 0
     tracker.reset()
     assert tracker.read_register(model.REGISTER_ADAPT_HOLD) == 0 and tracker.config.hold == 0
-    assert tracker.read_register(model.REGISTER_REVISION) == 0x20
+    assert tracker.read_register(model.REGISTER_REVISION) == 0x21
 
 
 # hold-in-use status bit and revision
@@ -523,7 +523,7 @@
     tracker.reset()
     values.append(tracker.access(False, model.REGISTER_REVISION))
     say("REVISION reads " + ", ".join(f"{value:#04x}" for value in values) + " before and after a write and both resets")
-    return values == [0x20] * 4
+    return values == [0x21] * 4
 
 
 def check_users8_hold(say):
@@ -599,7 +599,7 @@
 
 
 def break_revision(monkeypatch):
-    monkeypatch.setattr(model, "REVISION_VALUE", 0x12)
+    monkeypatch.setattr(model, "REVISION_VALUE", 0x20)
 
 
 HOLD_BROKEN = [
@@ -612,7 +612,7 @@
     ("register-clock reset clears the copy", break_register_reset_clears_copy, check_hold_resets),
     ("STATUS write clears bit 4", break_status_write_clears_hold, check_status_writes),
     ("write returns the register", break_write_read_data, check_status_writes),
-    ("REVISION 0x12", break_revision, check_revision),
+    ("REVISION 0x20", break_revision, check_revision),
 ]
 
 
diff -ruN a/model/tracker_model.py b/model/tracker_model.py
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -43,7 +43,7 @@
 REGISTER_USER = 0x0040
 REGISTER_MIDAMBLE = 0x0080
 ID_VALUE = 0x4C435452
-REVISION_VALUE = 0x20
+REVISION_VALUE = 0x21
 STATUS_HOLD_IN_USE = 0x10
 
 CONFIGURATION_MASKS = {
