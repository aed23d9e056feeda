diff -ru a/tb/core/tb_core.sv b/tb/core/tb_core.sv
--- a/tb/core/tb_core.sv
+++ b/tb/core/tb_core.sv
@@ -33,8 +33,8 @@
 
     sic_core #(.LANES(LANES)) u_core (.*);
 
-    // core 1.0625 GHz, sample 491.52 MHz, in ps
-    always #470 core_clk = ~core_clk;
+    // core 1.2 GHz, sample 491.52 MHz, in ps
+    always #417 core_clk = ~core_clk;
     always #1017 smp_clk = ~smp_clk;
 
     // ------------------------------------------------------------------
diff -ru a/tb/unit/tb_bridge.sv b/tb/unit/tb_bridge.sv
--- a/tb/unit/tb_bridge.sv
+++ b/tb/unit/tb_bridge.sv
@@ -11,7 +11,7 @@
     int   errors = 0;
 
     always #4 apb_clk = ~apb_clk;
-    always #0.470588 core_clk = ~core_clk;
+    always #0.416667 core_clk = ~core_clk;
 
     task automatic fail(input string what);
         errors++;
diff -ru a/tb/unit/tb_sample_side.sv b/tb/unit/tb_sample_side.sv
--- a/tb/unit/tb_sample_side.sv
+++ b/tb/unit/tb_sample_side.sv
@@ -12,7 +12,7 @@
     logic smp_clk = 1'b0;
     int   errors = 0;
 
-    always #0.470588 core_clk = ~core_clk;
+    always #0.416667 core_clk = ~core_clk;
     always #1.017253 smp_clk = ~smp_clk;
 
     task automatic fail(input string what);
