// ============================================================================
// srs_lane_store.v : estimate store macros and access arbitration
// ============================================================================
module srs_lane_store (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_mode,

    input  wire          write_request,
    input  wire [7:0]    write_address,
    input  wire [1023:0] write_data,

    input  wire          read_request,
    input  wire [7:0]    read_address,
    input  wire [1:0]    read_slot,
    output wire          read_grant,

    output reg           point_loaded,
    output reg  [255:0]  point_data
);

    wire reset = ~rst_n;

    // ========================================================================
    // Access registers
    // ========================================================================
    // All eight macros take the same address, so one access serves them all.
    // A pass write wins, and a read waits for the next free cycle.
    reg       ram_ce;
    reg       ram_we;
    reg [7:0] ram_addr;

    assign read_grant = read_request & ~write_request;

    always @(posedge clk) begin
        if (reset) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= write_request | read_request;
            ram_we <= write_request;
        end
    end

    always @(posedge clk) begin
        if (write_request)
            ram_addr <= write_address;
        else if (read_request)
            ram_addr <= read_address;
    end

    // ========================================================================
    // Macros, one per antenna
    // ========================================================================
    wire [1023:0] ram_data;

    genvar antenna;
    generate
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : g_antenna
            srs_ram_256x128 u_ram (
                .clk   (clk),
                .ce    (ram_ce),
                .we    (ram_we),
                .addr  (ram_addr),
                .wdata (write_data[128*antenna +: 128]),
                .rdata (ram_data[128*antenna +: 128])
            );
        end
    endgenerate

    // ========================================================================
    // Point register at the macros
    // ========================================================================
    reg       read_issued;
    reg       read_returned;
    reg [1:0] issued_slot;
    reg [3:0] returned_slot;
    wire      point_clk;

    always @(posedge clk) begin
        if (reset) begin
            read_issued   <= 1'b0;
            read_returned <= 1'b0;
            point_loaded  <= 1'b0;
        end else begin
            read_issued   <= read_grant;
            read_returned <= read_issued;
            point_loaded  <= read_returned;
        end
    end

    always @(posedge clk) begin
        issued_slot   <= read_slot;
        returned_slot <= 4'd1 << issued_slot;
    end

    srs_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (read_returned),
        .test_enable (scan_mode),
        .gated_clk   (point_clk)
    );

    // The slot arrives one-hot, so the select is one AND-OR level
    reg [255:0] point_select;
    integer     antenna_index;
    integer     slot;

    always @(*) begin
        point_select = 256'd0;
        for (antenna_index = 0; antenna_index < 8; antenna_index = antenna_index + 1)
            for (slot = 0; slot < 4; slot = slot + 1)
                point_select[32*antenna_index +: 32] = point_select[32*antenna_index +: 32] |
                    (ram_data[128*antenna_index + 32*slot +: 32] & {32{returned_slot[slot]}});
    end

    always @(posedge point_clk) begin
        point_data <= point_select;
    end

endmodule
