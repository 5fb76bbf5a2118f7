diff -ru a/model/ftdmx_model.py b/model/ftdmx_model.py
--- a/model/ftdmx_model.py
+++ b/model/ftdmx_model.py
@@ -320,7 +320,7 @@
     lane: int = 8
     transform_gap: int = 3
     drift_gap: int = 8
-    credits: int = 16
+    credits: int = 17
     credit_return: int = 17
     output: int = 16
     restart: int = 2
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -201,7 +201,7 @@
             self.assertEqual({a.port for a in drift if a.address == model.bitrev8(128)}, {0})
 
     def test_frame_time(self):
-        self.assertEqual(model.scheduled_frame_cycles(4), 4666)
+        self.assertEqual(model.scheduled_frame_cycles(4), 4635)
         self.assertEqual(model.scheduled_frame_cycles(2), 9243)
 
     def test_bad_map_fails(self):
