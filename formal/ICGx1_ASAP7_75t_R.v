// ============================================================================
// ICGx1_ASAP7_75t_R.v : latch-based clock gate model for formal checks
// ============================================================================
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // Enable passes while the clock is low
    always @(*)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
