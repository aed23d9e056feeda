// ------------------------------------------------------------------
// tb_ack_reset.sv  Bridge handshakes across core and APB resets
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

    localparam real CORE_HALF   = 0.470588;
    localparam real APB_HALF    = 4.0;
    localparam real RESET_HOLD  = 66.0;
    localparam real PHASE_STEP  = 0.02;
    localparam int  PHASES      = 48;
    localparam int  CYCLE_LIMIT = 100;

    logic apb_clk = 1'b0;
    logic core_clk = 1'b0;
    int   errors = 0;

    // ack_skew.py defines SIC_ACK_SKEW in its copy of the bridge, whose APB
    // side sees each acknowledge bit through its own delay.
`ifdef SIC_ACK_SKEW
    localparam string BRIDGE = "skewed acknowledge path";
`else
    localparam string BRIDGE = "unskewed acknowledge path";
`endif

    task automatic fail(input string what);
        errors++;
        if (errors < 10) begin
            $error("%s", what);
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    // Both clocks stop between trials and start again with apb_clk
    // apb_phase later. The 48 steps of 20 ps cover one core_clk period.
    bit  clocks_on = 1'b0;
    real apb_phase = 0.0;

    always begin
        wait (clocks_on);
        while (clocks_on) begin
            #(CORE_HALF) core_clk = 1'b1;
            #(CORE_HALF) core_clk = 1'b0;
        end
    end

    always begin
        wait (clocks_on);
        #(apb_phase);
        while (clocks_on) begin
            #(APB_HALF) apb_clk = 1'b1;
            #(APB_HALF) apb_clk = 1'b0;
        end
    end

    task automatic restart_clocks(input real phase);
        clocks_on = 1'b0;
        #(2 * APB_HALF + 1.0);
        apb_phase = phase;
        clocks_on = 1'b1;
        repeat (2) @(posedge apb_clk);
    endtask

    // ------------------------------------------------------------------
    // Bridge with its reset chains
    // ------------------------------------------------------------------
    logic        apb_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        apb_reset;
    logic        core_reset;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0]  apb_pstrb = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        bus_request;
    logic [11:0] bus_address;
    logic        bus_write;
    logic [31:0] bus_write_data;
    logic [3:0]  bus_strobe;
    logic        bus_ack = 1'b0;
    logic [31:0] bus_read_data = '0;
    logic        bus_error = 1'b0;

    sic_reset_sync u_apb_reset (
        .clk         (apb_clk),
        .reset_n_pin (apb_rst_n),
        .reset       (apb_reset)
    );

    sic_reset_sync u_core_reset (
        .clk         (core_clk),
        .reset_n_pin (core_rst_n),
        .reset       (core_reset)
    );

    sic_apb_bridge u_bridge (
        .apb_clk        (apb_clk),
        .apb_reset      (apb_reset),
        .scan_en        (1'b0),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_nonsecure  (1'b0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .bus_request    (bus_request),
        .bus_address    (bus_address),
        .bus_write      (bus_write),
        .bus_write_data (bus_write_data),
        .bus_strobe     (bus_strobe),
        .bus_ack        (bus_ack),
        .bus_read_data  (bus_read_data),
        .bus_error      (bus_error)
    );

    // ------------------------------------------------------------------
    // Handshake monitors
    // ------------------------------------------------------------------
    bit watching = 1'b0;
    int ack_windows;
    int ack_changes;
    int request_windows;
    int request_changes;

    crossing_watch #(.NAME("acknowledge"), .WIDTH(34)) u_ack_watch (
        .enable         (watching),
        .word           (u_bridge.ack_word),
        .toggle         (u_bridge.ack_toggle),
        .copy           (u_bridge.ack_toggle_seen),
        .receiver_reset (apb_reset),
        .windows        (ack_windows),
        .changes        (ack_changes)
    );

    crossing_watch #(.NAME("request"), .WIDTH(50)) u_request_watch (
        .enable         (watching),
        .word           (u_bridge.request_word),
        .toggle         (u_bridge.request_toggle),
        .copy           (u_bridge.request_toggle_seen),
        .receiver_reset (core_reset),
        .windows        (request_windows),
        .changes        (request_changes)
    );

    // ------------------------------------------------------------------
    // Core bus model
    // ------------------------------------------------------------------
    // Words 0x010 to 0x017 hold the read patterns, and writes go to words
    // 0x020 to 0x02F. Each request is answered once, answer_cycles + 1
    // cycles later. A core reset drops an access unanswered and keeps the
    // words. A request launched at the edge where the reset rises arrives
    // in the first reset cycle and is dropped too, as in sic_regs.
    logic [31:0] registers [1024];
    int          answer_cycles = 3;
    int          requests = 0;
    int          writes_done = 0;
    bit          busy = 1'b0;
    int          countdown = 0;
    logic [11:0] held_address;
    bit          held_write;
    logic        core_reset_before = 1'b0;

    always @(posedge core_clk) begin
        bus_ack       <= 1'b0;
        bus_read_data <= '0;
        bus_error     <= 1'b0;
        if (bus_request && core_reset_before) begin
            fail("bus_request launched in core reset");
        end
        core_reset_before = core_reset;
        if (core_reset) begin
            busy = 1'b0;
        end else if (bus_request) begin
            requests++;
            if (busy) begin
                fail("bus_request while an access is executing");
            end
            busy         = 1'b1;
            countdown    = answer_cycles;
            held_address = bus_address;
            held_write   = bus_write;
            if (bus_write) begin
                for (int b = 0; b < 4; b++) begin
                    if (bus_strobe[b]) begin
                        registers[bus_address[11:2]][8*b +: 8] = bus_write_data[8*b +: 8];
                    end
                end
                writes_done++;
            end
        end else if (busy) begin
            if (countdown == 0) begin
                busy      = 1'b0;
                bus_ack   <= 1'b1;
                bus_error <= held_address[11];
                if (!held_write && !held_address[11]) begin
                    bus_read_data <= registers[held_address[11:2]];
                end
            end else begin
                countdown--;
            end
        end
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------
    // Returns the completing cycle's read data and error. apb_rst_n resets
    // the master too, and a transfer cut short returns aborted.
    task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
        int cycles;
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
        cycles      = 0;
        aborted     = 1'b0;
        read_data   = '0;
        error       = 1'b0;
        forever begin
            @(posedge apb_clk);
            cycles++;
            if (apb_rst_n === 1'b0) begin
                aborted = 1'b1;
                break;
            end
            if (apb_pready === 1'b1) begin
                read_data = apb_prdata;
                error     = apb_pslverr;
                break;
            end
            if (cycles > CYCLE_LIMIT) begin
                fail($sformatf("transfer to 0x%03x never completed", address));
                aborted = 1'b1;
                break;
            end
        end
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Read outcomes
    task automatic judge_read(input string sweep, input logic [11:0] address, input logic [31:0] want,
                              input logic [31:0] read_data, input bit error, ref int values, ref int refusals);
        if (!error && read_data === want) begin
            values++;
        end else if (error && read_data === '0) begin
            refusals++;
        end else begin
            fail($sformatf("%s: read of 0x%03x returned 0x%08x pslverr %b, expected 0x%08x or a refusal", sweep,
                           address, read_data, error, want));
        end
    endtask

    // Resets released on both sides
    task automatic settle();
        wait (core_reset === 1'b0 && apb_reset === 1'b0);
        wait (u_bridge.core_reset_status === 1'b0 && u_bridge.apb_reset_status === 1'b0);
        repeat (2) @(posedge apb_clk);
    endtask

    // ------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------
    localparam logic [31:0] PATTERNS [8] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'hffff_0000,
                                             32'h0000_ffff, 32'h8000_0001, 32'h7fff_fffe, 32'hc3c3_c3c3};

    int trial = 0;

    // Core reset pin falling 0 to 30 core_clk edges after the edge that
    // takes bus_ack, so that the reset acts over the acknowledge's crossing
    // and the APB side's take. The core answers 3 to 6 cycles after the
    // request.
    task automatic sweep_core_reset();
        int          values = 0;
        int          refusals = 0;
        int          trials = 0;
        logic [11:0] address;
        logic [31:0] read_data;
        bit          error;
        bit          aborted;

        for (int step = 0; step < PHASES; step++) begin
            for (int edges = 0; edges <= 30; edges++) begin
                for (int latency = 2; latency <= 5; latency++) begin
                    restart_clocks(step * PHASE_STEP);
                    trial++;
                    trials++;
                    address       = 12'h040 + 12'(4 * (trial % 8));
                    answer_cycles = latency;
                    fork
                        transfer(address, 1'b0, '0, read_data, error, aborted);
                        begin
                            @(posedge core_clk iff bus_ack === 1'b1);
                            repeat (edges) @(posedge core_clk);
                            #0.1;
                            core_rst_n = 1'b0;
                            #(RESET_HOLD);
                            core_rst_n = 1'b1;
                        end
                    join
                    if (aborted) begin
                        fail("core reset sweep: read aborted");
                    end else begin
                        judge_read("core reset sweep", address, PATTERNS[trial % 8], read_data, error, values, refusals);
                    end
                    settle();
                end
            end
        end
        $display("core reset over the acknowledge: %0d trials, %0d reads of the value, %0d refused, %0d wrong",
                 trials, values, refusals, trials - values - refusals);
    endtask

    // APB reset pin falling from 0 to 96 ns after the transfer starts, so
    // that the reset acts at the launch edge, at the edge after the core's
    // take, while the access waits for its acknowledge, or after it ends.
    // Writes and reads alternate.
    task automatic sweep_apb_reset();
        int          trials = 0;
        int          completed = 0;
        int          aborts = 0;
        int          refusals = 0;
        int          taken = 0;
        int          repeated = 0;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        bit          write;
        int          writes_before;

        for (int step = 0; step < PHASES; step++) begin
            for (int offset = 0; offset <= 48; offset++) begin
                restart_clocks(step * PHASE_STEP);
                trial++;
                trials++;
                write         = (offset % 2) == 0;
                address       = write ? 12'h080 + 12'(4 * (trial % 16)) : 12'h040 + 12'(4 * (trial % 8));
                data          = {8'(trial), 24'h5ca1ab} ^ 32'(step);
                answer_cycles = 2 + trial % 3;
                writes_before = writes_done;
                fork
                    transfer(address, write, data, read_data, error, aborted);
                    begin
                        #(2.0 * offset);
                        apb_rst_n = 1'b0;
                        #(RESET_HOLD);
                        @(negedge apb_clk);
                        apb_rst_n = 1'b1;
                    end
                join
                if (aborted) begin
                    aborts++;
                end else if (write) begin
                    if (error) begin
                        refusals++;
                    end else if (read_data !== '0) begin
                        fail($sformatf("APB reset sweep: write returned read data 0x%08x", read_data));
                    end else begin
                        completed++;
                    end
                end else begin
                    judge_read("APB reset sweep", address, PATTERNS[trial % 8], read_data, error, completed, refusals);
                end
                if (writes_done > writes_before + 1) begin
                    repeated++;
                    fail($sformatf("APB reset sweep: write to 0x%03x executed %0d times", address,
                                   writes_done - writes_before));
                end
                if (write && !aborted && !error && writes_done == writes_before) begin
                    fail($sformatf("APB reset sweep: completed write to 0x%03x never executed", address));
                end
                taken += writes_done - writes_before;

                // First transfer after the reset, setup in its first cycle
                if (write) begin
                    check_word("APB reset sweep", address, (writes_done > writes_before) ? data : registers[address[11:2]]);
                end
                settle();
                if (writes_done > writes_before + 1) begin
                    fail("APB reset sweep: write repeated after the next transfer");
                end
            end
        end
        $display("APB reset over the request: %0d trials, %0d completed, %0d refused, %0d aborted, %0d writes taken, %0d repeated",
                 trials, completed, refusals, aborts, taken, repeated);
    endtask

    // Core and APB resets in either order, the APB pin falling 4 to 88 ns
    // into the transfer and the core pin from 48 ns before it to 48 ns
    // after
    localparam real BOTH_APART [15] = '{-48.0, -32.0, -24.0, -16.0, -8.0, -4.0, -2.0, 0.0, 2.0, 4.0, 8.0, 16.0,
                                        24.0, 32.0, 48.0};

    task automatic sweep_both_resets();
        int          trials = 0;
        int          completed = 0;
        int          aborts = 0;
        int          refusals = 0;
        int          taken = 0;
        int          repeated = 0;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        bit          write;
        int          writes_before;
        real         apb_fall;
        real         core_fall;

        for (int step = 0; step < 16; step++) begin
            for (int place = 0; place < 8; place++) begin
                for (int apart = 0; apart < 15; apart++) begin
                    restart_clocks(step * 3 * PHASE_STEP);
                    trial++;
                    trials++;
                    write         = ((place + apart) % 2) == 0;
                    address       = write ? 12'h080 + 12'(4 * (trial % 16)) : 12'h040 + 12'(4 * (trial % 8));
                    data          = {8'(trial), 24'hb07e55} ^ 32'(step);
                    answer_cycles = 2 + trial % 3;
                    writes_before = writes_done;
                    apb_fall      = 4.0 + 12.0 * place;
                    core_fall     = apb_fall + BOTH_APART[apart];
                    if (core_fall < 0.0) begin
                        apb_fall  -= core_fall;
                        core_fall = 0.0;
                    end
                    fork
                        transfer(address, write, data, read_data, error, aborted);
                        begin
                            #(apb_fall);
                            apb_rst_n = 1'b0;
                            #(RESET_HOLD);
                            @(negedge apb_clk);
                            apb_rst_n = 1'b1;
                        end
                        begin
                            #(core_fall);
                            core_rst_n = 1'b0;
                            #(RESET_HOLD);
                            core_rst_n = 1'b1;
                        end
                    join
                    if (aborted) begin
                        aborts++;
                    end else if (error) begin
                        if (read_data !== '0) begin
                            fail($sformatf("both resets: refused access returned 0x%08x", read_data));
                        end
                        refusals++;
                    end else if (write) begin
                        if (read_data !== '0) begin
                            fail($sformatf("both resets: write returned read data 0x%08x", read_data));
                        end
                        completed++;
                    end else begin
                        judge_read("both resets", address, PATTERNS[trial % 8], read_data, error, completed, refusals);
                    end
                    if (writes_done > writes_before + 1) begin
                        repeated++;
                        fail($sformatf("both resets: write to 0x%03x executed %0d times", address,
                                       writes_done - writes_before));
                    end
                    taken += writes_done - writes_before;
                    settle();
                    if (write) begin
                        check_word("both resets", address, (writes_done > writes_before) ? data : registers[address[11:2]]);
                    end
                    if (writes_done > writes_before + 1) begin
                        fail("both resets: write repeated after the next transfer");
                    end
                end
            end
        end
        $display("both resets over an access: %0d trials, %0d completed, %0d refused, %0d aborted, %0d writes taken, %0d repeated",
                 trials, completed, refusals, aborts, taken, repeated);
    endtask

    // Read back
    task automatic check_word(input string sweep, input logic [11:0] address, input logic [31:0] want);
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        transfer(address, 1'b0, '0, read_data, error, aborted);
        if (aborted || error || read_data !== want) begin
            fail($sformatf("%s: read back of 0x%03x returned 0x%08x pslverr %b, expected 0x%08x", sweep, address,
                           read_data, error, want));
        end
    endtask

    initial begin
        for (int i = 0; i < 1024; i++) begin
            registers[i] = '0;
        end
        for (int i = 0; i < 8; i++) begin
            registers[16 + i] = PATTERNS[i];
        end

        // Both resets from the start
        clocks_on = 1'b1;
        #(RESET_HOLD);
        core_rst_n = 1'b1;
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        settle();
        watching = 1'b1;
        check_word("start", 12'h044, PATTERNS[1]);

        sweep_core_reset();
        sweep_apb_reset();
        sweep_both_resets();

        $display("handshake monitors: %0d acknowledge windows, %0d changed; %0d request windows, %0d changed",
                 ack_windows, ack_changes, request_windows, request_changes);
        errors += ack_changes + request_changes;
        if (errors != 0) begin
            $fatal(1, "tb_ack_reset: %0d errors", errors);
        end
        $display("tb_ack_reset: PASS, %s, %0d core requests, %0d writes", BRIDGE, requests, writes_done);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "tb_ack_reset: stopped by its watchdog at %0t", $time);
    end

endmodule
