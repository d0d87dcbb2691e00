// ============================================================================
// srs_lane_hop_buffer.v : ping-pong hop buffer and read register
// ============================================================================
module srs_lane_hop_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         est_valid,
    input  wire         est_half,
    input  wire [5:0]   est_rb,
    input  wire [255:0] est_data,

    input  wire         read_enable,
    input  wire         read_half,
    input  wire [5:0]   read_address,
    output reg  [255:0] read_data
);

    wire reset = ~rst_n;

    // Port registers
    reg         est_valid_q;
    reg         est_half_q;
    reg [5:0]   est_rb_q;
    reg [255:0] est_data_q;

    always @(posedge clk) begin
        if (reset)
            est_valid_q <= 1'b0;
        else
            est_valid_q <= est_valid;
    end

    always @(posedge clk) begin
        est_half_q <= est_half;
        est_rb_q   <= est_rb;
        est_data_q <= est_data;
    end

    // Macros, one per half
    // The scheduler never writes the half that a pass reads, so a write and
    // a read never meet in one macro.
    wire [255:0] half_data [0:1];

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            localparam [0:0] SIDE = half;

            wire write = est_valid_q & (est_half_q == SIDE);
            wire read  = read_enable & (read_half == SIDE);

            srs_ram_64x256 u_ram (
                .clk   (clk),
                .ce    (write | read),
                .we    (write),
                .addr  (write ? est_rb_q : read_address),
                .wdata (est_data_q),
                .rdata (half_data[half])
            );
        end
    endgenerate

    // Read register at the macros
    reg  read_pending;
    reg  pending_half;
    wire read_clk;

    always @(posedge clk) begin
        if (reset)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
    end

    always @(posedge clk) begin
        pending_half <= read_half;
    end

    srs_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= pending_half ? half_data[1] : half_data[0];
    end

endmodule
