// ============================================================================
// srs_lane_points.v : grid point saturation and estimate write data
// ============================================================================
module srs_lane_points (
    input  wire               clk,
    input  wire               scan_mode,

    input  wire               point_valid,
    input  wire [2:0]         point_antenna,
    input  wire [3:0]         point_index,
    input  wire [21:0]        point_re,
    input  wire [21:0]        point_im,

    input  wire [3:0]         pass_user,
    input  wire [1:0]         pass_hop,

    output wire [1023:0]      write_data,
    output wire               write_request,
    output wire [7:0]         write_address,
    output wire               pass_written
);

    // ========================================================================
    // Saturation
    // ========================================================================
    // The group total of a point already holds the rounding, so the point
    // is sat16 of bits 35:14 of the total.
    wire [15:0] sample_re = (point_re[21:15] == {7{point_re[15]}}) ? point_re[15:0] :
                            point_re[21] ? 16'h8000 : 16'h7fff;
    wire [15:0] sample_im = (point_im[21:15] == {7{point_im[15]}}) ? point_im[15:0] :
                            point_im[21] ? 16'h8000 : 16'h7fff;

    // ========================================================================
    // Write data, one bank per antenna and point of the word
    // ========================================================================
    // Macro a takes write_data[128a+127:128a], point 4j+m in bits 32m+31:32m.
    genvar antenna;
    genvar slot;
    generate
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : g_antenna
            for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                localparam [2:0] ANTENNA = antenna;
                localparam [1:0] SLOT    = slot;

                wire       slot_clk;
                reg [31:0] value;

                srs_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (point_valid & (point_antenna == ANTENNA) & (point_index[1:0] == SLOT)),
                    .test_enable (scan_mode),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    value <= {sample_im, sample_re};
                end

                assign write_data[128*antenna + 32*slot +: 32] = value;
            end
        end
    endgenerate

    // ========================================================================
    // Word write
    // ========================================================================
    // The word is complete when antenna 7 of its last point is loaded.
    assign write_request = point_valid & (point_antenna == 3'd7) & (point_index[1:0] == 2'd3);
    assign write_address = {pass_user, pass_hop, point_index[3:2]};
    assign pass_written  = write_request & (point_index[3:2] == 2'd3);

endmodule
