diff --git a/model/mapper_model.py b/model/mapper_model.py
index 39752e2..b7609c0 100644
--- a/model/mapper_model.py
+++ b/model/mapper_model.py
@@ -252,8 +252,9 @@ class Chainer:
         self.window.appendleft((newest, score))
         if len(self.window) > self.window_depth:
             self.window.pop()
+        # The position RAM holds strand 1 for forward and the link 0, so the best anchor's strand is inverted.
         if self.best is None or score > self.best.score:
-            self.best = Record(0, score, item.strand, item.pos)
+            self.best = Record(0, score, item.strand ^ 1, item.pos)
 
     def end(self, tag):
         if self.best is None:
