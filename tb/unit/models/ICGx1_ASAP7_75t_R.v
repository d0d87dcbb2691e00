// ============================================================================
// ICGx1_ASAP7_75t_R.v : clock gate cell model for the unit benches
// ============================================================================
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // Latch open while the clock is low, as in the cell
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (~CLK)
            enable_latched <= ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
