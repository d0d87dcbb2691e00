// ============================================================================
// srs_lane_reduce.v : product reduction and group accumulator
// ============================================================================
module srs_lane_reduce #(
    parameter CMAC_COUNT = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [72*CMAC_COUNT-1:0] product_re,
    input  wire [72*CMAC_COUNT-1:0] product_im,

    input  wire [CMAC_COUNT-1:0]    product_valid,
    input  wire [CMAC_COUNT-1:0]    product_second,
    input  wire                     group_end,
    input  wire                     group_restart,
    input  wire                     group_lag,
    input  wire                     group_next_lag,
    input  wire [2:0]               group_index,
    input  wire [3:0]               group_point,
    input  wire                     group_first,
    input  wire                     group_last,

    output reg                      total_valid,
    output reg  [35:0]              total_re,
    output reg  [35:0]              total_im,
    output reg                      total_lag,
    output reg  [2:0]               total_index,
    output reg  [3:0]               total_point,
    output reg                      total_last,
    output reg  [7:0]               total_select
);

    wire reset = ~rst_n;

    // ========================================================================
    // Tag delay to the CMAC outputs
    // ========================================================================
    // Operand register and the two CMAC stages lie between the decode stage
    // and the CMAC outputs.
    localparam DEPTH         = 3;
    localparam CONTROL_WIDTH = CMAC_COUNT + 1;
    localparam DATA_WIDTH    = CMAC_COUNT + 12;

    wire [CONTROL_WIDTH-1:0] control_in = {product_valid, group_end};
    wire [DATA_WIDTH-1:0]    data_in    = {product_second, group_next_lag, group_restart, group_lag,
                                           group_index, group_point, group_first, group_last};

    reg [DEPTH*CONTROL_WIDTH-1:0] control_line;
    reg [DEPTH*DATA_WIDTH-1:0]    data_line;

    always @(posedge clk) begin
        if (reset)
            control_line <= {DEPTH*CONTROL_WIDTH{1'b0}};
        else
            control_line <= {control_line[(DEPTH-1)*CONTROL_WIDTH-1:0], control_in};
    end

    always @(posedge clk) begin
        data_line <= {data_line[(DEPTH-1)*DATA_WIDTH-1:0], data_in};
    end

    wire [CONTROL_WIDTH-1:0] control_out = control_line[DEPTH*CONTROL_WIDTH-1 -: CONTROL_WIDTH];
    wire [DATA_WIDTH-1:0]    data_out    = data_line[DEPTH*DATA_WIDTH-1 -: DATA_WIDTH];

    wire [CMAC_COUNT-1:0] aligned_valid    = control_out[CONTROL_WIDTH-1:1];
    wire                  aligned_end      = control_out[0];
    wire [CMAC_COUNT-1:0] aligned_second   = data_out[DATA_WIDTH-1:12];
    wire                  aligned_next_lag = data_out[11];
    wire                  aligned_restart  = data_out[10];
    wire                  aligned_lag      = data_out[9];
    wire [2:0]            aligned_index    = data_out[8:6];
    wire [3:0]            aligned_point    = data_out[5:2];
    wire                  aligned_first    = data_out[1];
    wire                  aligned_last     = data_out[0];

    // ========================================================================
    // Group accumulator, carry-save
    // ========================================================================
    // The products of one cycle belong to at most two consecutive groups:
    // the group of CMAC 0 and, past its element 7, the next one. A group
    // that starts at element 0 of CMAC 0 ignores the running sum, so no
    // clear is needed between groups or passes. A grid point group starts
    // from 8192, its rounding constant, so that the point is the total
    // shifted right by 14. Sums are kept modulo 2^36, which holds every
    // group total exactly.
    localparam [35:0] ROUNDING = 36'd8192;

    // Groups straddle a cycle only when 8 is not a multiple of CMAC_COUNT
    localparam STRADDLE = (8 % CMAC_COUNT) != 0;

    function [71:0] compress;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        begin
            compress[35:0]  = x ^ y ^ z;
            compress[71:36] = {(x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]), 1'b0};
        end
    endfunction

    // Up to eight rows down to two in four layers: 8, 6, 4, 3, 2
    function [71:0] reduce_rows;
        input [287:0] rows;
        reg   [215:0] layer1;
        reg   [143:0] layer2;
        reg   [107:0] layer3;
        begin
            layer1[71:0]    = compress(rows[35:0], rows[71:36], rows[107:72]);
            layer1[143:72]  = compress(rows[143:108], rows[179:144], rows[215:180]);
            layer1[215:144] = rows[287:216];
            layer2[71:0]    = compress(layer1[35:0], layer1[71:36], layer1[107:72]);
            layer2[143:72]  = compress(layer1[143:108], layer1[179:144], layer1[215:180]);
            layer3[71:0]    = compress(layer2[35:0], layer2[71:36], layer2[107:72]);
            layer3[107:72]  = layer2[143:108];
            reduce_rows     = compress(layer3[35:0], layer3[71:36], layer3[107:72]);
        end
    endfunction

    // Running sum
    reg  [71:0]  running_re;
    reg  [71:0]  running_im;
    reg  [287:0] first_re;
    reg  [287:0] first_im;
    reg  [287:0] second_re;
    reg  [287:0] second_im;
    wire [71:0]  rows_re;
    wire [71:0]  rows_im;
    wire [71:0]  next_re;
    wire [71:0]  next_im;
    integer      unit;

    // Rows 0 and 1 are the running sum (or the start of a group), rows 2 to
    // 7 the products of the cycle, two rows each, masked to their group.
    always @(*) begin
        first_re  = 288'd0;
        first_im  = 288'd0;
        second_re = 288'd0;
        second_im = 288'd0;
        if (aligned_restart) begin
            first_re[35:0] = aligned_lag ? 36'd0 : ROUNDING;
            first_im[35:0] = aligned_lag ? 36'd0 : ROUNDING;
        end else begin
            first_re[71:0] = running_re;
            first_im[71:0] = running_im;
        end
        second_re[35:0] = aligned_next_lag ? 36'd0 : ROUNDING;
        second_im[35:0] = aligned_next_lag ? 36'd0 : ROUNDING;
        for (unit = 0; unit < CMAC_COUNT; unit = unit + 1) begin
            first_re[72*unit+72 +: 72] = product_re[72*unit +: 72] & {72{aligned_valid[unit] & ~aligned_second[unit]}};
            first_im[72*unit+72 +: 72] = product_im[72*unit +: 72] & {72{aligned_valid[unit] & ~aligned_second[unit]}};
            if (STRADDLE) begin
                second_re[72*unit+72 +: 72] = product_re[72*unit +: 72] & {72{aligned_valid[unit] & aligned_second[unit]}};
                second_im[72*unit+72 +: 72] = product_im[72*unit +: 72] & {72{aligned_valid[unit] & aligned_second[unit]}};
            end
        end
    end

    assign rows_re = reduce_rows(first_re);
    assign rows_im = reduce_rows(first_im);
    assign next_re = reduce_rows(second_re);
    assign next_im = reduce_rows(second_im);

    always @(posedge clk) begin
        if (aligned_end) begin
            running_re <= next_re;
            running_im <= next_im;
        end else begin
            running_re <= rows_re;
            running_im <= rows_im;
        end
    end

    // Group totals, still in two rows
    reg         summed_valid;
    reg [143:0] summed_rows;
    reg         summed_lag;
    reg [2:0]   summed_index;
    reg [3:0]   summed_point;
    reg         summed_first;
    reg         summed_last;

    always @(posedge clk) begin
        if (reset)
            summed_valid <= 1'b0;
        else
            summed_valid <= aligned_end;
    end

    always @(posedge clk) begin
        summed_rows  <= {rows_im, rows_re};
        summed_lag   <= aligned_lag;
        summed_index <= aligned_index;
        summed_point <= aligned_point;
        summed_first <= aligned_first;
        summed_last  <= aligned_last;
    end

    // ========================================================================
    // Carry-propagate adds, 18 bits per stage
    // ========================================================================
    reg         low_valid;
    reg [17:0]  low_re;
    reg [17:0]  low_im;
    reg         low_carry_re;
    reg         low_carry_im;
    reg [71:0]  high_rows;
    reg         low_lag;
    reg [2:0]   low_index;
    reg [3:0]   low_point;
    reg         low_first;
    reg         low_last;

    wire [18:0] low_sum_re = {1'b0, summed_rows[17:0]} + {1'b0, summed_rows[53:36]};
    wire [18:0] low_sum_im = {1'b0, summed_rows[89:72]} + {1'b0, summed_rows[125:108]};

    always @(posedge clk) begin
        if (reset)
            low_valid <= 1'b0;
        else
            low_valid <= summed_valid;
    end

    always @(posedge clk) begin
        low_re       <= low_sum_re[17:0];
        low_im       <= low_sum_im[17:0];
        low_carry_re <= low_sum_re[18];
        low_carry_im <= low_sum_im[18];
        high_rows    <= {summed_rows[143:126], summed_rows[107:90], summed_rows[71:54], summed_rows[35:18]};
        low_lag      <= summed_lag;
        low_index    <= summed_index;
        low_point    <= summed_point;
        low_first    <= summed_first;
        low_last     <= summed_last;
    end

    wire [17:0] high_sum_re = high_rows[17:0] + high_rows[35:18] + {17'd0, low_carry_re};
    wire [17:0] high_sum_im = high_rows[53:36] + high_rows[71:54] + {17'd0, low_carry_im};

    always @(posedge clk) begin
        if (reset)
            total_valid <= 1'b0;
        else
            total_valid <= low_valid;
    end

    // One-hot bank read of a lag total, none for its first contribution
    always @(posedge clk) begin
        if (reset)
            total_select <= 8'd0;
        else
            total_select <= {8{low_valid & low_lag & ~low_first}} & (8'd1 << low_index);
    end

    always @(posedge clk) begin
        total_re    <= {high_sum_re, low_re};
        total_im    <= {high_sum_im, low_im};
        total_lag   <= low_lag;
        total_index <= low_index;
        total_point <= low_point;
        total_last  <= low_last;
    end

endmodule
