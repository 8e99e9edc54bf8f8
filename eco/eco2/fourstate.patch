diff -ru a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -298,7 +298,7 @@
       ahb_reset(RESET_NS + $urandom_range(0, 40));
     join
     ahb_read(ID, data);
-    if (data !== {16'h5354, 8'h02, 8'(LANES)})
+    if (data !== {16'h5354, 8'h03, 8'(LANES)})
       $error("ID reads %h", data);
     wait_clear();
     configure();
