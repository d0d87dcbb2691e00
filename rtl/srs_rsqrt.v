// ============================================================================
// srs_rsqrt.v : four-stage reciprocal square root of the pivot
// ============================================================================
module srs_rsqrt (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_valid,
    input  wire [2:0]  in_index,
    input  wire [15:0] pivot,
    output reg         out_valid,
    output reg  [2:0]  out_index,
    output reg  [17:0] mantissa,
    output reg  [2:0]  shift
);

    // ------------------------------------------------------------------------
    // Stage 1: even normalisation shift
    // ------------------------------------------------------------------------
    reg [2:0] pair_shift;

    always @(*) begin
        if (pivot[15:14] != 2'b00)
            pair_shift = 3'd0;
        else if (pivot[13:12] != 2'b00)
            pair_shift = 3'd1;
        else if (pivot[11:10] != 2'b00)
            pair_shift = 3'd2;
        else if (pivot[9:8] != 2'b00)
            pair_shift = 3'd3;
        else if (pivot[7:6] != 2'b00)
            pair_shift = 3'd4;
        else if (pivot[5:4] != 2'b00)
            pair_shift = 3'd5;
        else if (pivot[3:2] != 2'b00)
            pair_shift = 3'd6;
        else
            pair_shift = 3'd7;
    end

    reg        valid_1;
    reg [2:0]  index_1;
    reg [2:0]  shift_1;
    reg [15:0] normal_1;

    always @(posedge clk) begin
        if (reset)
            valid_1 <= 1'b0;
        else
            valid_1 <= in_valid;
    end

    always @(posedge clk) begin
        index_1  <= in_index;
        shift_1  <= pair_shift;
        normal_1 <= pivot << {pair_shift, 1'b0};
    end

    // ------------------------------------------------------------------------
    // Stage 2: table lookup
    // ------------------------------------------------------------------------
    wire [17:0] table_base;
    wire [10:0] table_slope;

    srs_rsqrt_table u_table (
        .index (normal_1[15:9]),
        .base  (table_base),
        .slope (table_slope)
    );

    reg        valid_2;
    reg [2:0]  index_2;
    reg [2:0]  shift_2;
    reg [17:0] base_2;
    reg [10:0] slope_2;
    reg [8:0]  fraction_2;

    always @(posedge clk) begin
        if (reset)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
    end

    always @(posedge clk) begin
        index_2    <= index_1;
        shift_2    <= shift_1;
        base_2     <= table_base;
        slope_2    <= table_slope;
        fraction_2 <= normal_1[8:0];
    end

    // ------------------------------------------------------------------------
    // Stage 3: chord product
    // ------------------------------------------------------------------------
    reg        valid_3;
    reg [2:0]  index_3;
    reg [2:0]  shift_3;
    reg [17:0] base_3;
    reg [19:0] chord_3;

    always @(posedge clk) begin
        if (reset)
            valid_3 <= 1'b0;
        else
            valid_3 <= valid_2;
    end

    always @(posedge clk) begin
        index_3 <= index_2;
        shift_3 <= shift_2;
        base_3  <= base_2;
        chord_3 <= slope_2 * fraction_2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: interpolated mantissa
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= valid_3;
    end

    always @(posedge clk) begin
        out_index <= index_3;
        shift     <= shift_3;
        mantissa  <= base_3 - {7'b0, chord_3[19:9]};
    end

endmodule
