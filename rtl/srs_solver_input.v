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
    reg [8:0]  scaled_window;
    reg [17:0] scaled_re;
    reg [17:0] scaled_im;

    always @(posedge clk) begin
        if (reset)
            scaled_valid <= 1'b0;
        else
            scaled_valid <= lag_valid && (take || collecting);
    end

    always @(posedge clk) begin
        scaled_index <= lag_index;
        scaled_re    <= sat18(shifted_re);
        scaled_im    <= sat18(shifted_im);
        case (lag_index)
            3'd0:    scaled_window <= 9'd256;
            3'd1:    scaled_window <= 9'd493;
            3'd2:    scaled_window <= 9'd437;
            3'd3:    scaled_window <= 9'd354;
            3'd4:    scaled_window <= 9'd256;
            3'd5:    scaled_window <= 9'd158;
            3'd6:    scaled_window <= 9'd75;
            default: scaled_window <= 9'd19;
        endcase
    end

    // ------------------------------------------------------------------------
    // Window product in two stages
    // ------------------------------------------------------------------------
    // The 18x9 product is split at bit 4 of the window, so that each stage
    // holds one short product or one add.
    wire signed [5:0] window_low  = {2'b0, scaled_window[3:0]};
    wire signed [5:0] window_high = {1'b0, scaled_window[8:4]};

    reg signed [23:0] low_re;
    reg signed [23:0] low_im;
    reg signed [23:0] high_re;
    reg signed [23:0] high_im;

    always @(posedge clk) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= scaled_valid;
    end

    always @(posedge clk) begin
        product_index <= scaled_index;
        low_re        <= $signed(scaled_re) * window_low;
        low_im        <= $signed(scaled_im) * window_low;
        high_re       <= $signed(scaled_re) * window_high;
        high_im       <= $signed(scaled_im) * window_high;
    end

    wire signed [27:0] windowed_re = {{4{low_re[23]}}, low_re} + {high_re, 4'b0};
    wire signed [27:0] windowed_im = {{4{low_im[23]}}, low_im} + {high_im, 4'b0};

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
