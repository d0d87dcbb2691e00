// ============================================================================
// srs_lane_reduce.v : product reduction and group accumulator
// ============================================================================
module srs_lane_reduce #(
    parameter CMAC_COUNT = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [33*CMAC_COUNT-1:0] product_re,
    input  wire [33*CMAC_COUNT-1:0] product_im,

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
    output reg                      total_first,
    output reg                      total_last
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

    wire [CMAC_COUNT-1:0] aligned_valid   = control_out[CONTROL_WIDTH-1:1];
    wire                  aligned_end     = control_out[0];
    wire [CMAC_COUNT-1:0] aligned_second  = data_out[DATA_WIDTH-1:12];
    wire                  aligned_next_lag = data_out[11];
    wire                  aligned_restart = data_out[10];
    wire                  aligned_lag     = data_out[9];
    wire [2:0]            aligned_index   = data_out[8:6];
    wire [3:0]            aligned_point   = data_out[5:2];
    wire                  aligned_first   = data_out[1];
    wire                  aligned_last    = data_out[0];

    // ========================================================================
    // Group accumulator, carry-save
    // ========================================================================
    // The products of one cycle belong to at most two consecutive groups:
    // the group of CMAC 0 and, past its element 7, the next one. A group
    // that starts at element 0 of CMAC 0 ignores the running sum, so no
    // clear is needed between groups or passes. A grid point group starts
    // from 8192, the rounding of section 5.3, so that the point is the total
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

    reg [35:0]  running_sum_re;
    reg [35:0]  running_carry_re;
    reg [35:0]  running_sum_im;
    reg [35:0]  running_carry_im;
    reg [143:0] rows;
    reg [143:0] next_rows;
    reg [35:0]  unit_re;
    reg [35:0]  unit_im;
    reg [35:0]  first_re;
    reg [35:0]  first_im;
    reg [35:0]  second_re;
    reg [35:0]  second_im;
    reg [35:0]  first_base;
    integer     unit;

    // Real part in rows[71:0], imaginary part in rows[143:72], each as
    // {carry, sum}
    always @(*) begin
        first_base = aligned_lag ? 36'd0 : ROUNDING;
        if (aligned_restart) begin
            rows[71:0]   = {36'd0, first_base};
            rows[143:72] = {36'd0, first_base};
        end else begin
            rows[71:0]   = {running_carry_re, running_sum_re};
            rows[143:72] = {running_carry_im, running_sum_im};
        end
        next_rows = {36'd0, aligned_next_lag ? 36'd0 : ROUNDING, 36'd0, aligned_next_lag ? 36'd0 : ROUNDING};
        for (unit = 0; unit < CMAC_COUNT; unit = unit + 1) begin
            unit_re = {{3{product_re[33*unit+32]}}, product_re[33*unit +: 33]};
            unit_im = {{3{product_im[33*unit+32]}}, product_im[33*unit +: 33]};
            first_re = unit_re & {36{aligned_valid[unit] & ~aligned_second[unit]}};
            first_im = unit_im & {36{aligned_valid[unit] & ~aligned_second[unit]}};
            rows[71:0]   = compress(rows[35:0], rows[71:36], first_re);
            rows[143:72] = compress(rows[107:72], rows[143:108], first_im);
            if (STRADDLE) begin
                second_re = unit_re & {36{aligned_valid[unit] & aligned_second[unit]}};
                second_im = unit_im & {36{aligned_valid[unit] & aligned_second[unit]}};
                next_rows[71:0]   = compress(next_rows[35:0], next_rows[71:36], second_re);
                next_rows[143:72] = compress(next_rows[107:72], next_rows[143:108], second_im);
            end
        end
    end

    reg         summed_valid;
    reg [143:0] summed_rows;
    reg         summed_lag;
    reg [2:0]   summed_index;
    reg [3:0]   summed_point;
    reg         summed_first;
    reg         summed_last;

    always @(posedge clk) begin
        if (aligned_end) begin
            running_sum_re   <= next_rows[35:0];
            running_carry_re <= next_rows[71:36];
            running_sum_im   <= next_rows[107:72];
            running_carry_im <= next_rows[143:108];
        end else begin
            running_sum_re   <= rows[35:0];
            running_carry_re <= rows[71:36];
            running_sum_im   <= rows[107:72];
            running_carry_im <= rows[143:108];
        end
    end

    always @(posedge clk) begin
        if (reset)
            summed_valid <= 1'b0;
        else
            summed_valid <= aligned_end;
    end

    always @(posedge clk) begin
        summed_rows  <= rows;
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

    always @(posedge clk) begin
        total_re    <= {high_sum_re, low_re};
        total_im    <= {high_sum_im, low_im};
        total_lag   <= low_lag;
        total_index <= low_index;
        total_point <= low_point;
        total_first <= low_first;
        total_last  <= low_last;
    end

endmodule
