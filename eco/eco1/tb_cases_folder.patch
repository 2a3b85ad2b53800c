--- a/tb/aludra_dcs_tb.sv
+++ b/tb/aludra_dcs_tb.sv
@@ -206,11 +206,11 @@
   task automatic read_cases();
     string folder;
     int entry;
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/eco1/source/tests/cases/", case_name, "/"};
     for (int i = 0; i < STREAM_DEPTH; i++)
       offset_stream[i] = '0;
-    $readmemh("tests/cases/scene_right.hex", scene_right);
-    $readmemh("tests/cases/scene_left.hex", scene_left);
+    $readmemh("build/eco1/source/tests/cases/scene_right.hex", scene_right);
+    $readmemh("build/eco1/source/tests/cases/scene_left.hex", scene_left);
     $readmemh({folder, "offsets.hex"}, offset_stream);
     $readmemh({folder, "origins.hex"}, frame_origin);
     $readmemh({folder, "expected.hex"}, expected);
