// ============================================================================
// srs_lane_taps.v : shadow and working filter tap sets
// ============================================================================
module srs_lane_taps (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         flt_valid,
    input  wire [4:0]   flt_index,
    input  wire [31:0]  flt_tap,

    input  wire         load,
    output reg  [767:0] working
);

    wire reset = ~rst_n;

    // Port registers
    reg        flt_valid_q;
    reg [4:0]  flt_index_q;
    reg [31:0] flt_tap_q;

    always @(posedge clk) begin
        if (reset)
            flt_valid_q <= 1'b0;
        else
            flt_valid_q <= flt_valid;
    end

    always @(posedge clk) begin
        flt_index_q <= flt_index;
        flt_tap_q   <= flt_tap;
    end

    // Shadow set, one bank per tap
    wire [767:0] shadow;

    genvar tap;
    generate
        for (tap = 0; tap < 24; tap = tap + 1) begin : g_shadow
            localparam [4:0] INDEX = tap;

            wire       tap_clk;
            reg [31:0] value;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (flt_valid_q & (flt_index_q == INDEX)),
                .test_enable (scan_mode),
                .gated_clk   (tap_clk)
            );

            always @(posedge tap_clk) begin
                value <= flt_tap_q;
            end

            assign shadow[32*tap +: 32] = value;
        end
    endgenerate

    // Working set, copied at pass start
    wire working_clk;

    srs_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (working_clk)
    );

    always @(posedge working_clk) begin
        working <= shadow;
    end

endmodule
