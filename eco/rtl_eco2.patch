diff -ruN a/rtl/sic_apb_bridge.sv b/rtl/sic_apb_bridge.sv
--- a/rtl/sic_apb_bridge.sv
+++ b/rtl/sic_apb_bridge.sv
@@ -77,13 +77,30 @@
     logic   acknowledged;
     logic   refused;
     logic   finish;
-    logic   nonsecure_write;
+    logic   refused_write;
     logic   refusal;
 
-    // A non-secure write is refused like any access in a core reset, and
-    // in the same terms, so that it can never also launch.
-    assign nonsecure_write = apb_pwrite & apb_nonsecure;
-    assign refusal         = core_reset_status | nonsecure_write;
+    // Read-only words, and the unmapped words among and above them:
+    // 0x000 to 0x00F other than the writable 0x002 to 0x008, 0x040 to
+    // 0x0FF, and 0x200 up. The layout builds this decode from spare gates,
+    // so it must stay exactly this function of the word address.
+    logic [9:0] word;
+    logic       status_word;
+    logic       result_word;
+    logic       upper_word;
+    logic       read_only_word;
+
+    assign word           = apb_paddr[11:2];
+    assign status_word    = (word[9:4] == 6'd0) & ((word[3:0] < 4'd2) | (word[3:0] > 4'd8));
+    assign result_word    = (word >= 10'h040) & (word <= 10'h0FF);
+    assign upper_word     = word[9];
+    assign read_only_word = status_word | result_word | upper_word;
+
+    // A non-secure write, or any write to a read-only word, is refused like
+    // any access in a core reset, and in the same terms, so that it can
+    // never also launch.
+    assign refused_write = apb_pwrite & (apb_nonsecure | read_only_word);
+    assign refusal       = core_reset_status | refused_write;
 
     assign access       = apb_psel & apb_penable;
     assign launch       = (state == STAGED) & access & ~refusal;
@@ -136,7 +153,7 @@
 
     sic_clock_gate u_request_gate (
         .clk       (apb_clk),
-        .enable    ((state == IDLE) & apb_psel & ~nonsecure_write),
+        .enable    ((state == IDLE) & apb_psel & ~refused_write),
         .reset     (apb_reset),
         .scan_en   (scan_en),
         .gated_clk (request_clk)
diff -ruN a/rtl/sic_regs.sv b/rtl/sic_regs.sv
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -77,7 +77,7 @@
     output logic [240:0] update_word
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h5349_4302;
+    localparam logic [31:0] BLOCK_ID = 32'h5349_4303;
 
     localparam logic [2:0] STATE_IDLE      = 3'd0;
     localparam logic [2:0] STATE_MEASURE   = 3'd1;
