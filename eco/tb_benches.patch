diff -ru a/tb/core/tb_core.sv b/tb/core/tb_core.sv
--- a/tb/core/tb_core.sv
+++ b/tb/core/tb_core.sv
@@ -431,7 +431,7 @@
         expect_refused(12'h800, 1'b0, '0, 4'h0, "read of 0x800");
         expect_refused(12'hFFC, 1'b1, '1, 4'hF, "write of 0xFFC");
         expect_accepted(12'h000, 1'b1, '0, 4'hF, "write of ID");
-        expect_register(12'h000, 32'h5349_4301, "ID after a write");
+        expect_register(12'h000, 32'h5349_4302, "ID after a write");
         expect_accepted(12'h024, 1'b1, '1, 4'hF, "write of ITER_CYCLES");
         expect_register(12'h024, 32'h0, "ITER_CYCLES after a write");
         expect_register(12'h00C, 32'h0, "CMD read");
@@ -618,7 +618,7 @@
                    update_word, cap_read_enable, cap_read_address);
         end
 
-        expect_register(12'h000, 32'h5349_4301, "ID");
+        expect_register(12'h000, 32'h5349_4302, "ID");
         expect_register(12'h004, 32'h0, "STATUS reset");
         expect_register(12'h100, 32'h0000_7F00, "SOL_CODE reset");
 
diff -ru a/tb/unit/tb_bridge.sv b/tb/unit/tb_bridge.sv
--- a/tb/unit/tb_bridge.sv
+++ b/tb/unit/tb_bridge.sv
@@ -67,6 +67,7 @@
         .apb_pwrite     (apb_pwrite),
         .apb_pwdata     (apb_pwdata),
         .apb_pstrb      (apb_pstrb),
+        .apb_nonsecure  (1'b0),
         .apb_prdata     (apb_prdata),
         .apb_pready     (apb_pready),
         .apb_pslverr    (apb_pslverr),
