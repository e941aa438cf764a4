Release 1.4 model: dec_ready is held low while ERR_OPEN, ERR_RETIRE or ERR_CREDIT is set, taking the bits
as they stood at the start of the cycle, so one more group is accepted in the first cycle in which a bit
reads as set. New unit tests give the stop cycle of each bit, the resume after ERR_CLEAR, and faults with
ERR_CLEAR held, under HOLD and across both resets.

test_flush_restore_and_copy makes a retire during the restore copy and then expects the group offered
after the copy to be renamed. It now clears ERR_RETIRE with ERR_CLEAR once the bit is seen, because the
bit would otherwise stop renaming.

diff -ru a/model/rename_model.py b/model/rename_model.py
--- a/model/rename_model.py
+++ b/model/rename_model.py
@@ -300,6 +300,7 @@
         self.in_reset = False
 
         outputs = self.outputs()
+        stopped = bool(self.errors)
         accepted = bool(self.dec_ready and inputs.get("dec_valid", 0))
         flush = bool(inputs.get("fl_valid", 0))
         credit = bool(inputs.get("dsp_credit", 0))
@@ -389,9 +390,11 @@
 
         # next dec_ready
         # a copy in its last beat no longer holds dec_ready, which is then
-        # high again nine cycles after the flush
+        # high again nine cycles after the flush. Since release 1.4 the error
+        # bits hold it low as they stood at the start of this step, so one more
+        # group is accepted in the first cycle in which a new bit reads as set.
         running = self.copy_beat is not None and self.copy_beat < RESTORE_BEATS - 1
-        ready = not (self.ctrl & HOLD or flush or self.flush_reg or running)
+        ready = not (self.ctrl & HOLD or stopped or flush or self.flush_reg or running)
         for register_class in range(3):
             if counts[register_class] - taken[register_class] - WINDOW * accepted < WINDOW:
                 ready = False
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -175,6 +175,12 @@
                 inputs.update(group({"dst": (INTEGER, 8)}, {"dst": (VECTOR, 1)}))
             outputs[cycle] = unit.step(inputs)
 
+            # the retire in the copy sets ERR_RETIRE, cleared so that renaming goes on after the copy
+            if cycle == f + 5:
+                self.assertTrue(unit.status() & model.ERR_RETIRE)
+                unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
+                unit.apb_write(model.CTRL_ADDRESS, 0)
+
             # beat b is written at the end of cycle f + 2 + b
             if cycle == f + 2:
                 self.assertEqual(unit.map_entry(2, 3), 32)
@@ -190,7 +196,7 @@
         self.assertEqual(ready, [1] + [0] * 9 + [1, 1])
         valid = [outputs[cycle]["dsp_valid"] for cycle in range(f, f + 5)]
         self.assertEqual(valid, [1, 0, 0, 0, 0])
-        self.assertTrue(unit.status() & model.ERR_RETIRE)
+        self.assertEqual(unit.status(), 0)
         self.assertEqual(unit.map_entry(model.RETIRE_MAP_TILE, 20), 20)
         self.assertEqual(unit.map_entry(model.RETIRE_MAP_TILE, 3), 32)
         self.assertEqual(unit.map_entry(0, 3), 32)
@@ -230,6 +236,116 @@
         unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
         self.assertEqual(unit.status(), 0)
 
