diff -ru a/tb/core/tb_core.sv b/tb/core/tb_core.sv
--- a/tb/core/tb_core.sv
+++ b/tb/core/tb_core.sv
@@ -431,7 +431,7 @@
         expect_refused(12'h800, 1'b0, '0, 4'h0, "read of 0x800");
         expect_refused(12'hFFC, 1'b1, '1, 4'hF, "write of 0xFFC");
         expect_accepted(12'h000, 1'b1, '0, 4'hF, "write of ID");
-        expect_register(12'h000, 32'h5349_4302, "ID after a write");
+        expect_register(12'h000, 32'h5349_4303, "ID after a write");
         expect_accepted(12'h024, 1'b1, '1, 4'hF, "write of ITER_CYCLES");
         expect_register(12'h024, 32'h0, "ITER_CYCLES after a write");
         expect_register(12'h00C, 32'h0, "CMD read");
@@ -618,7 +618,7 @@
                    update_word, cap_read_enable, cap_read_address);
         end
 
-        expect_register(12'h000, 32'h5349_4302, "ID");
+        expect_register(12'h000, 32'h5349_4303, "ID");
         expect_register(12'h004, 32'h0, "STATUS reset");
         expect_register(12'h100, 32'h0000_7F00, "SOL_CODE reset");
 
diff -ru a/tb/unit/tb_bridge.sv b/tb/unit/tb_bridge.sv
--- a/tb/unit/tb_bridge.sv
+++ b/tb/unit/tb_bridge.sv
@@ -156,6 +156,15 @@
     // ------------------------------------------------------------------
     // APB master
     // ------------------------------------------------------------------
+    // Words whose writes the bridge refuses from release 1.3: the read-only
+    // registers and the unmapped words among and above them
+    function automatic bit refused_word(input logic [11:0] address);
+        logic [9:0] word;
+        word = address[11:2];
+        return word <= 10'h001 || (word >= 10'h009 && word <= 10'h00F) || (word >= 10'h040 && word <= 10'h0FF)
+            || word >= 10'h200;
+    endfunction
+
     // Returns the completing cycle's read data and error. A transfer that
     // an APB reset cuts short returns with aborted set.
     task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
@@ -238,6 +247,7 @@
         bit          aborted;
         int          count_before;
         int          requests_before;
+        int          refused_writes = 0;
 
         for (int i = 0; i < 1024; i++) begin
             model[i] = '0;
