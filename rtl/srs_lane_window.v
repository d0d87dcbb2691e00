// ============================================================================
// srs_lane_window.v : eight-RB window of all eight antennas
// ============================================================================
module srs_lane_window (
    input  wire          clk,
    input  wire          scan_mode,
    input  wire          shift,
    input  wire [255:0]  newest,
    output reg  [2047:0] window
);

    // Slot 0 holds the newest RB, slot 7 the oldest
    wire shift_clk;

    srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_mode),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        window <= {window[1791:0], newest};
    end

endmodule
