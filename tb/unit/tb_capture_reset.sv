// ------------------------------------------------------------------
// tb_capture_reset.sv  Capture handshakes across core and sample resets
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

    localparam real         CORE_HALF     = 0.470588;
    localparam real         SMP_HALF      = 1.017253;
    localparam real         APB_HALF      = 4.0;
    localparam real         RESET_HOLD    = 66.0;
    localparam int          SLOT_EVERY    = 16;
    localparam int          CYCLE_LIMIT   = 100;
    localparam logic [11:0] ADDR_STATUS   = 12'h004;
    localparam logic [11:0] ADDR_ERROR    = 12'h008;
    localparam logic [11:0] ADDR_CMD      = 12'h00c;
    localparam logic [31:0] CMD_MEASURE   = 32'h1;
    localparam int          MEASURE_CHECK = 4;

    logic core_clk = 1'b0;
    logic smp_clk = 1'b0;
    logic apb_clk = 1'b0;
    int   errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 10) begin
            $error("%s", what);
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    // The clocks stop between trials and start again with smp_clk
    // smp_phase after core_clk. apb_clk keeps its place against core_clk.
    bit  clocks_on = 1'b0;
    real smp_phase = 0.0;

    always begin
        wait (clocks_on);
        while (clocks_on) begin
            #(CORE_HALF) core_clk = 1'b1;
            #(CORE_HALF) core_clk = 1'b0;
        end
    end

    always begin
        wait (clocks_on);
        #(smp_phase);
        while (clocks_on) begin
            #(SMP_HALF) smp_clk = 1'b1;
            #(SMP_HALF) smp_clk = 1'b0;
        end
    end

    always begin
        wait (clocks_on);
        #0.3;
        while (clocks_on) begin
            #(APB_HALF) apb_clk = 1'b1;
            #(APB_HALF) apb_clk = 1'b0;
        end
    end

    task automatic restart_clocks(input real phase);
        clocks_on = 1'b0;
        #(2 * APB_HALF + 1.0);
        smp_phase = phase;
        clocks_on = 1'b1;
        repeat (2) @(posedge apb_clk);
    endtask

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------
    logic         core_rst_n = 1'b0;
    logic         smp_rst_n = 1'b0;
    logic         apb_rst_n = 1'b0;
    logic [31:0]  rx_iq = '0;
    logic [31:0]  txref_iq = '0;
    logic         slot_sync = 1'b0;
    logic [119:0] tap_code;
    logic         tap_strobe;
    logic [31:0]  canc_iq;
    logic         canc_valid;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [7:0]   scan_out;

    thirsk_sic dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .smp_clk     (smp_clk),
        .smp_rst_n   (smp_rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .rx_iq       (rx_iq),
        .rx_valid    (1'b1),
        .txref_iq    (txref_iq),
        .txref_valid (1'b1),
        .slot_sync   (slot_sync),
        .tap_code    (tap_code),
        .tap_strobe  (tap_strobe),
        .canc_iq     (canc_iq),
        .canc_valid  (canc_valid),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (3'b000),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // Samples change at the falling edge, slot_sync once every SLOT_EVERY
    // cycles
    int smp_edges = 0;

    always @(negedge smp_clk) begin
        rx_iq     <= $urandom();
        txref_iq  <= $urandom();
        slot_sync <= (smp_edges % SLOT_EVERY) == 0;
    end

    always @(posedge smp_clk) begin
        smp_edges++;
    end

    // ------------------------------------------------------------------
    // Handshake monitors
    // ------------------------------------------------------------------
    // The core samples a capture record one cycle after its copy of the
    // toggle moved, so that window closes on the copy and the core reset
    // one cycle late.
    bit   watching = 1'b0;
    logic done_copy_taken;
    logic core_reset_taken;
    int   windows [2];
    int   changes [2];

    always @(posedge core_clk) begin
        done_copy_taken  <= dut.u_core.done_copy;
        core_reset_taken <= dut.core_reset;
    end

    crossing_watch #(.NAME("capture request"), .WIDTH(17)) u_request_watch (
        .enable         (watching),
        .word           (dut.u_core.u_measure.cap_request_word),
        .toggle         (dut.cap_request_toggle),
        .copy           (dut.u_capture.request_toggle_seen),
        .receiver_reset (dut.smp_reset),
        .windows        (windows[0]),
        .changes        (changes[0])
    );

    crossing_watch #(.NAME("capture done"), .WIDTH(241)) u_done_watch (
        .enable         (watching),
        .word           (dut.cap_done_word),
        .toggle         (dut.cap_done_toggle),
        .copy           (done_copy_taken),
        .receiver_reset (core_reset_taken),
        .windows        (windows[1]),
        .changes        (changes[1])
    );

    // Trial progress
    bit capture_seen;
    bit record_seen;

    always @(posedge smp_clk) begin
        if (dut.u_capture.running === 1'b1) begin
            capture_seen = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (dut.u_core.u_measure.state == MEASURE_CHECK) begin
            record_seen = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------
    task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
        int cycles = 0;
        @(posedge apb_clk);
        #1;
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = data;
        apb_pstrb   = 4'hf;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge apb_clk);
            cycles++;
        end while (apb_pready !== 1'b1 && cycles < CYCLE_LIMIT);
        read_data = apb_prdata;
        error     = apb_pslverr;
        if (apb_pready !== 1'b1) begin
            fail($sformatf("transfer to 0x%03x never completed", address));
        end
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit          error;
        transfer(address, 1'b1, data, read_data, error);
        if (error) begin
            fail($sformatf("write of 0x%08x to 0x%03x refused", data, address));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        bit error;
        transfer(address, 1'b0, '0, value, error);
        if (error) begin
            fail($sformatf("read of 0x%03x refused", address));
        end
    endtask

    // ------------------------------------------------------------------
    // Trial steps
    // ------------------------------------------------------------------
    task automatic settle();
        wait (dut.core_reset === 1'b0 && dut.smp_reset === 1'b0);
        wait (dut.core_reset_status === 1'b0 && dut.u_core.smp_reset === 1'b0);
        wait (dut.u_bridge.core_reset_status === 1'b0);
        repeat (2) @(posedge apb_clk);
    endtask

    task automatic pulse_reset(ref logic pin);
        pin = 1'b0;
        #(RESET_HOLD);
        pin = 1'b1;
    endtask

    // After the reset no capture may run or start from the old request:
    // three slots go by with the receiver idle and unarmed. STATUS must
    // show the engine idle, and ERROR the flags that the reset calls for.
    task automatic check_after(input string sweep, input logic [2:0] error_low, input logic [2:0] error_high);
        logic [31:0] status;
        logic [31:0] flags;
        repeat (3 * SLOT_EVERY) begin
            @(posedge smp_clk);
            if (dut.u_capture.running !== 1'b0 || dut.u_capture.armed !== 1'b0) begin
                fail($sformatf("%s: capture %s after the reset", sweep,
                               dut.u_capture.running ? "running" : "armed"));
                break;
            end
        end
        read_register(ADDR_STATUS, status);
        if (status[6:0] != 7'd0) begin
            fail($sformatf("%s: STATUS 0x%08x after the reset", sweep, status));
        end
        read_register(ADDR_ERROR, flags);
        if ((flags[2:0] & ~error_high) != 3'd0 || (flags[2:0] & error_low) != error_low) begin
            fail($sformatf("%s: ERROR 0x%08x after the reset", sweep, flags));
        end
        if (flags[2:0] != 3'd0) begin
            write_register(ADDR_ERROR, 32'h7);
        end
    endtask

    // MEASURE through the APB, with the edge at which the core sees the
    // request as the anchor. The capture request toggle flips four edges
    // later. A core reset may refuse the write.
    event request_seen;
    int   refusals;

    task automatic start_measure(input bit may_refuse);
        logic [31:0] read_data;
        bit          error;
        fork
            transfer(ADDR_CMD, 1'b1, CMD_MEASURE, read_data, error);
            begin
                @(posedge core_clk iff dut.bus_request === 1'b1);
                -> request_seen;
            end
        join
        if (error) begin
            refusals++;
            if (!may_refuse) begin
                fail("MEASURE write refused");
            end
        end
    endtask

    // The edge that takes sample 507, four before the last sample. The
    // capture done toggle flips at the sixth edge after it.
    event record_near;

    always @(posedge smp_clk) begin
        if (dut.u_capture.take_sample === 1'b1 && dut.u_capture.sample_count == 9'd507) begin
            -> record_near;
        end
    end

    // ------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------
    // Core reset taking effect at core_clk edge 0 to 10 after the one that
    // flips the capture request toggle, over the sample side's take
    task automatic sweep_core_request();
        int trials = 0;
        int captures = 0;
        refusals = 0;
        for (int step = 0; step < 41; step++) begin
            for (int edges = 0; edges <= 10; edges++) begin
                restart_clocks(step * 0.05);
                trials++;
                capture_seen = 1'b0;
                fork
                    start_measure(1'b1);
                    begin
                        @(request_seen);
                        repeat (edges + 1) @(posedge core_clk);
                        #0.1;
                        pulse_reset(core_rst_n);
                    end
                join
                settle();
                captures += capture_seen;
                check_after("core reset over the capture request", 3'b000, 3'b000);
            end
        end
        $display("core reset over the capture request: %0d trials, %0d MEASURE writes refused, %0d captures started and aborted, %0d requests dropped",
                 trials, refusals, captures, trials - captures);
    endtask

    // Sample reset pin falling 0 to 10 ns after the anchor, so that the
    // reset acts before, at and after the sample side's take
    task automatic sweep_smp_request();
        int trials = 0;
        int captures = 0;
        for (int step = 0; step < 21; step++) begin
            for (int offset = 0; offset <= 20; offset++) begin
                restart_clocks(step * 0.1);
                trials++;
                capture_seen = 1'b0;
                fork
                    start_measure(1'b0);
                    begin
                        @(request_seen);
                        #(0.5 * offset);
                        pulse_reset(smp_rst_n);
                    end
                join
                settle();
                captures += capture_seen;
                check_after("sample reset over the capture request", 3'b011, 3'b011);
            end
        end
        $display("sample reset over the capture request: %0d trials, %0d captures started and aborted, %0d requests dropped",
                 trials, captures, trials - captures);
    endtask

    // A reset pin falling after the anchor near the end of a capture, so
    // that the reset acts before, at and after the core's take of the
    // record: a sample reset from 0 to 14 ns, which acts two or three
    // smp_clk edges later, and a core reset from 6 to 26 ns
    task automatic sweep_record(input bit core);
        int    trials = 0;
        int    records = 0;
        string sweep;
        sweep = core ? "core reset over the capture record" : "sample reset over the capture record";
        for (int step = 0; step < 11; step++) begin
            for (int offset = core ? 12 : 0; offset <= (core ? 52 : 28); offset++) begin
                restart_clocks(step * 0.2);
                trials++;
                record_seen = 1'b0;
                fork
                    start_measure(1'b0);
                    begin
                        @(record_near);
                        #(0.5 * offset);
                        if (core) begin
                            pulse_reset(core_rst_n);
                        end else begin
                            pulse_reset(smp_rst_n);
                        end
                    end
                join
                settle();
                records += record_seen;
                if (core) begin
                    check_after(sweep, 3'b000, 3'b000);
                end else begin
                    check_after(sweep, 3'b010, 3'b011);
                end
            end
        end
        $display("%s: %0d trials, %0d records taken, %0d lost to the reset", sweep, trials, records, trials - records);
    endtask

    initial begin
        logic        toggle_before;
        logic [31:0] status;

        // Every reset from the start
        clocks_on = 1'b1;
        #(RESET_HOLD);
        core_rst_n = 1'b1;
        smp_rst_n  = 1'b1;
        apb_rst_n  = 1'b1;
        settle();
        watching = 1'b1;

        // One whole measurement, with the toggles at their expected edges
        fork
            start_measure(1'b0);
            begin
                toggle_before = dut.cap_request_toggle;
                @(request_seen);
                repeat (3) @(posedge core_clk);
                #0.1;
                if (dut.cap_request_toggle !== toggle_before) begin
                    fail("capture request toggle flipped before its expected edge");
                end
                @(posedge core_clk);
                #0.1;
                if (dut.cap_request_toggle === toggle_before) begin
                    fail("capture request toggle not flipped at its expected edge");
                end
            end
            begin
                @(record_near);
                toggle_before = dut.cap_done_toggle;
                repeat (5) @(posedge smp_clk);
                #0.1;
                if (dut.cap_done_toggle !== toggle_before) begin
                    fail("capture done toggle flipped before its expected edge");
                end
                @(posedge smp_clk);
                #0.1;
                if (dut.cap_done_toggle === toggle_before) begin
                    fail("capture done toggle not flipped at its expected edge");
                end
            end
        join
        wait (dut.u_core.u_measure.state == 0);
        read_register(ADDR_STATUS, status);
        if (status[6:0] != 7'h10) begin
            fail($sformatf("STATUS 0x%08x after a whole measurement, expected MEASURED alone", status));
        end

        sweep_core_request();
        sweep_smp_request();
        sweep_record(1'b0);
        sweep_record(1'b1);

        $display("handshake monitors: capture request %0d windows, %0d changed; capture done %0d windows, %0d changed",
                 windows[0], changes[0], windows[1], changes[1]);
        for (int c = 0; c < 2; c++) begin
            errors += changes[c];
        end
        if (errors != 0) begin
            $fatal(1, "tb_capture_reset: %0d errors", errors);
        end
        $display("tb_capture_reset: PASS");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "tb_capture_reset: stopped by its watchdog at %0t", $time);
    end

endmodule
