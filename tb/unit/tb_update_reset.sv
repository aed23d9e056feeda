// ------------------------------------------------------------------
// tb_update_reset.sv  Update crossing across a core reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

    localparam real         CORE_HALF    = 0.470588;
    localparam real         SMP_HALF     = 1.017253;
    localparam real         RESET_HOLD   = 66.0;
    localparam real         PHASE_STEP   = 0.05;
    localparam int          PHASES       = 41;
    localparam real         VALID_DELAY  = 0.80;
    localparam real         TOGGLE_DELAY = 0.90;
    localparam real         STATUS_DELAY = 0.90;
    localparam logic [31:0] CMD_APPLY    = 32'h0000_0004;
    localparam logic [14:0] RESET_CODE   = 15'h7f00;

    logic core_clk = 1'b0;
    logic smp_clk = 1'b0;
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
    // Both clocks stop between trials and start again with smp_clk
    // smp_phase later. A trial starts at a fixed core_clk edge, so that the
    // phase moves the smp_clk edges against every core event.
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

    task automatic restart_clocks(input real phase);
        clocks_on = 1'b0;
        #(4 * SMP_HALF + 1.0);
        smp_phase = phase;
        clocks_on = 1'b1;
        repeat (8) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // Resets and status crossings
    // ------------------------------------------------------------------
    // Both status paths take 0.90 ns, close to their bound, so that the
    // sample side sees the core reset as late as it can.
    logic core_rst_n = 1'b0;
    logic smp_rst_n = 1'b0;
    logic core_reset;
    logic smp_reset;
    wire  core_reset_delayed;
    wire  smp_reset_delayed;
    logic core_reset_status;

    sic_reset_sync u_core_reset (
        .clk         (core_clk),
        .reset_n_pin (core_rst_n),
        .reset       (core_reset)
    );

    sic_reset_sync u_smp_reset (
        .clk         (smp_clk),
        .reset_n_pin (smp_rst_n),
        .reset       (smp_reset)
    );

    assign #(STATUS_DELAY) core_reset_delayed = core_reset;
    assign #(STATUS_DELAY) smp_reset_delayed  = smp_reset;

    sic_sync #(.STAGES(2), .WIDTH(1)) u_core_reset_smp_sync (
        .clk      (smp_clk),
        .async_in (core_reset_delayed),
        .sync_out (core_reset_status)
    );

    // ------------------------------------------------------------------
    // Core, the sender
    // ------------------------------------------------------------------
    // The core's solver stays in place, and the solver model below drives
    // its result nets.
    logic         bus_request = 1'b0;
    logic [11:0]  bus_address = '0;
    logic         bus_write = 1'b0;
    logic [31:0]  bus_write_data = '0;
    logic [3:0]   bus_strobe = '0;
    logic         bus_ack;
    logic [31:0]  bus_read_data;
    logic         bus_error;
    logic         update_toggle;
    logic [240:0] update_word;

    sic_core u_core (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .scan_en            (1'b0),
        .bus_request        (bus_request),
        .bus_address        (bus_address),
        .bus_write          (bus_write),
        .bus_write_data     (bus_write_data),
        .bus_strobe         (bus_strobe),
        .bus_ack            (bus_ack),
        .bus_read_data      (bus_read_data),
        .bus_error          (bus_error),
        .cap_request_toggle (),
        .cap_request_word   (),
        .update_toggle      (update_toggle),
        .update_word        (update_word),
        .cap_done_toggle    (1'b0),
        .cap_done_word      ('0),
        .smp_reset_status   (smp_reset_delayed),
        .cap_read_enable    (),
        .cap_read_address   (),
        .cap_read_data      ('0)
    );

    // ------------------------------------------------------------------
    // Crossing paths
    // ------------------------------------------------------------------
    // Each bit has its own delay inside one core_clk period. The valid bit
    // is the slowest, and the codes and coefficients spread from 0.05 to
    // 0.75 ns.
    wire [240:0] update_word_delayed;
    wire         update_toggle_delayed;

    for (genvar b = 0; b < 240; b++) begin : g_word_path
        localparam real DELAY = 0.05 + 0.05 * ((b * 7) % 15);
        assign #(DELAY) update_word_delayed[b] = update_word[b];
    end

    assign #(VALID_DELAY)  update_word_delayed[240] = update_word[240];
    assign #(TOGGLE_DELAY) update_toggle_delayed    = update_toggle;

    // ------------------------------------------------------------------
    // Tap output, the receiver
    // ------------------------------------------------------------------
    logic         slot_sync = 1'b0;
    logic         slot;
    logic         update_pending;
    logic [119:0] coefficients;
    logic [119:0] tap_code;
    logic         tap_strobe;

    sic_tap_out u_tap_out (
        .smp_clk           (smp_clk),
        .smp_reset         (smp_reset),
        .scan_en           (1'b0),
        .core_reset_status (core_reset_status),
        .slot_sync         (slot_sync),
        .update_toggle     (update_toggle_delayed),
        .update_word       (update_word_delayed),
        .capture_busy      (1'b0),
        .slot              (slot),
        .update_pending    (update_pending),
        .coefficients      (coefficients),
        .tap_code          (tap_code),
        .tap_strobe        (tap_strobe)
    );

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------
    // From the end of the first reset on, nothing on the ports or the
    // update word may be unknown.
    bit watching = 1'b0;
    int update_windows;
    int update_changes;
    int strobes = 0;

    crossing_watch #(.NAME("update"), .WIDTH(241)) u_update_watch (
        .enable         (watching),
        .word           (update_word),
        .toggle         (update_toggle),
        .copy           (u_tap_out.update_toggle_seen),
        .receiver_reset (smp_reset),
        .windows        (update_windows),
        .changes        (update_changes)
    );

    always @(posedge smp_clk) begin
        if (tap_strobe === 1'b1) begin
            strobes++;
        end
        if (watching && $isunknown({tap_code, coefficients, tap_strobe})) begin
            fail("tap_code, coefficients or tap_strobe unknown");
        end
    end

    always @(posedge core_clk) begin
        if (watching && $isunknown({update_word, update_toggle})) begin
            fail("update_word or update_toggle unknown");
        end
    end

    // ------------------------------------------------------------------
    // Solver model
    // ------------------------------------------------------------------
    // At solver_start it writes the eight codes and six coefficients of
    // the current pattern, then raises solver_done. finishing fires four
    // edges before that, so the update toggle flips at the sixth edge after
    // it. The model's outputs are forced onto the core's solver nets for
    // the whole run.
    logic        solver_done = 1'b0;
    logic        code_write = 1'b0;
    logic [2:0]  code_index = '0;
    logic [14:0] code_value = '0;
    logic        coef_write = 1'b0;
    logic [2:0]  coef_index = '0;
    logic [19:0] coef_value = '0;
    logic [14:0] pattern_code;
    logic [19:0] pattern_coef;
    int          solver_step = -1;
    event        finishing;

    localparam int SOLVER_LAST = 20;

    initial begin
        force u_core.solver_done       = solver_done;
        force u_core.solver_normalized = 1'b0;
        force u_core.code_write        = code_write;
        force u_core.code_index        = code_index;
        force u_core.code_value        = code_value;
        force u_core.coef_write        = coef_write;
        force u_core.coef_index        = coef_index;
        force u_core.coef_value        = coef_value;
        force u_core.cycles_write      = 1'b0;
        force u_core.count_write       = 1'b0;
    end

    always @(posedge core_clk) begin
        code_write  <= 1'b0;
        coef_write  <= 1'b0;
        solver_done <= 1'b0;
        if (core_reset) begin
            solver_step = -1;
        end else if (u_core.solver_start) begin
            solver_step = 0;
        end else if (solver_step >= 0) begin
            if (solver_step < 8) begin
                code_write <= 1'b1;
                code_index <= 3'(solver_step);
                code_value <= code_of(pattern_code, solver_step);
            end else if (solver_step < 14) begin
                coef_write <= 1'b1;
                coef_index <= 3'(solver_step - 8);
                coef_value <= coef_of(pattern_coef, solver_step - 8);
            end
            if (solver_step == SOLVER_LAST - 4) begin
                -> finishing;
            end
            if (solver_step == SOLVER_LAST) begin
                solver_done <= 1'b1;
                solver_step = -1;
            end else begin
                solver_step++;
            end
        end
    end

    function automatic logic [14:0] code_of(input logic [14:0] base, input int tap);
        return base ^ 15'(tap << 4);
    endfunction

    function automatic logic [19:0] coef_of(input logic [19:0] base, input int index);
        return base ^ 20'(index << 8);
    endfunction

    function automatic logic [119:0] codes_of(input logic [14:0] base);
        logic [119:0] codes;
        for (int t = 0; t < 8; t++) begin
            codes[15 * t +: 15] = code_of(base, t);
        end
        return codes;
    endfunction

    function automatic logic [119:0] coefs_of(input logic [19:0] base);
        logic [119:0] coefs;
        for (int j = 0; j < 6; j++) begin
            coefs[20 * j +: 20] = coef_of(base, j);
        end
        return coefs;
    endfunction

    // ------------------------------------------------------------------
    // Bus port
    // ------------------------------------------------------------------
    task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
        int cycles = 0;
        @(posedge core_clk);
        #0.1;
        bus_request    = 1'b1;
        bus_address    = address;
        bus_write      = write;
        bus_write_data = data;
        bus_strobe     = 4'hf;
        @(posedge core_clk);
        #0.1;
        bus_request = 1'b0;
        do begin
            @(posedge core_clk);
            cycles++;
        end while (bus_ack !== 1'b1 && cycles < 20);
        read_data = bus_read_data;
        error     = bus_error;
        if (bus_ack !== 1'b1) begin
            fail($sformatf("access to 0x%03x never acknowledged", address));
        end
    endtask

    task automatic write_command(input logic [31:0] command);
        logic [31:0] read_data;
        bit          error;
        access(12'h00c, 1'b1, command, read_data, error);
        if (error) begin
            fail($sformatf("CMD write 0x%08x refused", command));
        end
    endtask

    function automatic logic [31:0] coef_word(input logic [19:0] coef);
        return {{6{coef[19]}}, coef[19:10], {6{coef[9]}}, coef[9:0]};
    endfunction

    // SOL_CODE(t) at 0x100+4t and SOL_COEF(j) at 0x120+4j
    task automatic check_solution(input string when, input logic [119:0] codes, input logic [119:0] coefs);
        logic [31:0] read_data;
        bit          error;
        logic [31:0] want;
        for (int t = 0; t < 8; t++) begin
            want = {17'd0, codes[15 * t +: 15]};
            access(12'h100 + 12'(4 * t), 1'b0, '0, read_data, error);
            if (error || read_data !== want) begin
                fail($sformatf("%s: SOL_CODE(%0d) read 0x%08x pslverr %b, expected 0x%08x", when, t, read_data, error,
                               want));
            end
        end
        for (int j = 0; j < 6; j++) begin
            want = coef_word(coefs[20 * j +: 20]);
            access(12'h120 + 12'(4 * j), 1'b0, '0, read_data, error);
            if (error || read_data !== want) begin
                fail($sformatf("%s: SOL_COEF(%0d) read 0x%08x pslverr %b, expected 0x%08x", when, j, read_data, error,
                               want));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sample side stimulus
    // ------------------------------------------------------------------
    task automatic slot_at(input int edges);
        repeat (edges - 1) @(posedge smp_clk);
        #0.1;
        slot_sync = 1'b1;
        @(posedge smp_clk);
        #0.1;
        slot_sync = 1'b0;
    endtask

    task automatic settle();
        wait (core_reset === 1'b0 && smp_reset === 1'b0);
        wait (core_reset_status === 1'b0 && u_core.smp_reset === 1'b0);
        repeat (3) @(posedge smp_clk);
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------
    // The core reset takes effect at core_clk edge 0 to 12 after the one
    // that flips the update toggle, slot_sync is sampled at smp_clk edge
    // 2 to 7 after it, and smp_clk starts 0 to 2.0 ns late. Two more slots
    // after the reset must apply nothing.
    localparam logic [14:0] CODE_BASE [2] = '{15'h2a55, 15'h55aa};
    localparam logic [19:0] COEF_BASE [2] = '{20'h5a5a5, 20'ha5a5a};

    task automatic sweep();
        int           trials = 0;
        int           whole = 0;
        int           held = 0;
        int           mixed = 0;
        int           pick;
        logic [119:0] old_codes;
        logic [119:0] old_coefs;
        logic [119:0] new_codes;
        logic [119:0] new_coefs;

        for (int step = 0; step < PHASES; step++) begin
            for (int edges = 0; edges <= 12; edges++) begin
                for (int slot_edge = 2; slot_edge <= 7; slot_edge++) begin
                    restart_clocks(step * PHASE_STEP);
                    trials++;
                    old_codes    = tap_code;
                    old_coefs    = coefficients;
                    pick         = (old_codes == codes_of(CODE_BASE[0])) ? 1 : 0;
                    pattern_code = CODE_BASE[pick];
                    pattern_coef = COEF_BASE[pick];
                    new_codes    = codes_of(pattern_code);
                    new_coefs    = coefs_of(pattern_coef);
                    strobes      = 0;
                    fork
                        write_command(CMD_APPLY);
                        begin
                            @(finishing);
                            fork
                                begin
                                    repeat (edges + 3) @(posedge core_clk);
                                    #0.1;
                                    core_rst_n = 1'b0;
                                    #(RESET_HOLD);
                                    core_rst_n = 1'b1;
                                end
                                begin
                                    repeat (6) @(posedge core_clk);
                                    slot_at(slot_edge);
                                end
                            join
                        end
                    join
                    settle();
                    check_solution("after a core reset", {8{RESET_CODE}}, '0);
                    slot_at(2);
                    slot_at(4);
                    repeat (3) @(posedge smp_clk);
                    #0.1;

                    if (tap_code === new_codes && coefficients === new_coefs && strobes == 1) begin
                        whole++;
                    end else if (tap_code === old_codes && coefficients === old_coefs && strobes == 0) begin
                        held++;
                    end else begin
                        mixed++;
                        fail($sformatf("core reset at edge %0d, slot at edge %0d, phase %0.2f ns: %0d strobes, %0d code and %0d coefficient bits differ from the update, %0d and %0d from the held values",
                                       edges, slot_edge, step * PHASE_STEP, strobes,
                                       $countones(tap_code ^ new_codes), $countones(coefficients ^ new_coefs),
                                       $countones(tap_code ^ old_codes), $countones(coefficients ^ old_coefs)));
                    end
                end
            end
        end
        $display("core reset over the update: %0d trials, %0d whole updates, %0d held, %0d mixed", trials, whole, held,
                 mixed);
    endtask

    initial begin
        logic toggle_before;

        // Both resets from the start
        clocks_on = 1'b1;
        #(RESET_HOLD);
        core_rst_n = 1'b1;
        smp_rst_n  = 1'b1;
        settle();
        watching = 1'b1;
        check_solution("after the first reset", {8{RESET_CODE}}, '0);

        // Strobe of the reset codes, then one whole update
        slot_at(2);
        repeat (3) @(posedge smp_clk);
        #0.1;
        if (strobes != 1 || tap_code !== {8{RESET_CODE}} || coefficients !== '0) begin
            fail("no strobe with the reset codes after the sample-domain reset");
        end
        pattern_code  = CODE_BASE[0];
        pattern_coef  = COEF_BASE[0];
        toggle_before = update_toggle;
        fork
            write_command(CMD_APPLY);
            begin
                @(finishing);
                repeat (5) @(posedge core_clk);
                #0.1;
                if (update_toggle !== toggle_before) begin
                    fail("update toggle flipped before its expected edge");
                end
                @(posedge core_clk);
                #0.1;
                if (update_toggle === toggle_before) begin
                    fail("update toggle not flipped at its expected edge");
                end
            end
        join
        check_solution("after APPLY", codes_of(CODE_BASE[0]), coefs_of(COEF_BASE[0]));
        slot_at(8);
        repeat (3) @(posedge smp_clk);
        #0.1;
        if (strobes != 2 || tap_code !== codes_of(CODE_BASE[0]) || coefficients !== coefs_of(COEF_BASE[0])) begin
            fail("first update not applied whole");
        end

        sweep();

        $display("update monitor: %0d windows, %0d changed", update_windows, update_changes);
        errors += update_changes;
        if (errors != 0) begin
            $fatal(1, "tb_update_reset: %0d errors", errors);
        end
        $display("tb_update_reset: PASS");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "tb_update_reset: stopped by its watchdog at %0t", $time);
    end

endmodule
