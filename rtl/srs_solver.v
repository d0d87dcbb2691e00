// ============================================================================
// srs_solver.v : solver partition, lags to filter taps
// ============================================================================
module srs_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lag_valid,
    input  wire [2:0]  lag_index,
    input  wire [43:0] lag_re,
    input  wire [43:0] lag_im,
    input  wire        ctl_start,
    input  wire [3:0]  ctl_user,
    output reg         ctl_busy,
    output reg         ctl_done,
    output reg         flt_valid,
    output reg  [4:0]  flt_index,
    output reg  [31:0] flt_tap,
    input  wire [4:0]  cfg_lag_shift,
    input  wire [1:0]  cfg_avg_shift,
    input  wire [7:0]  cfg_threshold,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'b0;

    reg reset;

    always @(posedge clk)
        reset <= ~rst_n;

    // ========================================================================
    // Input registers
    // ========================================================================
    reg        take;
    reg        lag_valid_q;
    reg [2:0]  lag_index_q;
    reg [43:0] lag_re_q;
    reg [43:0] lag_im_q;
    reg [3:0]  user_q;
    reg [4:0]  lag_shift_q;
    reg [1:0]  avg_shift_q;
    reg [7:0]  threshold_q;
    reg        tap_last_q;

    always @(posedge clk) begin
        if (reset) begin
            take        <= 1'b0;
            lag_valid_q <= 1'b0;
            ctl_busy    <= 1'b0;
        end else begin
            take        <= ctl_start && !ctl_busy;
            lag_valid_q <= lag_valid;
            if (ctl_start && !ctl_busy)
                ctl_busy <= 1'b1;
            else if (tap_last_q)
                ctl_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        lag_index_q <= lag_index;
        lag_re_q    <= lag_re;
        lag_im_q    <= lag_im;
        user_q      <= ctl_user;
        lag_shift_q <= cfg_lag_shift;
        avg_shift_q <= cfg_avg_shift;
        threshold_q <= cfg_threshold;
    end

    // ========================================================================
    // Lag scaling
    // ========================================================================
    wire [3:0]  user;
    wire [1:0]  avg_shift;
    wire [7:0]  threshold;
    wire        lag_write;
    wire [1:0]  lag_address;
    wire [79:0] lag_wdata;
    wire        lags_done;

    srs_solver_input u_input (
        .clk             (clk),
        .reset           (reset),
        .scan_mode       (scan_mode),
        .take            (take),
        .lag_valid       (lag_valid_q),
        .lag_index       (lag_index_q),
        .lag_re          (lag_re_q),
        .lag_im          (lag_im_q),
        .start_user      (user_q),
        .start_lag_shift (lag_shift_q),
        .start_avg_shift (avg_shift_q),
        .start_threshold (threshold_q),
        .user            (user),
        .avg_shift       (avg_shift),
        .threshold       (threshold),
        .lag_write       (lag_write),
        .lag_address     (lag_address),
        .lag_wdata       (lag_wdata),
        .lags_done       (lags_done)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================
    wire        profile_done;
    wire        level_ready;
    wire        rebuild_done;
    wire [7:0]  progress;
    wire        pivot_written;
    wire [2:0]  pivot_index;
    wire        profile_valid;
    wire        control_factor_read;
    wire [7:0]  control_factor_address;
    wire        control_profile_read;
    wire [7:0]  control_profile_address;
    wire [5:0]  angle_0;
    wire [5:0]  angle_1;
    wire        op_valid;
    wire [1:0]  op_mode;
    wire        op_x_cache;
    wire        op_y_cache;
    wire [1:0]  op_scale_source;
    wire        op_sub_u;
    wire        op_sub_v;
    wire        op_neg_u;
    wire        op_neg_v;
    wire        op_first;
    wire        op_last;
    wire [1:0]  op_init;
    wire [2:0]  op_kind;
    wire [7:0]  op_tag;
    wire        cache_write;
    wire [2:0]  cache_index;
    wire        tap_valid;
    wire        tap_last;

    srs_solver_control u_control (
        .clk             (clk),
        .reset           (reset),
        .take            (take),
        .start_user      (user_q),
        .user            (user),
        .lags_done       (lags_done),
        .profile_done    (profile_done),
        .level_ready     (level_ready),
        .rebuild_done    (rebuild_done),
        .progress        (progress),
        .pivot_written   (pivot_written),
        .pivot_index     (pivot_index),
        .finish          (tap_last_q),
        .profile_valid   (profile_valid),
        .factor_read     (control_factor_read),
        .factor_address  (control_factor_address),
        .profile_read    (control_profile_read),
        .profile_address (control_profile_address),
        .angle_0         (angle_0),
        .angle_1         (angle_1),
        .op_valid        (op_valid),
        .op_mode         (op_mode),
        .op_x_cache      (op_x_cache),
        .op_y_cache      (op_y_cache),
        .op_scale_source (op_scale_source),
        .op_sub_u        (op_sub_u),
        .op_sub_v        (op_sub_v),
        .op_neg_u        (op_neg_u),
        .op_neg_v        (op_neg_v),
        .op_first        (op_first),
        .op_last         (op_last),
        .op_init         (op_init),
        .op_kind         (op_kind),
        .op_tag          (op_tag),
        .cache_write     (cache_write),
        .cache_index     (cache_index),
        .tap_valid       (tap_valid),
        .tap_last        (tap_last)
    );

    // ========================================================================
    // Factor memory, 256x128
    // ========================================================================
    wire         post_factor_write;
    wire [7:0]   post_factor_address;
    wire [39:0]  post_factor_wdata;
    wire [127:0] factor_rdata;

    reg          factor_ce;
    reg          factor_we;
    reg [7:0]    factor_addr;
    reg [79:0]   factor_wdata;
    reg [79:0]   factor_data;

    // Requests never meet, because lag words, fan-out and results each own
    // their phase or their reserved slots
    always @(posedge clk) begin
        if (reset) begin
            factor_ce <= 1'b0;
            factor_we <= 1'b0;
        end else begin
            factor_ce <= lag_write | post_factor_write | control_factor_read;
            factor_we <= lag_write | post_factor_write;
        end
    end

    always @(posedge clk) begin
        if (lag_write) begin
            factor_addr  <= {6'b0, lag_address};
            factor_wdata <= lag_wdata;
        end else if (post_factor_write) begin
            factor_addr  <= post_factor_address;
            factor_wdata <= {40'b0, post_factor_wdata};
        end else begin
            factor_addr  <= control_factor_address;
            factor_wdata <= lag_wdata;
        end
    end

    srs_ram_256x128 u_factor_ram (
        .clk   (clk),
        .ce    (factor_ce),
        .we    (factor_we),
        .addr  (factor_addr),
        .wdata ({48'b0, factor_wdata}),
        .rdata (factor_rdata)
    );

    always @(posedge clk)
        factor_data <= factor_rdata[79:0];

    // ========================================================================
    // Profile memory, 256x32
    // ========================================================================
    wire        post_profile_request;
    wire        post_profile_write;
    wire [7:0]  post_profile_address;
    wire [31:0] post_profile_wdata;
    wire [31:0] profile_rdata;

    reg         profile_ce;
    reg         profile_we;
    reg [7:0]   profile_addr;
    reg [31:0]  profile_wdata;
    reg [31:0]  profile_data;

    always @(posedge clk) begin
        if (reset) begin
            profile_ce <= 1'b0;
            profile_we <= 1'b0;
        end else begin
            profile_ce <= post_profile_request | control_profile_read;
            profile_we <= post_profile_write;
        end
    end

    always @(posedge clk) begin
        profile_wdata <= post_profile_wdata;
        if (post_profile_request)
            profile_addr <= post_profile_address;
        else
            profile_addr <= control_profile_address;
    end

    srs_ram_256x32 u_profile_ram (
        .clk   (clk),
        .ce    (profile_ce),
        .we    (profile_we),
        .addr  (profile_addr),
        .wdata (profile_wdata),
        .rdata (profile_rdata)
    );

    always @(posedge clk)
        profile_data <= profile_rdata;

    // ========================================================================
    // Twiddles, aligned with the read data
    // ========================================================================
    wire signed [15:0] cosine_0;
    wire signed [15:0] sine_0;
    wire signed [15:0] cosine_1;
    wire signed [15:0] sine_1;

    srs_solver_twiddle u_twiddle_0 (
        .clk    (clk),
        .angle  (angle_0),
        .cosine (cosine_0),
        .sine   (sine_0)
    );

    srs_solver_twiddle u_twiddle_1 (
        .clk    (clk),
        .angle  (angle_1),
        .cosine (cosine_1),
        .sine   (sine_1)
    );

    // ========================================================================
    // Multiply-accumulate
    // ========================================================================
    wire [15:0]        noise_floor;
    wire [15:0]        level;
    wire [15:0]        diagonal;
    wire [15:0]        pivot_floor;
    wire [17:0]        recip_mantissa;
    wire [2:0]         recip_shift;
    wire [2:0]         recip_index;
    wire               acc_valid;
    wire               acc_last;
    wire [2:0]         acc_kind;
    wire [7:0]         acc_tag;
    wire signed [43:0] acc_re;
    wire signed [43:0] acc_im;
    wire               scaled_valid;
    wire [7:0]         scaled_tag;
    wire [2:0]         scaled_shift;
    wire signed [43:0] scaled_re;
    wire signed [43:0] scaled_im;

    srs_solver_mac u_mac (
        .clk             (clk),
        .reset           (reset),
        .scan_mode       (scan_mode),
        .op_valid        (op_valid),
        .op_mode         (op_mode),
        .op_x_cache      (op_x_cache),
        .op_y_cache      (op_y_cache),
        .op_scale_source (op_scale_source),
        .op_sub_u        (op_sub_u),
        .op_sub_v        (op_sub_v),
        .op_neg_u        (op_neg_u),
        .op_neg_v        (op_neg_v),
        .op_first        (op_first),
        .op_last         (op_last),
        .op_init         (op_init),
        .op_kind         (op_kind),
        .op_tag          (op_tag),
        .cache_write     (cache_write),
        .cache_index     (cache_index),
        .factor_data     (factor_data),
        .profile_data    (profile_data),
        .cosine_0        (cosine_0),
        .sine_0          (sine_0),
        .cosine_1        (cosine_1),
        .sine_1          (sine_1),
        .noise_floor     (noise_floor),
        .threshold       (threshold),
        .level           (level),
        .diagonal        (diagonal),
        .recip_mantissa  (recip_mantissa),
        .recip_shift     (recip_shift),
        .recip_index     (recip_index),
        .acc_valid       (acc_valid),
        .acc_last        (acc_last),
        .acc_kind        (acc_kind),
        .acc_tag         (acc_tag),
        .acc_re          (acc_re),
        .acc_im          (acc_im),
        .scaled_valid    (scaled_valid),
        .scaled_tag      (scaled_tag),
        .scaled_shift    (scaled_shift),
        .scaled_re       (scaled_re),
        .scaled_im       (scaled_im)
    );

    // ========================================================================
    // Results
    // ========================================================================
    wire [31:0] tap_value;

    srs_solver_post u_post (
        .clk             (clk),
        .reset           (reset),
        .scan_mode       (scan_mode),
        .solve_start     (take),
        .user            (user),
        .profile_valid   (profile_valid),
        .avg_shift       (avg_shift),
        .acc_valid       (acc_valid),
        .acc_last        (acc_last),
        .acc_kind        (acc_kind),
        .acc_tag         (acc_tag[4:0]),
        .acc_re          (acc_re),
        .acc_im          (acc_im),
        .scaled_valid    (scaled_valid),
        .scaled_tag      (scaled_tag),
        .scaled_shift    (scaled_shift),
        .scaled_re       (scaled_re),
        .scaled_im       (scaled_im),
        .profile_data    (profile_data),
        .profile_request (post_profile_request),
        .profile_write   (post_profile_write),
        .profile_address (post_profile_address),
        .profile_wdata   (post_profile_wdata),
        .factor_write    (post_factor_write),
        .factor_address  (post_factor_address),
        .factor_wdata    (post_factor_wdata),
        .tap_word        (factor_data[39:0]),
        .tap_value       (tap_value),
        .noise_floor     (noise_floor),
        .level           (level),
        .diagonal        (diagonal),
        .pivot_floor     (pivot_floor),
        .progress        (progress),
        .profile_done    (profile_done),
        .level_ready     (level_ready),
        .rebuild_done    (rebuild_done)
    );

    srs_solver_pivot u_pivot (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .diag_valid    (acc_valid && acc_last && (acc_kind == 3'd3)),
        .diag_index    (acc_tag[2:0]),
        .diag_sum      (acc_re[43:16]),
        .pivot_floor   (pivot_floor),
        .read_index    (recip_index),
        .read_mantissa (recip_mantissa),
        .read_shift    (recip_shift),
        .written       (pivot_written),
        .written_index (pivot_index)
    );

    // ========================================================================
    // Output registers
    // ========================================================================
    always @(posedge clk) begin
        if (reset) begin
            flt_valid  <= 1'b0;
            tap_last_q <= 1'b0;
            ctl_done   <= 1'b0;
        end else begin
            flt_valid  <= tap_valid;
            tap_last_q <= tap_valid && tap_last;
            ctl_done   <= tap_last_q;
        end
    end

    always @(posedge clk) begin
        if (reset)
            flt_index <= 5'd0;
        else if (tap_valid)
            flt_index <= op_tag[4:0];
    end

    always @(posedge clk)
        if (tap_valid)
            flt_tap <= tap_value;

endmodule