@@ -273,13 +283,20 @@
                 data   = $urandom();
                 strobe = 4'($urandom());
                 transfer(address, 1'b1, data, strobe, read_data, error, aborted);
-                for (int b = 0; b < 4; b++) begin
-                    if (strobe[b]) begin
-                        model[address[11:2]][8*b +: 8] = data[8*b +: 8];
+                if (refused_word(address)) begin
+                    refused_writes++;
+                    if (!error) begin
+                        fail($sformatf("write to read-only 0x%03x returned no error", address));
+                    end
+                end else begin
+                    for (int b = 0; b < 4; b++) begin
+                        if (strobe[b]) begin
+                            model[address[11:2]][8*b +: 8] = data[8*b +: 8];
+                        end
+                    end
+                    if (error) begin
+                        fail("write returned an error");
                     end
-                end
-                if (error) begin
-                    fail("write returned an error");
                 end
             end else begin
                 read_word(address, model[address[11:2]], 1'b0);
@@ -287,8 +304,8 @@
         end
         read_word(12'h804, '0, 1'b1);
         write_word(12'hffc, 32'h1234, 1'b1);
-        if (requests != 202) begin
-            fail("request count");
+        if (requests != 201 - refused_writes) begin
+            fail($sformatf("request count %0d with %0d writes refused", requests, refused_writes));
         end
 
         // Core in reset: errors and no requests
@@ -305,12 +322,12 @@
         read_word(12'h020, model[8], 1'b0);
 
         // Core reset while an access waits for its acknowledge
-        write_word(12'h030, 32'h5a5a_0f0f, 1'b0);
-        model[12] = 32'h5a5a_0f0f;
+        write_word(12'h018, 32'h5a5a_0f0f, 1'b0);
+        model[6] = 32'h5a5a_0f0f;
         for (int n = 0; n < 8; n++) begin
             fork
                 begin
-                    transfer(12'h030, 1'b0, '0, 4'h0, read_data, error, aborted);
+                    transfer(12'h018, 1'b0, '0, 4'h0, read_data, error, aborted);
                 end
                 begin
                     @(posedge apb_clk);
@@ -320,14 +337,14 @@
                     core_rst_n = 1'b1;
                 end
             join
-            if (error !== 1'b1 && read_data !== model[12]) begin
+            if (error !== 1'b1 && read_data !== model[6]) begin
                 fail("access across a core reset returned wrong data without an error");
             end
             if (error === 1'b1 && read_data !== '0) begin
                 fail("refused access returned data");
             end
             repeat (5) @(posedge apb_clk);
-            read_word(12'h030, model[12], 1'b0);
+            read_word(12'h018, model[6], 1'b0);
         end
 
         // APB reset in each cycle of a write. The cut write may or may not
diff -ru a/tb/unit/tb_bridge_protection.sv b/tb/unit/tb_bridge_protection.sv
--- a/tb/unit/tb_bridge_protection.sv
+++ b/tb/unit/tb_bridge_protection.sv
@@ -235,32 +235,44 @@
         apb_nonsecure = 1'b0;
     endtask
 
+    // Words whose writes the bridge refuses from release 1.3: the read-only
+    // registers and the unmapped words among and above them
+    function automatic bit refused_word(input logic [11:0] address);
+        logic [9:0] word;
+        word = address[11:2];
+        return word <= 10'h001 || (word >= 10'h009 && word <= 10'h00F) || (word >= 10'h040 && word <= 10'h0FF)
+            || word >= 10'h200;
+    endfunction
+
     // A refused transfer completes with an error, no data, in the second
-    // access cycle, and reaches no register.
+    // access cycle, and reaches no register. A secure write is refused
+    // only at a read-only word.
     task automatic refused_write(input logic [11:0] address, input logic [31:0] data, input string where,
-                                 input bit timed = 1'b1);
+                                 input bit timed = 1'b1, input bit secure = 1'b0);
         logic [31:0] read_data;
         logic [31:0] previous_word;
+        string       kind;
         bit          error;
         bit          aborted;
         int          cycles;
         int          requests_before;
+        kind            = secure ? "secure" : "non-secure";
         requests_before = requests;
         previous_word   = registers[address[11:2]];
-        transfer(address, 1'b1, 1'b1, data, 4'hf, 1'b0, read_data, error, cycles, aborted);
+        transfer(address, 1'b1, !secure, data, 4'hf, 1'b0, read_data, error, cycles, aborted);
         if (error !== 1'b1) begin
-            fail($sformatf("%s: no apb_pslverr on a non-secure write at 0x%03x", where, address));
+            fail($sformatf("%s: no apb_pslverr on a %s write at 0x%03x", where, kind, address));
         end
         if (timed && cycles != 2) begin
-            fail($sformatf("%s: non-secure write at 0x%03x completed after %0d access cycles", where,
+            fail($sformatf("%s: %s write at 0x%03x completed after %0d access cycles", where, kind,
                            address, cycles));
         end
         repeat (2) @(posedge apb_clk);
         if (requests != requests_before) begin
-            fail($sformatf("%s: non-secure write at 0x%03x reached the core", where, address));
+            fail($sformatf("%s: %s write at 0x%03x reached the core", where, kind, address));
         end
         if (registers[address[11:2]] !== previous_word) begin
-            fail($sformatf("%s: non-secure write changed the word at 0x%03x", where, address));
+            fail($sformatf("%s: %s write changed the word at 0x%03x", where, kind, address));
         end
     endtask
 
@@ -294,6 +306,7 @@
     // ------------------------------------------------------------------
     logic [31:0] model [1024];
     int          secure_writes = 0;
+    int          secure_refused = 0;
     int          nonsecure_writes = 0;
     int          nonsecure_reads = 0;
 
@@ -351,9 +364,14 @@
             kind    = $urandom_range(0, 3);
             case (kind)
                 0: begin
-                    checked_write(address, data, strobe, "random");
-                    model_write(address, data, strobe);
-                    secure_writes++;
+                    if (refused_word(address)) begin
+                        refused_write(address, data, "random", 1'b1, 1'b1);
+                        secure_refused++;
+                    end else begin
+                        checked_write(address, data, strobe, "random");
+                        model_write(address, data, strobe);
+                        secure_writes++;
+                    end
                 end
                 1: begin
                     refused_write(address, data, "random");
@@ -372,7 +390,7 @@
         // Non-secure write between two secure accesses to one word, back
         // to back
         for (int n = 0; n < 16; n++) begin
-            address = {2'b00, 8'(n), 2'b00};
+            address = {2'b00, 8'(8'h20 + n), 2'b00};
             data    = $urandom();
             checked_write(address, data, 4'hf, "around");
             model_write(address, data, 4'hf);
@@ -402,10 +420,10 @@
         // then a secure access
         @(negedge apb_clk);
         core_rst_n = 1'b1;
-        refused_write(12'h024, 32'h1357_9bdf, "after core reset");
-        checked_write(12'h024, 32'h2468_ace0, 4'hf, "after core reset");
-        model_write(12'h024, 32'h2468_ace0, 4'hf);
-        checked_read(12'h024, 1'b0, model_read(12'h024), 1'b0, "after core reset");
+        refused_write(12'h018, 32'h1357_9bdf, "after core reset");
+        checked_write(12'h018, 32'h2468_ace0, 4'hf, "after core reset");
+        model_write(12'h018, 32'h2468_ace0, 4'hf);
+        checked_read(12'h018, 1'b0, model_read(12'h018), 1'b0, "after core reset");
 
         // APB reset in each cycle of a non-secure write: nothing reaches
         // the core, and the next secure access completes normally
@@ -462,8 +480,8 @@
         if (errors != 0) begin
             $fatal(1, "tb_bridge_protection: %0d errors", errors);
         end
-        $display("tb_bridge_protection: PASS, core_clk period %0.3f ns, %0d core requests, %0d secure writes, %0d non-secure writes, %0d non-secure reads",
-                 core_period_ns, requests, secure_writes, nonsecure_writes, nonsecure_reads);
+        $display("tb_bridge_protection: PASS, core_clk period %0.3f ns, %0d core requests, %0d secure writes, %0d refused at read-only words, %0d non-secure writes, %0d non-secure reads",
+                 core_period_ns, requests, secure_writes, secure_refused, nonsecure_writes, nonsecure_reads);
         $finish;
     end
 
