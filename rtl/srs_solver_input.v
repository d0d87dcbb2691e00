// ============================================================================
// srs_solver_input.v : lag scaling, settings sample and lag words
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
    // Shift and saturate
    // ------------------------------------------------------------------------
    reg collecting;

    always @(posedge clk) begin
        if (reset)
            collecting <= 1'b0;
        else if (take)
            collecting <= 1'b1;
        else if (lags_done)
            collecting <= 1'b0;
    end

    wire [4:0]         shift_now = take ? start_lag_shift : lag_shift;
    wire signed [43:0] shifted_re = $signed(lag_re) >>> shift_now;
    wire signed [43:0] shifted_im = $signed(lag_im) >>> shift_now;

    reg        scaled_valid;
    reg [2:0]  scaled_index;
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
    end

    // ------------------------------------------------------------------------
    // Weight and pair lags 2q and 2q+1 into one word
    // ------------------------------------------------------------------------
    wire        doubled    = scaled_index != 3'd0;
    wire [19:0] weighted_re = doubled ? {scaled_re[17], scaled_re, 1'b0} : {{2{scaled_re[17]}}, scaled_re};
    wire [19:0] weighted_im = doubled ? {scaled_im[17], scaled_im, 1'b0} : {{2{scaled_im[17]}}, scaled_im};

    wire pair_clk;

    srs_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (scaled_valid && !scaled_index[0]),
        .test_enable (scan_mode),
        .gated_clk   (pair_clk)
    );

    reg [19:0] even_re;
    reg [19:0] even_im;

    always @(posedge pair_clk) begin
        even_re <= weighted_re;
        even_im <= weighted_im;
    end

    assign lag_write   = scaled_valid && scaled_index[0];
    assign lag_address = scaled_index[2:1];
    assign lag_wdata   = {weighted_im, even_im, weighted_re, even_re};

    always @(posedge clk) begin
        if (reset)
            lags_done <= 1'b0;
        else
            lags_done <= lag_write && (scaled_index == 3'd7);
    end

endmodule
