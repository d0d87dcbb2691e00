// ============================================================================
// srs_solver_multiplier.v : two-stage 20x20 signed multiplier
// ============================================================================
module srs_solver_multiplier (
    input  wire               clk,
    input  wire signed [19:0] a,
    input  wire signed [19:0] b,
    output reg  signed [39:0] product
);

    // Five-bit slices of b, the top one signed
    wire signed [5:0] slice_0 = {1'b0, b[4:0]};
    wire signed [5:0] slice_1 = {1'b0, b[9:5]};
    wire signed [5:0] slice_2 = {1'b0, b[14:10]};
    wire signed [4:0] slice_3 = b[19:15];

    reg signed [25:0] partial_0;
    reg signed [25:0] partial_1;
    reg signed [25:0] partial_2;
    reg signed [24:0] partial_3;

    // Slice products
    always @(posedge clk) begin
        partial_0 <= a * slice_0;
        partial_1 <= a * slice_1;
        partial_2 <= a * slice_2;
        partial_3 <= a * slice_3;
    end

    // Weighted sum of the slices
    wire signed [39:0] term_0 = {{14{partial_0[25]}}, partial_0};
    wire signed [39:0] term_1 = {{14{partial_1[25]}}, partial_1};
    wire signed [39:0] term_2 = {{14{partial_2[25]}}, partial_2};
    wire signed [39:0] term_3 = {{15{partial_3[24]}}, partial_3};

    always @(posedge clk)
        product <= term_0 + (term_1 <<< 5) + (term_2 <<< 10) + (term_3 <<< 15);

endmodule
