--- a/tb/fdec_tb.sv
+++ b/tb/fdec_tb.sv
@@ -637,7 +637,7 @@
     string directory;
 
     // Entries left at all ones mark a missing or short file
-    directory = {"tests/cases/", case_name, "/"};
+    directory = {"build/eco/src/tests/cases/", case_name, "/"};
     for (int i = 0; i < 16; i++)
       counts[i] = 32'hFFFF_FFFF;
     for (int i = 0; i < EVENTS_MAX; i++)
