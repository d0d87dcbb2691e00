// ============================================================================
// srs_reset_sync.v : staged reset synchroniser with scan bypass
// ============================================================================
module srs_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    input  wire scan_mode,
    output wire port_reset,
    output wire logic_reset
);

    wire synced_n;
    reg  logic_reset_q;

    srs_sync2 u_sync (
        .clk (clk),
        .d   (rst_n_async),
        .q   (synced_n)
    );

    // Logic leaves reset with the ports but enters it one cycle later
    always @(posedge clk)
        logic_reset_q <= ~synced_n;

    // Scan mode takes the raw pin so that shift and capture control reset
    assign port_reset  = scan_mode ? ~rst_n_async : (~synced_n | logic_reset_q);
    assign logic_reset = scan_mode ? ~rst_n_async : logic_reset_q;

endmodule
