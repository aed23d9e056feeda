diff -ruN a/rtl/sic_apb_bridge.sv b/rtl/sic_apb_bridge.sv
--- a/rtl/sic_apb_bridge.sv
+++ b/rtl/sic_apb_bridge.sv
@@ -268,16 +268,19 @@
     logic ack_clk;
     logic ack_flip;
 
+    // The APB domain's reset alone clears the acknowledge word and toggle,
+    // so that a core reset never changes a word that the APB side may be
+    // taking. The APB side takes no word while it is in reset.
     sic_clock_gate u_ack_gate (
         .clk       (core_clk),
         .enable    (bus_ack),
-        .reset     (core_reset),
+        .reset     (apb_reset_status),
         .scan_en   (scan_en),
         .gated_clk (ack_clk)
     );
 
     always_ff @(posedge ack_clk) begin
-        if (core_reset) begin
+        if (apb_reset_status) begin
             ack_word <= '0;
         end else begin
             ack_word <= {1'b1, bus_read_data, bus_error};
@@ -286,13 +289,17 @@
 
     always_ff @(posedge core_clk) begin
         if (core_reset) begin
-            ack_flip   <= 1'b0;
-            ack_toggle <= 1'b0;
+            ack_flip <= 1'b0;
         end else begin
             ack_flip <= bus_ack;
-            if (ack_flip) begin
-                ack_toggle <= ~ack_toggle;
-            end
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (apb_reset_status) begin
+            ack_toggle <= 1'b0;
+        end else if (ack_flip) begin
+            ack_toggle <= ~ack_toggle;
         end
     end
 
diff -ruN a/rtl/sic_capture.sv b/rtl/sic_capture.sv
--- a/rtl/sic_capture.sv
+++ b/rtl/sic_capture.sv
@@ -177,16 +177,19 @@
     logic finished;
     logic done_flip;
 
+    // The core reset status alone clears the record word and toggle, so
+    // that a sample-domain reset never changes a word that the core may be
+    // taking. The core takes no word while it sees its own reset.
     sic_clock_gate u_record_gate (
         .clk       (smp_clk),
         .enable    (last_sample),
-        .reset     (smp_reset),
+        .reset     (core_reset_status),
         .scan_en   (scan_en),
         .gated_clk (record_clk)
     );
 
     always_ff @(posedge record_clk) begin
-        if (smp_reset) begin
+        if (core_reset_status) begin
             cap_done_word <= '0;
         end else begin
             cap_done_word <= {1'b1, tap_code, coefficients};
@@ -204,9 +207,9 @@
     end
 
     always_ff @(posedge smp_clk) begin
-        if (smp_reset) begin
+        if (core_reset_status) begin
             cap_done_toggle <= 1'b0;
-        end else if (done_flip & ~core_reset_status) begin
+        end else if (done_flip) begin
             cap_done_toggle <= ~cap_done_toggle;
         end
     end
diff -ruN a/rtl/sic_core.sv b/rtl/sic_core.sv
--- a/rtl/sic_core.sv
+++ b/rtl/sic_core.sv
@@ -63,6 +63,27 @@
     end
 
     // ------------------------------------------------------------------
+    // Late reset of the words to the sample side
+    // ------------------------------------------------------------------
+    // The sample side takes a word until it sees the core reset status, up
+    // to 5.1 ns after the core reset is asserted. The capture request and
+    // update words, their valid bits and toggles therefore take the reset
+    // only once it has been asserted for seven cycles (7.5 ns), which every
+    // core reset of at least 64 ns reaches.
+    logic [6:0] reset_age;
+    logic       word_reset;
+
+    always_ff @(posedge core_clk) begin
+        if (!core_reset) begin
+            reset_age <= '0;
+        end else begin
+            reset_age <= {reset_age[5:0], 1'b1};
+        end
+    end
+
+    assign word_reset = core_reset & reset_age[6];
+
+    // ------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------
     logic [3:0]   snapshots;
@@ -115,6 +136,7 @@
     sic_regs u_regs (
         .clk                (core_clk),
         .reset              (core_reset),
+        .word_reset         (word_reset),
         .bus_request        (bus_request),
         .bus_address        (bus_address),
         .bus_write          (bus_write),
@@ -235,6 +257,7 @@
     sic_measure #(.LANES(LANES)) u_measure (
         .clk                (core_clk),
         .reset              (core_reset),
+        .word_reset         (word_reset),
         .start              (measure_start),
         .snapshots          (snapshots),
         .cap_settle         (cap_settle),
diff -ruN a/rtl/sic_measure.sv b/rtl/sic_measure.sv
--- a/rtl/sic_measure.sv
+++ b/rtl/sic_measure.sv
@@ -9,6 +9,7 @@
 ) (
     input  logic                    clk,
     input  logic                    reset,
+    input  logic                    word_reset,
 
     // command
     input  logic                    start,
@@ -110,8 +111,6 @@
             snapshot_last      <= '0;
             snapshot           <= '0;
             capturing          <= 1'b0;
-            cap_request_toggle <= 1'b0;
-            cap_request_word   <= '0;
             done               <= 1'b0;
             ok                 <= 1'b0;
             cap_fail           <= 1'b0;
@@ -137,13 +136,11 @@
                         end
                     end
                     REQUEST: begin
-                        state            <= TOGGLE;
-                        cap_request_word <= {1'b1, cap_settle};
+                        state <= TOGGLE;
                     end
                     TOGGLE: begin
-                        state              <= WAIT;
-                        capturing          <= 1'b1;
-                        cap_request_toggle <= !cap_request_toggle;
+                        state     <= WAIT;
+                        capturing <= 1'b1;
                     end
                     WAIT: begin
                         if (done_take) begin
@@ -190,6 +187,22 @@
             end
         end
     end
+
+    // The request word and toggle take the core reset late (word_reset),
+    // once the sample side can no longer take the word.
+    always_ff @(posedge clk) begin
+        if (word_reset) begin
+            cap_request_toggle <= 1'b0;
+            cap_request_word   <= '0;
+        end else if (!reset) begin
+            if (state == REQUEST) begin
+                cap_request_word <= {1'b1, cap_settle};
+            end
+            if (state == TOGGLE) begin
+                cap_request_toggle <= !cap_request_toggle;
+            end
+        end
+    end
 
     // The record crosses from the sample domain: it is taken whole, in the
     // cycle after the synchronized toggle moved, and checked a cycle later.
diff -ruN a/rtl/sic_regs.sv b/rtl/sic_regs.sv
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -5,6 +5,7 @@
 module sic_regs (
     input  logic         clk,
     input  logic         reset,
+    input  logic         word_reset,
 
     // bus
     input  logic         bus_request,
@@ -402,8 +403,6 @@
             apply_after_solve <= 1'b0;
             update_pending    <= 1'b0;
             update_wait       <= '0;
-            update_toggle     <= 1'b0;
-            update_valid      <= 1'b0;
         end else begin
             case (state)
                 STATE_IDLE: begin
@@ -435,16 +434,12 @@
                         if (apply_after_solve) begin
                             state          <= STATE_APPLY;
                             update_pending <= 1'b1;
-                            update_valid   <= 1'b1;
                             update_wait    <= '0;
                         end else begin
                             state <= STATE_IDLE;
                         end
                     end else if (update_pending) begin
                         update_wait <= update_wait + 7'd1;
-                        if (update_wait == 7'd0) begin
-                            update_toggle <= !update_toggle;
-                        end
                         if (update_wait == 7'd64) begin
                             state          <= STATE_IDLE;
                             update_pending <= 1'b0;
@@ -471,25 +466,61 @@
     logic [15:0]  last_iteration_cycles;
     logic [8:0]   last_iteration_count;
 
+    // ------------------------------------------------------------------
+    // Update word
+    // ------------------------------------------------------------------
+    // The word, its valid bit and its toggle take the core reset late
+    // (word_reset), once the sample side can no longer take the word.
+    logic update_send;
+    logic update_flip;
+
+    assign update_send = !reset && (state == STATE_ITERATE || state == STATE_APPLY) && solver_done && apply_after_solve;
+    assign update_flip = !reset && (state == STATE_ITERATE || state == STATE_APPLY) && !solver_done && update_pending
+                         && update_wait == 7'd0;
+
     always_ff @(posedge clk) begin
-        if (reset) begin
+        if (word_reset) begin
+            update_toggle <= 1'b0;
+            update_valid  <= 1'b0;
+        end else begin
+            if (update_send) begin
+                update_valid <= 1'b1;
+            end
+            if (update_flip) begin
+                update_toggle <= !update_toggle;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (word_reset) begin
             for (int t = 0; t < 8; t++) begin
                 solution_code[t] <= 15'h7F00;
-                recorded_code[t] <= 15'h0000;
             end
             for (int j = 0; j < 6; j++) begin
                 solution_coef[j] <= '0;
-                recorded_coef[j] <= '0;
             end
-            last_iteration_cycles <= '0;
-            last_iteration_count  <= '0;
-        end else begin
+        end else if (!reset) begin
             if (code_write) begin
                 solution_code[code_index] <= code_value;
             end
             if (coef_write) begin
                 solution_coef[coef_index] <= coef_value;
             end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            for (int t = 0; t < 8; t++) begin
+                recorded_code[t] <= 15'h0000;
+            end
+            for (int j = 0; j < 6; j++) begin
+                recorded_coef[j] <= '0;
+            end
+            last_iteration_cycles <= '0;
+            last_iteration_count  <= '0;
+        end else begin
             if (measure_done && measure_ok) begin
                 for (int t = 0; t < 8; t++) begin
                     recorded_code[t] <= measure_record[120 + 15 * t +: 15];
