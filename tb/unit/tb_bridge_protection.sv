// ------------------------------------------------------------------
// tb_bridge_protection.sv  Unit bench of the bridge's write protection
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

    logic apb_clk = 1'b0;
    logic core_clk = 1'b0;
    real  core_half_ns = 0.470588;
    int   errors = 0;
    real  core_period_ns = 0.0;

    initial begin
        void'($value$plusargs("core_half_ns=%f", core_half_ns));
    end

    always #4 apb_clk = ~apb_clk;
    always #(core_half_ns) core_clk = ~core_clk;

    initial begin
        realtime first_edge;
        @(posedge core_clk);
        first_edge = $realtime;
        @(posedge core_clk);
        core_period_ns = $realtime - first_edge;
    end

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $error("%s", what);
        end
    endtask

    // ------------------------------------------------------------------
    // Bridge with its reset chains
    // ------------------------------------------------------------------
    logic        apb_rst_n = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        apb_reset;
    logic        core_reset;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0]  apb_pstrb = '0;
    logic        apb_nonsecure = 1'b0;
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
        .apb_nonsecure  (apb_nonsecure),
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
    // Core model
    // ------------------------------------------------------------------
    // Words at 0x000 to 0x3FC are registers, and addresses from 0x800 up
    // give an error. Each request is answered once, after 1 to 16 cycles,
    // and must be the oldest transfer that the master expects to reach
    // the core.
    typedef struct packed {
        logic [11:0] address;
        logic        write;
        logic [31:0] data;
        logic [3:0]  strobe;
    } request_t;

    logic [31:0] registers [1024];
    request_t    expected [$];
    int          requests = 0;
    bit          busy = 1'b0;
    int          countdown = 0;
    request_t    held;

    initial begin
        for (int i = 0; i < 1024; i++) begin
            registers[i] = '0;
        end
    end

    always @(posedge core_clk) begin
        request_t want;
        bus_ack       <= 1'b0;
        bus_read_data <= '0;
        bus_error     <= 1'b0;
        if (core_reset) begin
            busy = 1'b0;
            if (bus_request) begin
                fail("bus_request during core reset");
            end
        end else if (bus_request) begin
            requests++;
            if (busy) begin
                fail("bus_request while an access is executing");
            end
            held = '{bus_address, bus_write, bus_write_data, bus_write ? bus_strobe : 4'h0};
            if (expected.size() == 0) begin
                fail($sformatf("unexpected request: address 0x%03x write %b data 0x%08x",
                               held.address, held.write, held.data));
            end else begin
                want = expected.pop_front();
                if (held !== want) begin
                    fail($sformatf("request 0x%03x %b 0x%08x %h, expected 0x%03x %b 0x%08x %h",
                                   held.address, held.write, held.data, held.strobe,
                                   want.address, want.write, want.data, want.strobe));
                end
            end
            busy      = 1'b1;
            countdown = $urandom_range(0, 15);
            if (held.write && !held.address[11]) begin
                for (int b = 0; b < 4; b++) begin
                    if (held.strobe[b]) begin
                        registers[held.address[11:2]][8*b +: 8] = held.data[8*b +: 8];
                    end
                end
            end
        end else if (busy) begin
            if (countdown == 0) begin
                busy      = 1'b0;
                bus_ack   <= 1'b1;
                bus_error <= held.address[11];
                if (!held.write && !held.address[11]) begin
                    bus_read_data <= registers[held.address[11:2]];
                end
            end else begin
                countdown--;
            end
        end
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------
    // apb_pprot[1] is held with the address from the setup phase to the
    // completion. A transfer that an APB reset cuts short returns with
    // aborted set. A transfer that should reach the core is queued for the
    // core model; one that is refused is not, so a refused transfer that
    // launches shows there as unexpected.
    int completions = 0;

    task automatic transfer(input logic [11:0] address, input bit write, input bit nonsecure,
                            input logic [31:0] data, input logic [3:0] strobe, input bit reaches,
                            output logic [31:0] read_data, output bit error, output int cycles,
                            output bit aborted);
        @(posedge apb_clk);
        #1;
        if (reaches) begin
            expected.push_back('{address, write, write ? data : 32'h0, write ? strobe : 4'h0});
        end
        apb_paddr     = address;
        apb_pwrite    = write;
        apb_pwdata    = write ? data : 32'h0;
        apb_pstrb     = write ? strobe : 4'h0;
        apb_nonsecure = nonsecure;
        apb_psel      = 1'b1;
        apb_penable   = 1'b0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        cycles      = 0;
        aborted     = 1'b0;
        forever begin
            @(posedge apb_clk);
            cycles++;
            if (apb_pready === 1'b1) begin
                break;
            end
            if (apb_rst_n === 1'b0) begin
                aborted = 1'b1;
                break;
            end
            if (cycles > 200) begin
                fail($sformatf("transfer at 0x%03x never completed", address));
                break;
            end
        end
        read_data = apb_prdata;
        error     = apb_pslverr;
        if (!aborted) begin
            completions++;
        end
        if (!aborted && write && read_data !== '0) begin
            fail($sformatf("apb_prdata 0x%08x for a write at 0x%03x", read_data, address));
        end
        #1;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_nonsecure = 1'b0;
    endtask

    // A refused transfer completes with an error, no data, in the second
    // access cycle, and reaches no register.
    task automatic refused_write(input logic [11:0] address, input logic [31:0] data, input string where,
                                 input bit timed = 1'b1);
        logic [31:0] read_data;
        logic [31:0] previous_word;
        bit          error;
        bit          aborted;
        int          cycles;
        int          requests_before;
        requests_before = requests;
        previous_word   = registers[address[11:2]];
        transfer(address, 1'b1, 1'b1, data, 4'hf, 1'b0, read_data, error, cycles, aborted);
        if (error !== 1'b1) begin
            fail($sformatf("%s: no apb_pslverr on a non-secure write at 0x%03x", where, address));
        end
        if (timed && cycles != 2) begin
            fail($sformatf("%s: non-secure write at 0x%03x completed after %0d access cycles", where,
                           address, cycles));
        end
        repeat (2) @(posedge apb_clk);
        if (requests != requests_before) begin
            fail($sformatf("%s: non-secure write at 0x%03x reached the core", where, address));
        end
        if (registers[address[11:2]] !== previous_word) begin
            fail($sformatf("%s: non-secure write changed the word at 0x%03x", where, address));
        end
    endtask

    task automatic checked_read(input logic [11:0] address, input bit nonsecure, input logic [31:0] want,
                                input bit want_error, input string where);
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        int          cycles;
        transfer(address, 1'b0, nonsecure, '0, 4'h0, 1'b1, read_data, error, cycles, aborted);
        if (error !== want_error || read_data !== want) begin
            fail($sformatf("%s: read of 0x%03x (pprot[1] %b) gave 0x%08x pslverr %b, expected 0x%08x pslverr %b",
                           where, address, nonsecure, read_data, error, want, want_error));
        end
    endtask

    task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input string where);
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        int          cycles;
        transfer(address, 1'b1, 1'b0, data, strobe, 1'b1, read_data, error, cycles, aborted);
        if (error !== address[11]) begin
            fail($sformatf("%s: secure write to 0x%03x gave pslverr %b", where, address, error));
        end
    endtask

    // ------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------
    logic [31:0] model [1024];
    int          secure_writes = 0;
    int          nonsecure_writes = 0;
    int          nonsecure_reads = 0;

    task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        if (!address[11]) begin
            for (int b = 0; b < 4; b++) begin
                if (strobe[b]) begin
                    model[address[11:2]][8*b +: 8] = data[8*b +: 8];
                end
            end
        end
    endtask

    function automatic logic [31:0] model_read(input logic [11:0] address);
        return address[11] ? 32'h0 : model[address[11:2]];
    endfunction

    function automatic logic [11:0] random_address();
        if ($urandom_range(0, 9) == 0) begin
            return {1'b1, 11'($urandom())};
        end
        return {2'b00, 8'($urandom()), 2'($urandom())};
    endfunction

    initial begin
        logic [31:0] data;
        logic [11:0] address;
        logic [3:0]  strobe;
        logic [31:0] read_data;
        bit          error;
        bit          aborted;
        int          cycles;
        int          requests_before;
        int          completions_before;
        int          kind;

        for (int i = 0; i < 1024; i++) begin
            model[i] = '0;
        end

        // Both domains out of reset
        #1;
        apb_rst_n  = 1'b0;
        core_rst_n = 1'b0;
        #64;
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
        repeat (6) @(posedge apb_clk);

        // Random mix of secure and non-secure reads and writes
        for (int n = 0; n < 600; n++) begin
            address = random_address();
            data    = $urandom();
            strobe  = 4'($urandom());
            kind    = $urandom_range(0, 3);
            case (kind)
                0: begin
                    checked_write(address, data, strobe, "random");
                    model_write(address, data, strobe);
                    secure_writes++;
                end
                1: begin
                    refused_write(address, data, "random");
                    nonsecure_writes++;
                end
                2: begin
                    checked_read(address, 1'b0, model_read(address), address[11], "random");
                end
                default: begin
                    checked_read(address, 1'b1, model_read(address), address[11], "random");
                    nonsecure_reads++;
                end
            endcase
        end

        // Non-secure write between two secure accesses to one word, back
        // to back
        for (int n = 0; n < 16; n++) begin
            address = {2'b00, 8'(n), 2'b00};
            data    = $urandom();
            checked_write(address, data, 4'hf, "around");
            model_write(address, data, 4'hf);
            refused_write(address, ~data, "around");
            checked_read(address, 1'b0, model_read(address), 1'b0, "around");
            refused_write(address, data ^ 32'h00ff_00ff, "around");
            data = $urandom();
            checked_write(address, data, 4'h5, "around");
            model_write(address, data, 4'h5);
            checked_read(address, 1'b1, model_read(address), 1'b0, "around");
        end

        // Core domain in reset: every access refused
        core_rst_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        requests_before = requests;
        refused_write(12'h020, 32'hdead_beef, "core reset");
        transfer(12'h020, 1'b0, 1'b1, '0, 4'h0, 1'b0, read_data, error, cycles, aborted);
        if (error !== 1'b1 || read_data !== '0) begin
            fail("core reset: non-secure read not refused");
        end
        if (requests != requests_before) begin
            fail("core reset: a request reached the core");
        end

        // Non-secure write in the first cycle after the core reset ends,
        // then a secure access
        @(negedge apb_clk);
        core_rst_n = 1'b1;
        refused_write(12'h024, 32'h1357_9bdf, "after core reset");
        checked_write(12'h024, 32'h2468_ace0, 4'hf, "after core reset");
        model_write(12'h024, 32'h2468_ace0, 4'hf);
        checked_read(12'h024, 1'b0, model_read(12'h024), 1'b0, "after core reset");

        // APB reset in each cycle of a non-secure write: nothing reaches
        // the core, and the next secure access completes normally
        for (int n = 0; n < 12; n++) begin
            requests_before = requests;
            fork
                begin
                    transfer(12'h040, 1'b1, 1'b1, $urandom(), 4'hf, 1'b0, read_data, error, cycles, aborted);
                end
                begin
                    @(posedge apb_clk);
                    repeat (n % 4) @(posedge apb_clk);
                    #2;
                    apb_rst_n = 1'b0;
                end
            join
            #64;
            if (requests != requests_before) begin
                fail("APB reset: a non-secure write reached the core");
            end
            @(negedge apb_clk);
            apb_rst_n = 1'b1;
            checked_read(12'h040, 1'b0, model_read(12'h040), 1'b0, "APB reset");
        end

        // Non-secure write whose setup phase is in the first cycle after
        // the APB reset ends: one completion, with an error
        for (int n = 0; n < 4; n++) begin
            @(negedge apb_clk);
            apb_rst_n = 1'b0;
            if (n >= 2) begin
                core_rst_n = 1'b0;
            end
            #64;
            core_rst_n = 1'b1;
            @(negedge apb_clk);
            apb_rst_n = 1'b1;
            completions_before = completions;
            refused_write(12'h044, $urandom(), "after APB reset", 1'b0);
            repeat (4) @(posedge apb_clk);
            if (completions != completions_before + 1) begin
                fail("after APB reset: the non-secure write completed other than once");
            end
            data = $urandom();
            checked_write(12'h044, data, 4'hf, "after APB reset");
            model_write(12'h044, data, 4'hf);
            checked_read(12'h044, 1'b1, model_read(12'h044), 1'b0, "after APB reset");
        end

        repeat (8) @(posedge apb_clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d secure transfers never reached the core", expected.size()));
        end
        if (errors != 0) begin
            $fatal(1, "tb_bridge_protection: %0d errors", errors);
        end
        $display("tb_bridge_protection: PASS, core_clk period %0.3f ns, %0d core requests, %0d secure writes, %0d non-secure writes, %0d non-secure reads",
                 core_period_ns, requests, secure_writes, nonsecure_writes, nonsecure_reads);
        $finish;
    end

endmodule
