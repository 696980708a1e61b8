diff --git a/model/make_cases.py b/model/make_cases.py
index 6319b30..aea4811 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -130,16 +130,18 @@ class Case:
         self.west.append((("mark", mark, delay), record))
 
     def setup(self, weight, coef, max_dist, band, enable=1, head=1):
+        # The packer sees the enable bit a cycle after its write, so control goes first
+        # and the first read does not start right behind it.
+        self.setup_registers.append((model.REG_CONTROL, enable | head << 1))
         for address, value in enumerate(self.thresholds):
             self.setup_registers.append((model.REG_THRESHOLD + address, value))
         self.setup_registers += [(model.REG_WEIGHT, weight), (model.REG_COEF, coef),
-                                 (model.REG_MAX_DIST, max_dist), (model.REG_BAND, band),
-                                 (model.REG_CONTROL, enable | head << 1)]
+                                 (model.REG_MAX_DIST, max_dist), (model.REG_BAND, band)]
 
     def rewrite_registers(self, head):
-        for address, value in self.setup_registers[:-1]:
-            self.register(address, value)
         self.control(enable=1, head=head)
+        for address, value in self.setup_registers[1:]:
+            self.register(address, value)
 
     # index
 
@@ -342,6 +344,14 @@ class LiveEnable(model.Slice):
         super().level_event(cycle, event)
 
 
+class PromptEnable(model.Slice):
+    """Enable bit copied at a start straight from the control register."""
+
+    def step(self, cycle, event, west):
+        super().step(cycle, event, west)
+        self.enable_stage = self.control & model.CONTROL_ENABLE
+
+
 class SeedParams(model.Slice):
     """Chain parameters copied at the read's first seed instead of its start event."""
 
@@ -1173,6 +1183,12 @@ def make_params(window):
     copied = case.read(20, {5: [(0, 0x78005)], 9: [(0, 0x78009)]}, inserts={3: early})
     heavier = case.read(20, {5: [(0, 0x79005)], 9: [(0, 0x79009)]})
 
+    # a start right behind a control write still sees the old enable bit
+    case.control(enable=0)
+    behind_off = case.read(20, {5: [(0, 0x7A005)], 9: [(0, 0x7A009)]})
+    case.control(enable=1)
+    behind_on = case.read(20, {5: [(0, 0x7B005)], 9: [(0, 0x7B009)]})
+
     case.build()
     result = case.run()
     check_common(case, result)
@@ -1187,6 +1203,8 @@ def make_params(window):
     require(differs(case, result, slice_class=SeedParams), "params: copy at the start event not observable")
     require(differs(case, result, slice_class=LiveParams), "params: parameter copy not observable")
     require(differs(case, result, slice_class=LiveEnable), "params: enable copy not observable")
+    require(behind_off.tag in tags and behind_on.tag not in tags, "params: enable bit behind a control write")
+    require(differs(case, result, slice_class=PromptEnable), "params: enable stage not observable")
     case.finish(result)
     return case, result
 
@@ -1208,9 +1226,12 @@ def make_merge(window):
     freeing = case.read(14, {5: [(0, 0x84005)]})
 
     # a read this instance does not map, and a record of no read at all
+    # Each control write gets an idle cycle behind it, because the packer sees the enable bit a cycle late.
     case.control(enable=0, head=0)
+    case.idle(1)
     unmapped = case.read(12, {5: [(0, 0x85005)]})
     case.control(enable=1, head=0)
+    case.idle(1)
     tail = [case.read(10, {q: [(0, 0x86000 + 0x100 * n + q)] for q in range(5, 10)}) for n in range(4)]
     case.idle(400)
 
diff --git a/model/mapper_model.py b/model/mapper_model.py
index 39752e2..6996b0f 100644
--- a/model/mapper_model.py
+++ b/model/mapper_model.py
@@ -287,6 +287,7 @@ class Slice:
         self.read_index = 0
         self.read_codes = []
         self.read_enabled = False
+        self.enable_stage = 0
         self.read_params = None
         self.read_seq = None
         self.next_seq = 0
@@ -383,7 +384,7 @@ class Slice:
             self.read_tag = event.tag
             self.read_index = 0
             self.read_codes = []
-            self.read_enabled = bool(self.control & CONTROL_ENABLE)
+            self.read_enabled = bool(self.enable_stage)
             self.read_params = ChainParams(self.weight, self.coef, self.max_dist, self.band)
             self.read_seq = None
         elif self.read_open:
@@ -577,6 +578,8 @@ class Slice:
     # one cycle
 
     def step(self, cycle, event, west):
+        # The packer takes the enable bit through one more register, so a start sees it a cycle late.
+        enable = self.control & CONTROL_ENABLE
         if event.valid:
             if event.cfg:
                 self.configure(event)
@@ -584,6 +587,7 @@ class Slice:
                 self.level_event(cycle, event)
         self.pipeline_cycle(cycle)
         self.merge_cycle(cycle, west)
+        self.enable_stage = enable
 
     def busy(self, west):
         # anchors of a read that is still open stay in the sorter
