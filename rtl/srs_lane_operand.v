// ============================================================================
// srs_lane_operand.v : operand select from the RB window and taps
// ============================================================================
module srs_lane_operand (
    input  wire [2047:0] window,
    input  wire [767:0]  taps,
    input  wire [31:0]   a_select,
    input  wire [63:0]   b_select,
    output reg  [31:0]   a,
    output reg  [31:0]   b
);

    // One-hot selects keep both muxes to a single AND-OR level per input.
    // a_select n < 8 is antenna n of the newest RB, n >= 8 is tap n - 8.
    // b_select n is slot n / 8 (0 the newest RB), antenna n mod 8.
    wire [1023:0] a_table = {taps, window[255:0]};
    integer       n;

    always @(*) begin
        a = 32'd0;
        b = 32'd0;
        for (n = 0; n < 32; n = n + 1)
            a = a | (a_table[32*n +: 32] & {32{a_select[n]}});
        for (n = 0; n < 64; n = n + 1)
            b = b | (window[32*n +: 32] & {32{b_select[n]}});
    end

endmodule
