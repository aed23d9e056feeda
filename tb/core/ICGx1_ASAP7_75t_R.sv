// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Behavioural clock gate for the core benches
// ------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic open_gate;

    always_latch begin
        if (!CLK) begin
            open_gate = ENA | SE;
        end
    end

    assign GCLK = CLK & open_gate;

endmodule
