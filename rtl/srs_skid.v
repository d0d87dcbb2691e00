// ============================================================================
// srs_skid.v : two-entry skid buffer with registered ready
// ============================================================================
module srs_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             port_reset,
    input  wire             scan_mode,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             in_ready_q;
    reg             out_valid_q;
    reg             spare_valid_q;
    reg [WIDTH-1:0] out_data_q;
    reg [WIDTH-1:0] spare_data_q;

    wire in_fire          = in_valid & in_ready_q;
    wire out_free         = out_ready | ~out_valid_q;
    wire out_load         = out_free & (spare_valid_q | in_fire);
    wire spare_load       = ~out_free & in_fire;
    wire spare_valid_next = ~out_free & (spare_valid_q | in_fire);

    // Entry state
    always @(posedge clk) begin
        if (port_reset) begin
            in_ready_q    <= 1'b0;
            out_valid_q   <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            in_ready_q    <= ~spare_valid_next;
            out_valid_q   <= ~out_free | spare_valid_q | in_fire;
            spare_valid_q <= spare_valid_next;
        end
    end

    // Entry data
    wire out_clk;
    wire spare_clk;

    srs_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_mode),
        .gated_clk   (out_clk)
    );

    srs_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_mode),
        .gated_clk   (spare_clk)
    );

    always @(posedge out_clk)
        out_data_q <= spare_valid_q ? spare_data_q : in_data;

    always @(posedge spare_clk)
        spare_data_q <= in_data;

    assign in_ready  = in_ready_q;
    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

endmodule
