diff -ruN a/tb/sic_tb_pkg.sv b/tb/sic_tb_pkg.sv
--- a/tb/sic_tb_pkg.sv
+++ b/tb/sic_tb_pkg.sv
@@ -29,7 +29,7 @@
     localparam logic [11:0] ADDR_REC_COEF    = 12'h160;
     localparam logic [11:0] ADDR_BANK        = 12'h400;
 
-    localparam logic [31:0] ID_VALUE         = 32'h5349_4302;
+    localparam logic [31:0] ID_VALUE         = 32'h5349_4303;
 
     localparam logic [31:0] CMD_MEASURE      = 32'h1;
     localparam logic [31:0] CMD_SOLVE        = 32'h2;
diff -ruN a/tb/thirsk_sic_tb.sv b/tb/thirsk_sic_tb.sv
--- a/tb/thirsk_sic_tb.sv
+++ b/tb/thirsk_sic_tb.sv
@@ -1266,7 +1266,7 @@
             foreach (read_only[i]) begin
                 logic [31:0] previous;
                 read_register(read_only[i], previous);
-                write_register(read_only[i], ~previous);
+                expect_write_error(read_only[i], ~previous, 4'hF, "read-only");
                 expect_register(read_only[i], previous, $sformatf("read-only 0x%03h after a write", read_only[i]));
             end
             read_register(ADDR_CMD, data);
@@ -2918,6 +2918,494 @@
         endtask
 
         // ------------------------------------------------------------------
+        // Test: read-only registers (release 1.3)
+        // ------------------------------------------------------------------
+        // Every write to a read-only register, secure or not, is refused in
+        // the APB domain as a non-secure write is: it completes once, in the
+        // second access cycle, with apb_pslverr, and has no effect.
+        localparam int KIND_READ_ONLY = 0;
+        localparam int KIND_CONFIG    = 1;
+        localparam int KIND_WEIGHT    = 2;
+        localparam int KIND_ERROR     = 3;
+        localparam int KIND_CMD       = 4;
+        localparam int KIND_BANK      = 5;
+        localparam int KIND_UNMAPPED  = 6;
+
+        // The 36 read-only registers of the map (interface specification,
+        // section 5.1): ID, STATUS, ITER_CYCLES, ITER_DONE, MASK0 to MASK3,
+        // then SOL_CODE, SOL_COEF, REC_CODE and REC_COEF in address order
+        static function automatic logic [11:0] read_only_address(input int i);
+            if (i < 2) begin
+                return 12'(4 * i);
+            end
+            if (i < 4) begin
+                return ADDR_ITER_CYCLES + 12'(4 * (i - 2));
+            end
+            if (i < 8) begin
+                return ADDR_MASK + 12'(4 * (i - 4));
+            end
+            if (i < 22) begin
+                return ADDR_SOL_CODE + 12'(4 * (i - 8));
+            end
+            return ADDR_REC_CODE + 12'(4 * (i - 22));
+        endfunction
+
+        static function automatic string read_only_name(input int i);
+            string names [4] = '{"ID", "STATUS", "ITER_CYCLES", "ITER_DONE"};
+            if (i < 4) begin
+                return names[i];
+            end
+            if (i < 8) begin
+                return $sformatf("MASK%0d", i - 4);
+            end
+            if (i < 16) begin
+                return $sformatf("SOL_CODE(%0d)", i - 8);
+            end
+            if (i < 22) begin
+                return $sformatf("SOL_COEF(%0d)", i - 16);
+            end
+            if (i < 30) begin
+                return $sformatf("REC_CODE(%0d)", i - 22);
+            end
+            return $sformatf("REC_COEF(%0d)", i - 30);
+        endfunction
+
+        static function automatic int kind_of(input logic [11:0] address);
+            logic [11:0] word_address;
+            word_address = {address[11:2], 2'b00};
+            for (int i = 0; i < 36; i++) begin
+                if (word_address == read_only_address(i)) begin
+                    return KIND_READ_ONLY;
+                end
+            end
+            if (word_address == ADDR_ERROR) begin
+                return KIND_ERROR;
+            end
+            if (word_address == ADDR_CMD) begin
+                return KIND_CMD;
+            end
+            if ((word_address >= ADDR_MEAS_CFG && word_address <= ADDR_FLOOR) || word_address == ADDR_BANK_SEL) begin
+                return KIND_CONFIG;
+            end
+            if (word_address >= ADDR_WEIGHT && word_address <= ADDR_WEIGHT + 12'h6C) begin
+                return KIND_WEIGHT;
+            end
+            if (word_address >= ADDR_BANK && word_address <= 12'h7FC) begin
+                return KIND_BANK;
+            end
+            return KIND_UNMAPPED;
+        endfunction
+
+        static function automatic logic [31:0] config_mask(input logic [11:0] word_address);
+            case (word_address)
+                ADDR_MEAS_CFG:   return 32'h0000_000F;
+                ADDR_CAP_SETTLE: return 32'h0000_FFFF;
+                ADDR_SOLVE_CFG:  return 32'h0001_0FFF;
+                ADDR_MU:         return 32'h0000_3F3F;
+                ADDR_BANK_SEL:   return 32'h0000_000F;
+                default:         return 32'hFFFF_FFFF;
+            endcase
+        endfunction
+
+        static function automatic logic [31:0] strobed(input logic [31:0] previous, input logic [31:0] data, input logic [3:0] strobes);
+            logic [31:0] result;
+            result = previous;
+            for (int b = 0; b < 4; b++) begin
+                if (strobes[b]) begin
+                    result[8*b +: 8] = data[8*b +: 8];
+                end
+            end
+            return result;
+        endfunction
+
+        static task automatic refused_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
+                                            input bit nonsecure, input string name);
+            logic [31:0] ignored;
+            int unsigned completions;
+            string kind;
+            bit error;
+            bit done;
+            kind = nonsecure ? "non-secure" : "secure";
+            completions = u_apb.completions;
+            u_apb.access(1'b1, address, data, strobes, 1'b0, ignored, error, done, nonsecure);
+            check(done, $sformatf("%s: %s write of 0x%03h dropped", name, kind, address));
+            check(error, $sformatf("%s: no apb_pslverr on a %s write of 0x%08h to 0x%03h", name, kind, data, address));
+            check(u_apb.completions == completions + 1,
+                  $sformatf("%s: %s write of 0x%03h completed %0d times", name, kind, address, u_apb.completions - completions));
+            check(u_apb.last_waits == 0 && u_apb.complete_time - u_apb.setup_time < 2.5 * apb_period,
+                  $sformatf("%s: %s write of 0x%03h completed %0.1f ns after its setup phase, not in the second access cycle",
+                            name, kind, address, u_apb.complete_time - u_apb.setup_time));
+        endtask
+
+        // A refused write, then a secure read back to back with it, which
+        // must find the register unchanged
+        static task automatic expect_read_only(input logic [11:0] address, input logic [31:0] value, input logic [31:0] data,
+                                               input logic [3:0] strobes, input bit nonsecure, input string name);
+            logic [31:0] read_data;
+            realtime refused_time;
+            bit error;
+            bit done;
+            refused_write(address, data, strobes, nonsecure, name);
+            refused_time = u_apb.complete_time;
+            u_apb.access(1'b0, {address[11:2], 2'b00}, 32'h0, 4'h0, 1'b0, read_data, error, done);
+            check(u_apb.setup_time - refused_time < 1.5 * apb_period,
+                  $sformatf("%s: the read did not follow the refused write back to back", name));
+            check(done && !error, $sformatf("%s: read after a refused write refused or dropped", name));
+            check(read_data === value, $sformatf("%s reads 0x%08h after a %s write of 0x%08h to 0x%03h, expected 0x%08h",
+                                                 name, read_data, nonsecure ? "non-secure" : "secure", data, address, value));
+        endtask
+
+        static task automatic expect_accepted(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
+                                              input string name);
+            logic [31:0] ignored;
+            bit error;
+            bit done;
+            u_apb.access(1'b1, address, data, strobes, 1'b0, ignored, error, done);
+            check(done, $sformatf("%s: secure write of 0x%03h dropped", name, address));
+            check(!error, $sformatf("%s: apb_pslverr on a secure write of 0x%08h to 0x%03h", name, data, address));
+        endtask
+
+        // Reads, and secure and non-secure writes, of random addresses against
+        // a model of the map, with the engine idle. A CMD write never carries
+        // exactly one command bit, so it starts nothing and is refused.
+        static task automatic random_traffic(input int count, input logic [31:0] fixed [logic [11:0]]);
+            logic [31:0] config_value [logic [11:0]];
+            logic [23:0] weight_value [28];
+            logic [63:0] bank_value [int];
+            logic [31:0] staging;
+            bit          staging_known;
+            logic [11:0] config_addresses [6];
+            logic [31:0] data;
+            int          bank;
+            int          reads;
+            int          refused_writes;
+            int          accepted_writes;
+            int          error_writes;
+            bit          error;
+            bit          done;
+
+            config_addresses = '{ADDR_MEAS_CFG, ADDR_CAP_SETTLE, ADDR_SOLVE_CFG, ADDR_MU, ADDR_FLOOR, ADDR_BANK_SEL};
+            foreach (config_addresses[i]) begin
+                read_register(config_addresses[i], data);
+                config_value[config_addresses[i]] = data;
+            end
+            for (int k = 0; k < 28; k++) begin
+                read_register(ADDR_WEIGHT + 12'(4 * k), data);
+                weight_value[k] = data[23:0];
+            end
+            bank = int'(config_value[ADDR_BANK_SEL]);
+            staging_known = 1'b0;
+            reads = 0;
+            refused_writes = 0;
+            accepted_writes = 0;
+            error_writes = 0;
+
+            for (int n = 0; n < count; n++) begin
+                logic [11:0] address;
+                logic [11:0] word_address;
+                logic [31:0] read_data;
+                logic [3:0]  strobes;
+                bit          write;
+                bit          nonsecure;
+                bit          error_expected;
+                int          kind;
+                int          pick;
+                int          key;
+                string       name;
+
+                pick = $urandom_range(0, 99);
+                if (pick < 40) begin
+                    address = 12'($urandom_range(0, 12'h17F));
+                end else if (pick < 55) begin
+                    address = 12'($urandom_range(0, 12'h3FF));
+                end else if (pick < 80) begin
+                    address = ADDR_BANK + 12'($urandom_range(0, 12'h3FF));
+                end else begin
+                    address = 12'($urandom());
+                end
+                word_address = {address[11:2], 2'b00};
+                kind      = kind_of(address);
+                write     = $urandom_range(0, 1);
+                nonsecure = ($urandom_range(0, 3) == 0);
+                data      = $urandom();
+                strobes   = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'hF;
+                key       = 128 * bank + int'(address[9:3]);
+                name      = $sformatf("random access %0d", n);
+                if (kind == KIND_CMD) begin
+                    case ($urandom_range(0, 4))
+                        0:       data[2:0] = 3'b000;
+                        1:       data[2:0] = 3'b011;
+                        2:       data[2:0] = 3'b101;
+                        3:       data[2:0] = 3'b110;
+                        default: data[2:0] = 3'b111;
+                    endcase
+                end
+
+                if (!write) begin
+                    u_apb.access(1'b0, address, 32'h0, 4'h0, 1'b0, read_data, error, done, nonsecure);
+                    error_expected = (kind == KIND_UNMAPPED) || (kind == KIND_BANK && bank > 12);
+                    check(done, $sformatf("%s: read of 0x%03h dropped", name, address));
+                    check(error == error_expected, $sformatf("%s: read of 0x%03h gave apb_pslverr %0d, expected %0d",
+                                                             name, address, error, error_expected));
+                    if (!error) begin
+                        logic [31:0] expected;
+                        bit known;
+                        known = 1'b1;
+                        case (kind)
+                            KIND_READ_ONLY: expected = fixed[word_address];
+                            KIND_CONFIG:    expected = config_value[word_address];
+                            KIND_WEIGHT:    expected = {{8{weight_value[(word_address - ADDR_WEIGHT) / 4][23]}},
+                                                        weight_value[(word_address - ADDR_WEIGHT) / 4]};
+                            KIND_BANK: begin
+                                known = bank <= BANK_POWER && bank_value.exists(key);
+                                if (known) begin
+                                    expected = address[2] ? bank_value[key][63:32] : bank_value[key][31:0];
+                                end
+                            end
+                            default:        expected = 32'h0;
+                        endcase
+                        if (known) begin
+                            check(read_data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h",
+                                                                    name, address, read_data, expected));
+                        end
+                    end
+                    reads++;
+                end else if (nonsecure || kind == KIND_READ_ONLY) begin
+                    refused_write(address, data, strobes, nonsecure, name);
+                    refused_writes++;
+                end else begin
+                    logic [31:0] ignored;
+                    error_expected = (kind == KIND_CMD) || (kind == KIND_UNMAPPED) ||
+                                     (kind == KIND_BANK && (bank > BANK_POWER || strobes != 4'hF));
+                    u_apb.access(1'b1, address, data, strobes, 1'b0, ignored, error, done);
+                    check(done, $sformatf("%s: write of 0x%03h dropped", name, address));
+                    check(error == error_expected,
+                          $sformatf("%s: secure write of 0x%08h to 0x%03h (strobes %04b, BANK_SEL %0d) gave apb_pslverr %0d, expected %0d",
+                                    name, data, address, strobes, bank, error, error_expected));
+                    if (!error_expected) begin
+                        case (kind)
+                            KIND_CONFIG: begin
+                                config_value[word_address] = strobed(config_value[word_address], data, strobes) & config_mask(word_address);
+                                if (word_address == ADDR_BANK_SEL) begin
+                                    bank = int'(config_value[word_address]);
+                                end
+                            end
+                            KIND_WEIGHT: begin
+                                weight_value[(word_address - ADDR_WEIGHT) / 4] =
+                                    24'(strobed({8'h0, weight_value[(word_address - ADDR_WEIGHT) / 4]}, data, {1'b0, strobes[2:0]}));
+                            end
+                            KIND_BANK: begin
+                                if (!address[2]) begin
+                                    staging = data;
+                                    staging_known = 1'b1;
+                                end else if (staging_known) begin
+                                    bank_value[key] = {data, staging};
+                                end else begin
+                                    bank_value.delete(key);
+                                end
+                            end
+                            default: ;
+                        endcase
+                        accepted_writes++;
+                    end else begin
+                        error_writes++;
+                    end
+                end
+            end
+            $display("random traffic: %0d reads, %0d writes accepted, %0d refused in the APB domain, %0d refused by the core",
+                     reads, accepted_writes, refused_writes, error_writes);
+            check(reads > 0 && accepted_writes > 0 && refused_writes > 0 && error_writes > 0,
+                  "the random traffic misses a kind of access");
+
+            // Everything the model knows, read back
+            foreach (config_value[address]) begin
+                expect_register(address, config_value[address], "register after the random traffic");
+            end
+            for (int k = 0; k < 28; k++) begin
+                expect_register(ADDR_WEIGHT + 12'(4 * k), {{8{weight_value[k][23]}}, weight_value[k]},
+                                $sformatf("WEIGHT register %0d after the random traffic", k));
+            end
+            foreach (fixed[address]) begin
+                expect_register(address, fixed[address], "read-only register after the random traffic");
+            end
+            foreach (bank_value[key]) begin
+                logic [63:0] word;
+                select_bank(key / 128);
+                read_word(key % 128, word);
+                check(word === bank_value[key], $sformatf("bank %0d word %0d reads %016h after the random traffic, expected %016h",
+                                                          key / 128, key % 128, word, bank_value[key]));
+            end
+            select_bank(int'(config_value[ADDR_BANK_SEL]));
+        endtask
+
+        // Run after another test, it starts from a reset of all three domains.
+        static task automatic test_readonly(input bit first = 1'b1);
+            logic [31:0] fixed [logic [11:0]];
+            logic [11:0] address;
+            string       name;
+            logic [11:0] unmapped [16];
+            field_t      fields [6];
+            logic [31:0] data;
+            logic [31:0] status;
+            logic [63:0] word;
+            longint      weights [28];
+            longint      slot_edge;
+            int          busy_writes;
+            bit          error;
+            bit          done;
+            bit          seen;
+
+            fields[0] = '{ADDR_MEAS_CFG,   32'h0000_000F, 32'h0,   "MEAS_CFG"};
+            fields[1] = '{ADDR_CAP_SETTLE, 32'h0000_FFFF, 32'h40,  "CAP_SETTLE"};
+            fields[2] = '{ADDR_SOLVE_CFG,  32'h0001_0FFF, 32'h208, "SOLVE_CFG"};
+            fields[3] = '{ADDR_MU,         32'h0000_3F3F, 32'hC0C, "MU"};
+            fields[4] = '{ADDR_FLOOR,      32'hFFFF_FFFF, 32'h0,   "FLOOR"};
+            fields[5] = '{ADDR_BANK_SEL,   32'h0000_000F, 32'h0,   "BANK_SEL"};
+            unmapped = '{12'h02C, 12'h044, 12'h048, 12'h07C, 12'h0F0, 12'h0FC, 12'h178, 12'h17C,
+                         12'h180, 12'h1FC, 12'h200, 12'h3FC, 12'h800, 12'h804, 12'hC00, 12'hFFC};
+
+            if (first) begin
+                start_run();
+            end else begin
+                reset_everything();
+            end
+
+            group_begin("ID");
+            expect_register(ADDR_ID, ID_VALUE, "ID");
+            nonsecure_read(ADDR_ID, ID_VALUE, "ID");
+            group_end();
+
+            // Results in every read-only register, from a MEASURE, a SOLVE and
+            // an APPLY, with read-only writes while the SOLVE runs
+            group_begin("results to protect");
+            random_weights(weights, 4_000_000, 2_000_000);
+            apply_weights(weights, 1'b1);
+            slot_expect(1'b1, "APPLY");
+            write_register(ADDR_MEAS_CFG, 32'h0);
+            command(CMD_MEASURE);
+            wait_capturing(1'b1, 10_000.0, seen);
+            check(seen, "no capture requested");
+            while (longint'(u_stream.edge_count) - u_check.last_strobe_edge < 72) begin
+                u_stream.cycles(1);
+            end
+            u_stream.slot(slot_edge);
+            wait_capturing(1'b0, 10_000.0, seen);
+            check(seen, "capture did not end");
+            wait_idle(400_000.0, status);
+            check(status[7:0] == 8'h10, $sformatf("STATUS 0x%08h after MEASURE", status));
+            write_register(ADDR_SOLVE_CFG, 32'h0000_0102);
+            command(CMD_SOLVE);
+            busy_writes = 0;
+            read_status(status);
+            while (status[STATUS_BUSY]) begin
+                refused_write(ADDR_ITER_DONE, 32'h0000_00FF, 4'hF, 1'b0, "ITER_DONE during a SOLVE");
+                refused_write(ADDR_SOL_CODE + 12'(4 * (busy_writes % 8)), 32'h0000_1234, 4'hF, 1'b0, "SOL_CODE during a SOLVE");
+                refused_write(ADDR_STATUS, 32'h0, 4'hF, 1'b0, "STATUS during a SOLVE");
+                busy_writes++;
+                read_status(status);
+            end
+            check(busy_writes > 0, "no read-only write while the SOLVE ran");
+            check(status[7:0] == 8'h30, $sformatf("STATUS 0x%08h after SOLVE", status));
+            expect_register(ADDR_ITER_DONE, 32'h3, "ITER_DONE after a SOLVE met read-only writes");
+            read_register(ADDR_ITER_CYCLES, data);
+            check(data != 32'h0, "ITER_CYCLES zero after a SOLVE");
+            random_weights(weights, 4_000_000, 2_000_000);
+            apply_weights(weights, 1'b1);
+            slot_expect(1'b1, "APPLY after the SOLVE");
+            for (int i = 0; i < 36; i++) begin
+                read_register(read_only_address(i), data);
+                fixed[read_only_address(i)] = data;
+            end
+            check(fixed[ADDR_ID] === ID_VALUE, $sformatf("ID reads 0x%08h", fixed[ADDR_ID]));
+            check(fixed[ADDR_REC_CODE] != 32'h0 || fixed[ADDR_REC_CODE + 12'h4] != 32'h0, "REC_CODE at its reset value");
+            read_register(ADDR_ERROR, data);
+            write_register(ADDR_ERROR, data);
+            group_end();
+
+            // Secure and non-secure, with all strobes and with one byte at
+            // address bits 1:0 of 3
+            group_begin("writes to read-only registers");
+            for (int i = 0; i < 36; i++) begin
+                address = read_only_address(i);
+                name    = {"read-only ", read_only_name(i)};
+                expect_read_only(address, fixed[address], ~fixed[address], 4'hF, 1'b0, name);
+                expect_read_only(address, fixed[address], ~fixed[address], 4'hF, 1'b1, name);
+                expect_read_only(address + 12'h3, fixed[address], 32'h5A5A_5A5A, 4'b0001, 1'b0, name);
+            end
+            group_end();
+
+            // While APPLY writes SOL_CODE and SOL_COEF
+            group_begin("read-only writes during APPLY");
+            random_weights(weights, 4_000_000, 2_000_000);
+            write_weights(weights);
+            u_check.expect_update(codes_of_weights(weights), coefs_of_weights(weights));
+            expect_accepted(ADDR_CMD, CMD_APPLY, 4'hF, "writable CMD");
+            for (int t = 0; t < 8; t++) begin
+                refused_write(ADDR_SOL_CODE + 12'(4 * t), 32'h0000_7F00, 4'hF, 1'b0, "SOL_CODE during APPLY");
+            end
+            wait_idle(20_000.0, status);
+            expect_solution(codes_of_weights(weights), coefs_of_weights(weights), "APPLY that met read-only writes");
+            slot_expect(1'b1, "APPLY that met read-only writes");
+            for (int i = 8; i < 22; i++) begin
+                read_register(read_only_address(i), data);
+                fixed[read_only_address(i)] = data;
+            end
+            group_end();
+
+            // Each register that takes a write, with a value it does not hold
+            group_begin("writes to writable registers");
+            foreach (fields[i]) begin
+                read_register(fields[i].address, data);
+                data = ~data & fields[i].mask;
+                if (fields[i].address == ADDR_BANK_SEL) begin
+                    data = 32'h5;
+                end
+                expect_accepted(fields[i].address, data, 4'hF, {"writable ", fields[i].name});
+                expect_register(fields[i].address, data, {fields[i].name, " after a secure write"});
+                expect_accepted(fields[i].address + 12'h2, 32'h0, 4'b0100, {"writable ", fields[i].name});
+                expect_register(fields[i].address, data & 32'hFF00_FFFF, {fields[i].name, " after a secure write of byte 2"});
+            end
+            for (int k = 0; k < 28; k++) begin
+                data = $urandom();
+                expect_accepted(ADDR_WEIGHT + 12'(4 * k), data, 4'hF, $sformatf("writable WEIGHT register %0d", k));
+                expect_register(ADDR_WEIGHT + 12'(4 * k), {{8{data[23]}}, data[23:0]}, $sformatf("WEIGHT register %0d", k));
+            end
+            for (int bank = 0; bank <= BANK_POWER; bank++) begin
+                int words [2] = '{0, 127};
+                select_bank(bank);
+                foreach (words[i]) begin
+                    logic [63:0] pattern;
+                    pattern = {$urandom(), $urandom()};
+                    expect_accepted(ADDR_BANK + 12'(8 * words[i]), pattern[31:0], 4'hF, $sformatf("writable bank %0d", bank));
+                    expect_accepted(ADDR_BANK + 12'(8 * words[i] + 4), pattern[63:32], 4'hF, $sformatf("writable bank %0d", bank));
+                    read_word(words[i], word);
+                    check(word === pattern, $sformatf("bank %0d word %0d reads %016h, wrote %016h", bank, words[i], word, pattern));
+                end
+            end
+            select_bank(0);
+            expect_accepted(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, "writable ERROR");
+            expect_register(ADDR_ERROR, 32'h0, "ERROR after a secure write");
+            group_end();
+
+            group_begin("unmapped addresses");
+            foreach (unmapped[i]) begin
+                expect_read_error(unmapped[i], "unmapped");
+                expect_write_error(unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped");
+                u_apb.access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, data, error, done, 1'b1);
+                check(done && error, $sformatf("no apb_pslverr on a non-secure write to unmapped 0x%03h", unmapped[i]));
+            end
+            for (int i = 0; i < 36; i++) begin
+                expect_register(read_only_address(i), fixed[read_only_address(i)],
+                                {read_only_name(i), " after writes to unmapped addresses"});
+            end
+            group_end();
+
+            group_begin("random traffic");
+            random_traffic(800, fixed);
+            group_end();
+        endtask
+
+        // ------------------------------------------------------------------
         // Tests of the model cases
         // ------------------------------------------------------------------
         static task automatic test_workload();
@@ -3023,7 +3511,11 @@
             "reset_apb":  bench::test_reset_apb();
             "reset_all":  bench::test_reset_all();
             "xcheck":     bench::test_xcheck();
-            "protect":    bench::test_protect();
+            "protect": begin
+                bench::test_protect();
+                bench::test_readonly(1'b0);
+            end
+            "readonly":   bench::test_readonly();
             default:      fail($sformatf("no test named %s", test_name));
         endcase
         bench::finish_run();
