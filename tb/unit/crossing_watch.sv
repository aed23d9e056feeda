// ------------------------------------------------------------------
// crossing_watch.sv  Stability monitor of one toggle handshake
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module crossing_watch #(
    parameter string NAME  = "crossing",
    parameter int    WIDTH = 1
) (
    input  logic             enable,
    input  logic [WIDTH-1:0] word,
    input  logic             toggle,
    input  logic             copy,
    input  logic             receiver_reset,
    output int               windows,
    output int               changes
);

    localparam realtime NEVER = 1.0e12;

    // A window opens when the toggle flips and closes when the receiver's
    // copy of the toggle has caught up, or when the receiver is in reset.
    // Any change of the word or the toggle in between is an error. A toggle
    // that flips back before the copy moved opens no window.
    bit               open = 1'b0;
    logic             flip_value;
    logic [WIDTH-1:0] held;
    realtime          opened_at;
    realtime          closed_at = NEVER;

    initial begin
        windows = 0;
        changes = 0;
    end

    always @(copy or receiver_reset) begin
        if (open && closed_at == NEVER && (receiver_reset === 1'b1 || copy === flip_value)) begin
            closed_at = $realtime;
        end
    end

    // Changes are judged one step late, once every register and clock gate
    // of their edge has settled. A change at the very time of the closing
    // edge comes after the receiver sampled, so it is allowed.
    always @(word or toggle) begin
        realtime changed_at;
        changed_at = $realtime;
        #0.001;
        if (enable) begin
            if (open && !(closed_at <= changed_at)) begin
                if (word !== held) begin
                    report($sformatf({"%s word changed at %0.3f ns, %0.3f ns after its toggle flipped, ",
                                      "while the receiver could still take it"},
                                     NAME, changed_at, changed_at - opened_at));
                end else if (toggle !== flip_value) begin
                    report($sformatf("%s toggle flipped again at %0.3f ns, before the receiver took the word",
                                     NAME, changed_at));
                end
            end
            if (toggle !== flip_value) begin
                windows++;
                open       = 1'b1;
                flip_value = toggle;
                opened_at  = changed_at;
                closed_at  = (receiver_reset === 1'b1 || copy === toggle) ? changed_at : NEVER;
            end
        end else begin
            open       = 1'b0;
            flip_value = toggle;
        end
        held = word;
    end

    function automatic void report(input string what);
        changes++;
        if (changes <= 5) begin
            $error("%s", what);
        end
    endfunction

endmodule
