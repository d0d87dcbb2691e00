// ============================================================================
// srs_solver_input.v : lag scaling, window, settings sample and lag words
// ============================================================================
module srs_solver_input (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_mode,
    input  wire        take,
    input  wire        lag_valid,
    input  wire [2:0]  lag_index,
    input  wire [43:0] lag_re,
    input  wire [43:0] lag_im,
    input  wire [3:0]  start_user,
    input  wire [4:0]  start_lag_shift,
    input  wire [1:0]  start_avg_shift,
    input  wire [7:0]  start_threshold,
    output reg  [3:0]  user,
    output reg  [1:0]  avg_shift,
    output reg  [7:0]  threshold,
    output wire        lag_write,
    output wire [1:0]  lag_address,
    output wire [79:0] lag_wdata,
    output reg         lags_done
);

    function [17:0] sat18;
        input signed [43:0] value;
        begin
            if (value > 44'sd131071)
                sat18 = 18'h1ffff;
            else if (value < -44'sd131072)
                sat18 = 18'h20000;
            else
                sat18 = value[17:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settings of the solve, taken with lag word 0
    // ------------------------------------------------------------------------
    wire settings_clk;

    srs_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_mode),
        .gated_clk   (settings_clk)
    );

    reg [4:0] lag_shift;

    always @(posedge settings_clk) begin
        user      <= start_user;
        lag_shift <= start_lag_shift;
        avg_shift <= start_avg_shift;
        threshold <= start_threshold;
    end

    // ------------------------------------------------------------------------
    // Shift, saturate and window weight
    // ------------------------------------------------------------------------
    reg       collecting;
    reg       product_valid;
    reg [2:0] product_index;

    always @(posedge clk) begin
        if (reset)
            collecting <= 1'b0;
        else if (take)
            collecting <= 1'b1;
        else if (product_valid && (product_index == 3'd7))
            collecting <= 1'b0;
    end

    wire [4:0]         shift_now = take ? start_lag_shift : lag_shift;
    wire signed [43:0] shifted_re = $signed(lag_re) >>> shift_now;
    wire signed [43:0] shifted_im = $signed(lag_im) >>> shift_now;

    reg        scaled_valid;
    reg [2:0]  scaled_index;
    reg [4:0]  digit_one;
    reg [4:0]  digit_two;
    reg [4:0]  digit_negative;
    reg [17:0] scaled_re;
    reg [17:0] scaled_im;

    always @(posedge clk) begin
        if (reset)
            scaled_valid <= 1'b0;
        else
            scaled_valid <= lag_valid && (take || collecting);
    end

    // V(k) as radix-4 digits d4 to d0 of -2 to 2, bit d of each field for digit d
    always @(posedge clk) begin
        scaled_index <= lag_index;
        scaled_re    <= sat18(shifted_re);
        scaled_im    <= sat18(shifted_im);
        case (lag_index)
            // 493 = 2 0 -1 -1 1
            3'd1: begin
                digit_one      <= 5'b00111;
                digit_two      <= 5'b10000;
                digit_negative <= 5'b00110;
            end
            // 437 = 2 -1 -1 1 1
            3'd2: begin
                digit_one      <= 5'b01111;
                digit_two      <= 5'b10000;
                digit_negative <= 5'b01100;
            end
            // 354 = 1 2 -2 1 -2
            3'd3: begin
                digit_one      <= 5'b10010;
                digit_two      <= 5'b01101;
                digit_negative <= 5'b00101;
            end
            // 158 = 1 -2 2 0 -2
            3'd5: begin
                digit_one      <= 5'b10000;
                digit_two      <= 5'b01101;
                digit_negative <= 5'b01001;
            end
            // 75 = 0 1 1 -1 -1
            3'd6: begin
                digit_one      <= 5'b01111;
                digit_two      <= 5'b00000;
                digit_negative <= 5'b00011;
            end
            // 19 = 0 0 1 1 -1
            3'd7: begin
                digit_one      <= 5'b00111;
                digit_two      <= 5'b00000;
                digit_negative <= 5'b00001;
            end
            // 256 = 1 0 0 0 0 for lags 0 and 4
            default: begin
                digit_one      <= 5'b10000;
                digit_two      <= 5'b00000;
                digit_negative <= 5'b00000;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Window product in two stages
    // ------------------------------------------------------------------------
    // Each digit selects 0, X or 2X, inverted when negative. The ones that
    // complete the negations are added as digit_negative spread over the
    // even bits.
    function [27:0] digit_row;
        input [17:0] value;
        input        one;
        input        two;
        input        negative;
        reg   [27:0] multiple;
        begin
            if (one)
                multiple = {{10{value[17]}}, value};
            else if (two)
                multiple = {{9{value[17]}}, value, 1'b0};
            else
                multiple = 28'd0;
            digit_row = negative ? ~multiple : multiple;
        end
    endfunction

    wire [27:0] row_re [0:4];
    wire [27:0] row_im [0:4];

    genvar d;
    generate
        for (d = 0; d < 5; d = d + 1) begin : g_row
            assign row_re[d] = digit_row(scaled_re, digit_one[d], digit_two[d], digit_negative[d]) << (2 * d);
            assign row_im[d] = digit_row(scaled_im, digit_one[d], digit_two[d], digit_negative[d]) << (2 * d);
        end
    endgenerate

    wire [27:0] completion = {19'b0, digit_negative[4], 1'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0,
                              digit_negative[1], 1'b0, digit_negative[0]};

    reg [27:0] low_re;
    reg [27:0] low_im;
    reg [27:0] high_re;
    reg [27:0] high_im;

    always @(posedge clk) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= scaled_valid;
    end

    always @(posedge clk) begin
        product_index <= scaled_index;
        low_re        <= row_re[0] + row_re[1] + row_re[2] + completion;
        low_im        <= row_im[0] + row_im[1] + row_im[2] + completion;
        high_re       <= row_re[3] + row_re[4];
        high_im       <= row_im[3] + row_im[4];
    end

    wire [27:0] windowed_re = low_re + high_re;
    wire [27:0] windowed_im = low_im + high_im;

    // ------------------------------------------------------------------------
    // Pair lags 2q and 2q+1 into one word
    // ------------------------------------------------------------------------
    wire [19:0] tapered_re = windowed_re[27:8];
    wire [19:0] tapered_im = windowed_im[27:8];

    wire pair_clk;

    srs_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (product_valid && !product_index[0]),
        .test_enable (scan_mode),
        .gated_clk   (pair_clk)
    );

    reg [19:0] even_re;
    reg [19:0] even_im;

    always @(posedge pair_clk) begin
        even_re <= tapered_re;
        even_im <= tapered_im;
    end

    assign lag_write   = product_valid && product_index[0];
    assign lag_address = product_index[2:1];
    assign lag_wdata   = {tapered_im, even_im, tapered_re, even_re};

    always @(posedge clk) begin
        if (reset)
            lags_done <= 1'b0;
        else
            lags_done <= lag_write && (product_index == 3'd7);
    end

endmodule