+    def ready_trace(self, schedule, cycles):
+        trace = self.run_cycles(schedule, cycles)
+        return [out["dec_ready"] for out in trace]
+
+    def test_stop_on_nested_opener(self):
+        # accepted in cycle 0, two more groups renamed, dec_ready low from cycle 3
+        nested = group({"open": (5, 3, 0)}, {"open": (9, 1, 0)})
+        schedule = {cycle: group({}) for cycle in range(1, 8)}
+        schedule[0] = nested
+        self.assertEqual(self.ready_trace(schedule, 8), [1, 1, 1, 0, 0, 0, 0, 0])
+        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 3)
+        self.assertEqual(self.unit.status(), model.ERR_OPEN)
+
+    def test_stop_on_retire_in_copy(self):
+        # retire in the last copy beat: dec_ready high in f + 10 only
+        f = 0
+        schedule = {cycle: group({}) for cycle in range(f + 1, f + 14)}
+        schedule[f] = model.idle_inputs()
+        schedule[f]["fl_valid"] = 1
+        schedule[f + 9]["rt_valid"][0] = 1
+        ready = self.ready_trace(schedule, f + 14)
+        self.assertEqual(ready, [1] + [0] * 9 + [1] + [0] * 3)
+        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 1)
+        self.assertEqual(self.unit.status(), model.ERR_RETIRE)
+
+    def test_stop_on_excess_credit(self):
+        # from a full count, credit in cycle 0: dec_ready low from cycle 3
+        credit = model.idle_inputs()
+        credit["dsp_credit"] = 1
+        schedule = {0: credit, 2: group({}), 3: group({}), 4: group({})}
+        self.assertEqual(self.ready_trace(schedule, 5), [1, 1, 1, 0, 0])
+        self.assertEqual(self.unit.credits, model.DSP_CREDITS - 1)
+        self.assertEqual(self.unit.status(), model.ERR_CREDIT)
+
+        # a group accepted in the cycle after the credit takes it up, so no bit is set
+        self.setUp()
+        schedule = {0: credit, 1: group({}), 2: group({}), 3: group({})}
+        self.assertEqual(self.ready_trace(schedule, 4), [1, 1, 1, 1])
+        self.assertEqual(self.unit.status(), 0)
+
+    def test_excess_credit_in_traffic(self):
+        # the groups outstanding take the extra credit up, which only overflows with the last return
+        unit = self.unit
+        self.ready_trace({cycle: group({}) for cycle in range(5)}, 5)
+        credit = model.idle_inputs()
+        credit["dsp_credit"] = 1
+        ready = self.ready_trace({0: credit, 1: group({}), 2: group({})}, 3)
+        self.assertEqual(ready, [1, 1, 1])
+        self.assertEqual(unit.credits, 2)
+        for returned in range(7):
+            unit.step(credit)
+            self.assertEqual(unit.status(), 0)
+        unit.step(model.idle_inputs())
+        self.assertEqual(unit.status(), model.ERR_CREDIT)
+        self.assertEqual(self.ready_trace({0: group({})}, 2), [1, 0])
+
+    def stopped_unit(self):
+        credit = model.idle_inputs()
+        credit["dsp_credit"] = 1
+        self.assertEqual(self.ready_trace({0: credit}, 4)[3], 0)
+        return self.unit
+
+    def test_resume_after_clear(self):
+        unit = self.stopped_unit()
+        unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
+        self.assertEqual(unit.status(), 0)
+        self.assertEqual(self.ready_trace({0: group({}), 1: group({})}, 2), [0, 1])
+        unit.apb_write(model.CTRL_ADDRESS, 0)
+        self.assertEqual(unit.credits, model.DSP_CREDITS - 1)
+
+    def test_fault_with_clear_held(self):
+        unit = self.unit
+        unit.apb_write(model.CTRL_ADDRESS, model.ERR_CLEAR)
+        credit = model.idle_inputs()
+        credit["dsp_credit"] = 1
+        schedule = {cycle: group({}) for cycle in range(3, 8)}
+        schedule[0] = credit
+        schedule[3] = group({"open": (5, 3, 0)}, {"open": (9, 1, 0)})
+        self.assertEqual(self.ready_trace(schedule, 8), [1] * 8)
+        self.assertEqual(unit.status(), 0)
+        unit.apb_write(model.CTRL_ADDRESS, 0)
+        self.assertEqual(self.ready_trace({}, 2), [1, 1])
+
+    def test_fault_under_hold(self):
+        unit = self.unit
+        unit.apb_write(model.CTRL_ADDRESS, model.HOLD)
+        credit = model.idle_inputs()
+        credit["dsp_credit"] = 1
+        self.assertEqual(self.ready_trace({0: credit}, 4), [1, 0, 0, 0])
+        unit.apb_write(model.CTRL_ADDRESS, 0)
+        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
+        unit.apb_write(model.CTRL_ADDRESS, model.HOLD | model.ERR_CLEAR)
+        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
+        unit.apb_write(model.CTRL_ADDRESS, 0)
+        self.assertEqual(self.ready_trace({}, 2), [0, 1])
+
+    def test_resets_during_stop(self):
+        unit = self.stopped_unit()
+        unit.apb_reset()
+        self.assertEqual(unit.apb_read(model.CTRL_ADDRESS), (0, 0))
+        self.assertEqual(unit.status(), model.ERR_CREDIT)
+        self.assertEqual(self.ready_trace({}, 3), [0, 0, 0])
+        low = model.idle_inputs()
+        low["rst_n"] = 0
+        unit.step(low)
+        self.assertEqual(unit.status(), model.CORE_RESET)
+        ready = [unit.step(group({}))["dec_ready"] for _ in range(6)]
+        self.assertEqual(ready, [0, 0, 0, 0, 1, 1])
+        self.assertEqual(unit.status(), 0)
+
     def test_opener_inside_block(self):
         ops = [
             {"open": (5, 3, 0b110)},
