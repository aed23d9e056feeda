// ------------------------------------------------------------------
// read_only_decode.sv  Bridge write refusal over every word address
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

    logic apb_clk = 1'b0;
    logic core_clk = 1'b0;
    int   errors = 0;

    always #4 apb_clk = ~apb_clk;
    always #0.470588 core_clk = ~core_clk;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $error("%s", what);
        end
    endtask

    // The words whose writes release 1.3 refuses: the read-only registers
    // and the unmapped words among and above them, in the form that the
    // layout's spare gates implement
    function automatic bit refused_word(input logic [9:0] word);
        return word[9]
             | (~word[8] & (word[7] | word[6]))
             | ((word[9:4] == 6'd0) & ((word[3:1] == 3'd0) | (word[3] & (word[2:0] != 3'd0))));
    endfunction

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
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        bus_request;
    logic [11:0] bus_address;
    logic        bus_write;
    logic [31:0] bus_write_data;
    logic [3:0]  bus_strobe;
    logic        bus_ack = 1'b0;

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
        .bus_read_data  (32'h0),
        .bus_error      (1'b0)
    );

    // ------------------------------------------------------------------
    // Core that takes every request
    // ------------------------------------------------------------------
    int          requests = 0;
    logic [11:0] last_address;

    always @(posedge core_clk) begin
        bus_ack <= 1'b0;
        if (bus_request) begin
            requests++;
            last_address = bus_address;
            bus_ack <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Secure write to each word
    // ------------------------------------------------------------------
    initial begin
        int cycles;
        int requests_before;
        int refused_count;
        bit refused;

        // The decode against the register map: every read-only register
        // refused, every writable one and the bank window accepted
        for (int word = 0; word < 1024; word++) begin
            bit read_only;
            bit writable;
            read_only = word inside {[10'h000:10'h001], [10'h009:10'h00A], [10'h00C:10'h00F], [10'h040:10'h04D], [10'h050:10'h05D]};
            writable  = word inside {[10'h002:10'h008], 10'h010, [10'h020:10'h03B], [10'h100:10'h1FF]};
            if ((read_only && !refused_word(10'(word))) || (writable && refused_word(10'(word)))) begin
                fail($sformatf("word 0x%03x is %s, and the decode %s it", word, read_only ? "read-only" : "writable",
                               refused_word(10'(word)) ? "refuses" : "accepts"));
            end
        end

        #1;
        apb_rst_n  = 1'b0;
        core_rst_n = 1'b0;
        #64;
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
        repeat (6) @(posedge apb_clk);

        refused_count = 0;
        for (int word = 0; word < 1024; word++) begin
            requests_before = requests;
            @(posedge apb_clk);
            #1;
            apb_paddr   = {10'(word), 2'($urandom())};
            apb_pwrite  = 1'b1;
            apb_pwdata  = $urandom();
            apb_pstrb   = 4'hF;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            @(posedge apb_clk);
            #1;
            apb_penable = 1'b1;
            cycles = 0;
            do begin
                @(posedge apb_clk);
                cycles++;
            end while (apb_pready !== 1'b1 && cycles < 100);
            refused = (apb_pslverr === 1'b1);
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            repeat (4) @(posedge apb_clk);

            if (refused != refused_word(10'(word))) begin
                fail($sformatf("word 0x%03x (address 0x%03x): write %s, expected %s", word, 4 * word,
                               refused ? "refused" : "accepted", refused_word(10'(word)) ? "refused" : "accepted"));
            end
            if (refused && (cycles != 2 || requests != requests_before)) begin
                fail($sformatf("word 0x%03x: refused after %0d access cycles with %0d requests", word, cycles,
                               requests - requests_before));
            end
            if (!refused && (requests != requests_before + 1 || last_address[11:2] != 10'(word))) begin
                fail($sformatf("word 0x%03x: accepted with %0d requests", word, requests - requests_before));
            end
            refused_count += refused;
        end

        if (errors != 0) begin
            $fatal(1, "read_only_decode: %0d errors", errors);
        end
        $display("read_only_decode: PASS, %0d of 1024 words refused", refused_count);
        $finish;
    end

endmodule
