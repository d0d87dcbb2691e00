// ============================================================================
// srs_solver_post.v : profile, threshold, rebuild, scale and tap results
// ============================================================================
module srs_solver_post (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_mode,
    input  wire               solve_start,
    input  wire [3:0]         user,
    input  wire               profile_valid,
    input  wire [1:0]         avg_shift,

    // accumulator
    input  wire               acc_valid,
    input  wire               acc_last,
    input  wire [2:0]         acc_kind,
    input  wire [4:0]         acc_tag,
    input  wire signed [43:0] acc_re,
    input  wire signed [43:0] acc_im,
    input  wire               scaled_valid,
    input  wire [7:0]         scaled_tag,
    input  wire [2:0]         scaled_shift,
    input  wire signed [43:0] scaled_re,
    input  wire signed [43:0] scaled_im,

    // profile memory
    input  wire [31:0]        profile_data,
    output wire               profile_request,
    output wire               profile_write,
    output wire [7:0]         profile_address,
    output wire [31:0]        profile_wdata,

    // factor memory writes
    output wire               factor_write,
    output wire [7:0]         factor_address,
    output wire [39:0]        factor_wdata,

    // tap conversion
    input  wire [39:0]        tap_word,
    output wire [31:0]        tap_value,

    // solve values
    output reg  [15:0]        noise_floor,
    output reg  [15:0]        level,
    output reg  [15:0]        diagonal,
    output reg  [15:0]        pivot_floor,
    output reg  [7:0]         progress,
    output reg                profile_done,
    output reg                level_ready,
    output reg                rebuild_done
);

    localparam KIND_PROFILE = 3'd0;
    localparam KIND_REBUILD = 3'd1;
    localparam KIND_LEVEL   = 3'd2;

    wire finished = acc_valid && acc_last;

    function [19:0] sat20;
        input signed [27:0] value;
        begin
            if (value > 28'sd524287)
                sat20 = 20'h7ffff;
            else if (value < -28'sd524288)
                sat20 = 20'h80000;
            else
                sat20 = value[19:0];
        end
    endfunction

    function [15:0] sat16;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                sat16 = 16'h7fff;
            else if (value < -19'sd32768)
                sat16 = 16'h8000;
            else
                sat16 = value[15:0];
        end
    endfunction

    // x << e for e >= 0, else x >>> -e
    function [23:0] normalise;
        input signed [23:0] value;
        input signed [4:0]  exponent;
        begin
            if (exponent[4])
                normalise = value >>> (-exponent);
            else
                normalise = value << exponent;
        end
    endfunction

    // ========================================================================
    // Profile, averaging and noise floor
    // ========================================================================
    wire profile_bin = finished && (acc_kind == KIND_PROFILE);

    reg               bin_valid_1;
    reg               bin_valid_2;
    reg               bin_valid_3;
    reg               bin_valid_4;
    reg               bin_valid_5;
    reg [4:0]         bin_1;
    reg [4:0]         bin_2;
    reg [4:0]         bin_3;
    reg [4:0]         bin_4;
    reg [4:0]         bin_5;
    reg signed [43:0] difference_1;
    reg [15:0]        fresh_2;
    reg [15:0]        fresh_3;
    reg [15:0]        fresh_4;
    reg [15:0]        old_4;
    reg signed [16:0] step_4;
    reg [15:0]        averaged_5;
    reg [15:0]        even_bin;
    reg               store_valid;
    reg [7:0]         store_address;
    reg [31:0]        store_data;

    always @(posedge clk) begin
        if (reset) begin
            bin_valid_1 <= 1'b0;
            bin_valid_2 <= 1'b0;
            bin_valid_3 <= 1'b0;
            bin_valid_4 <= 1'b0;
            bin_valid_5 <= 1'b0;
            store_valid <= 1'b0;
        end else begin
            bin_valid_1 <= profile_bin;
            bin_valid_2 <= bin_valid_1;
            bin_valid_3 <= bin_valid_2;
            bin_valid_4 <= bin_valid_3;
            bin_valid_5 <= bin_valid_4;
            store_valid <= bin_valid_5 && bin_5[0];
        end
    end

    wire signed [27:0] scaled    = difference_1[43:16];
    wire [15:0]        old_bin   = bin_3[0] ? profile_data[31:16] : profile_data[15:0];
    wire signed [16:0] fraction  = step_4 >>> avg_shift;
    wire signed [16:0] blended   = $signed({1'b0, old_4}) + fraction;

    always @(posedge clk) begin
        bin_1        <= acc_tag[4:0];
        difference_1 <= acc_re - acc_im;

        bin_2 <= bin_1;
        if (scaled[27])
            fresh_2 <= 16'd0;
        else if (scaled > 28'sd65535)
            fresh_2 <= 16'hffff;
        else
            fresh_2 <= scaled[15:0];

        // Delay so the previous profile word, read at the bin's end, has arrived
        bin_3   <= bin_2;
        fresh_3 <= fresh_2;

        bin_4   <= bin_3;
        fresh_4 <= fresh_3;
        old_4   <= old_bin;
        step_4  <= $signed({1'b0, fresh_3}) - $signed({1'b0, old_bin});

        bin_5 <= bin_4;
        if (profile_valid)
            averaged_5 <= blended[15:0];
        else
            averaged_5 <= fresh_4;

        if (bin_valid_5 && !bin_5[0])
            even_bin <= averaged_5;
        store_address <= {user, bin_5[4:1]};
        store_data    <= {averaged_5, even_bin};
    end

    // Floor from the mean of each group of four bins
    reg [17:0] group_sum;
    reg        group_done;

    wire [17:0] group_base = (bin_5[1:0] == 2'd0) ? 18'd0 : group_sum;
    wire [15:0] group_mean = group_sum[17:2];

    always @(posedge clk) begin
        if (reset)
            group_done <= 1'b0;
        else
            group_done <= bin_valid_5 && (bin_5[1:0] == 2'd3);
    end

    always @(posedge clk) begin
        if (bin_valid_5)
            group_sum <= group_base + {2'b0, averaged_5};
    end

    always @(posedge clk) begin
        if (solve_start)
            noise_floor <= 16'hffff;
        else if (group_done && (group_mean < noise_floor))
            noise_floor <= group_mean;
    end

    // Old word read for even bins, store of both bins after odd ones
    wire fetch_old = profile_bin && profile_valid && !acc_tag[0];

    assign profile_request = fetch_old | store_valid;
    assign profile_write   = store_valid;
    assign profile_address = store_valid ? store_address : {user, acc_tag[4:1]};
    assign profile_wdata   = store_data;

    always @(posedge clk) begin
        if (reset)
            profile_done <= 1'b0;
        else
            profile_done <= store_valid && (store_address[3:0] == 4'd15);
    end

    // ========================================================================
    // Threshold level
    // ========================================================================
    // The level is max(thr, nf), so a kept bin lies above the floor it loses
    wire level_result = finished && (acc_kind == KIND_LEVEL);

    wire [15:0] threshold_level = (acc_re[43:4] > 40'sd65535) ? 16'hffff : acc_re[19:4];

    always @(posedge clk) begin
        if (level_result) begin
            if (threshold_level > noise_floor)
                level <= threshold_level;
            else
                level <= noise_floor;
        end
    end

    always @(posedge clk) begin
        if (reset)
            level_ready <= 1'b0;
        else
            level_ready <= level_result;
    end

    // ========================================================================
    // Correlation rebuild
    // ========================================================================
    wire lag_result = finished && (acc_kind == KIND_REBUILD);

    wire lag_clk;

    srs_clock_gate u_lag_gate (
        .clk         (clk),
        .enable      (lag_result),
        .test_enable (scan_mode),
        .gated_clk   (lag_clk)
    );

    reg signed [23:0] lag_re;
    reg signed [23:0] lag_im;
    reg signed [23:0] lag_im_conj;
    reg [3:0]         lag_half;

    always @(posedge lag_clk) begin
        lag_re      <= acc_re[37:14];
        lag_im      <= -acc_im[37:14];
        lag_im_conj <= acc_im[37:14];
        lag_half    <= acc_tag[3:0];
    end

    reg lag_valid;

    always @(posedge clk) begin
        if (reset)
            lag_valid <= 1'b0;
        else
            lag_valid <= lag_result;
    end

    // ------------------------------------------------------------------------
    // Loading and normalisation from R(0)
    // ------------------------------------------------------------------------
    reg               setup_1;
    reg               setup_2;
    reg               setup_3;
    reg [21:0]        load_1;
    reg [21:0]        zero_lag_1;
    reg [21:0]        load_2;
    reg [22:0]        corner_2;
    reg [21:0]        load_3;
    reg [22:0]        corner_3;
    reg signed [4:0]  exponent_3;
    reg signed [4:0]  exponent;

    always @(posedge clk) begin
        if (reset) begin
            setup_1 <= 1'b0;
            setup_2 <= 1'b0;
            setup_3 <= 1'b0;
        end else begin
            setup_1 <= lag_valid && (lag_half == 4'd0);
            setup_2 <= setup_1;
            setup_3 <= setup_2;
        end
    end

    wire [21:0] floor_load = {1'b0, noise_floor, 5'b0};
    wire [21:0] lag_load   = {8'b0, lag_re[21:8]};
    wire [21:0] wide_load  = (floor_load > lag_load) ? floor_load : lag_load;

    reg [4:0] top_bit;
    integer   bit_index;

    always @(*) begin
        top_bit = 5'd0;
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1)
            if (corner_2[bit_index])
                top_bit = bit_index[4:0];
    end

    always @(posedge clk) begin
        zero_lag_1 <= lag_re[21:0];
        if (wide_load == 22'd0)
            load_1 <= 22'd1;
        else
            load_1 <= wide_load;

        load_2   <= load_1;
        corner_2 <= {1'b0, zero_lag_1} + {1'b0, load_1};

        load_3     <= load_2;
        corner_3   <= corner_2;
        exponent_3 <= 5'd15 - top_bit;
    end

    wire setup_clk;

    srs_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (setup_3),
        .test_enable (scan_mode),
        .gated_clk   (setup_clk)
    );

    wire [23:0] diagonal_wide = normalise({1'b0, corner_3}, exponent_3);
    wire [23:0] floor_wide    = normalise({2'b0, load_3}, exponent_3);

    always @(posedge setup_clk) begin
        exponent <= exponent_3;
        diagonal <= diagonal_wide[15:0];
        if (floor_wide[15:0] == 16'd0)
            pivot_floor <= 16'd1;
        else
            pivot_floor <= floor_wide[15:0];
    end

    // ------------------------------------------------------------------------
    // Fan-out of each normalised lag to the words that use it
    // ------------------------------------------------------------------------
    reg       spread_active;
    reg [2:0] spread_slot;

    always @(posedge clk) begin
        if (reset) begin
            spread_active <= 1'b0;
            rebuild_done  <= 1'b0;
        end else begin
            rebuild_done <= spread_active && (spread_slot == 3'd7) && (lag_half == 4'd14);
            if (lag_valid && (lag_half != 4'd0))
                spread_active <= 1'b1;
            else if (spread_slot == 3'd7)
                spread_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (lag_valid)
            spread_slot <= 3'd0;
        else
            spread_slot <= spread_slot + 3'd1;
    end

    // Matrix word A(d + s, s) for an integer lag, vector word B(f, o_f +- d) for a half lag
    reg        target_valid;
    reg [7:0]  target_address;
    reg        target_conj;
    reg [3:0]  row_sum;
    reg [4:0]  twice_offset;
    reg signed [5:0] half_position;

    always @(*) begin
        row_sum        = {1'b0, lag_half[3:1]} + {1'b0, spread_slot};
        twice_offset   = 5'd7;
        half_position  = 6'sd0;
        target_valid   = 1'b0;
        target_conj    = 1'b0;
        target_address = 8'd0;
        if (!lag_half[0]) begin
            target_valid   = !row_sum[3];
            target_address = {2'b01, row_sum[2:0], spread_slot};
        end else begin
            case (spread_slot[2:1])
                2'd0:    twice_offset = 5'd7;
                2'd1:    twice_offset = 5'd3;
                default: twice_offset = 5'd11;
            endcase
            target_conj = spread_slot[0];
            if (spread_slot[0])
                half_position = $signed({1'b0, twice_offset}) - $signed({2'b0, lag_half});
            else
                half_position = $signed({1'b0, twice_offset}) + $signed({2'b0, lag_half});
            target_valid   = (spread_slot[2:1] != 2'd3) && (half_position >= 6'sd0) && (half_position <= 6'sd14);
            target_address = {3'b100, spread_slot[2:1], half_position[3:1]};
        end
    end

    wire [23:0] spread_re = normalise(lag_re, exponent);
    wire [23:0] spread_im = normalise(target_conj ? lag_im_conj : lag_im, exponent);

    // ========================================================================
    // Scaled results
    // ========================================================================
    // The scale operation starts from 2^(15 - s), so the shift by 16 - s gives
    // t * r rounded to nearest at 16 fraction bits.
    wire signed [43:0] rounded_re = scaled_re >>> (5'd16 - {2'b0, scaled_shift});
    wire signed [43:0] rounded_im = scaled_im >>> (5'd16 - {2'b0, scaled_shift});

    reg        result_valid;
    reg [7:0]  result_tag;
    reg [39:0] result_data;

    always @(posedge clk) begin
        if (reset)
            result_valid <= 1'b0;
        else
            result_valid <= scaled_valid;
    end

    always @(posedge clk) begin
        result_tag  <= scaled_tag;
        result_data <= {sat20(rounded_im[27:0]), sat20(rounded_re[27:0])};
    end

    // Factor word A(i, j) from tag {0, j, i}, vector word B(f, i) from {1, i, f} and {2, 7 - i, f}
    reg [7:0] result_address;

    always @(*) begin
        case (result_tag[7:6])
            2'd0:    result_address = {2'b01, result_tag[2:0], result_tag[5:3]};
            2'd1:    result_address = {3'b100, result_tag[1:0], result_tag[5:3]};
            default: result_address = {3'b100, result_tag[1:0], ~result_tag[5:3]};
        endcase
    end

    // Results leave in tag order, so the last tag written marks every word
    // that already holds its result
    always @(posedge clk) begin
        if (reset)
            progress <= 8'd0;
        else if (solve_start)
            progress <= 8'd0;
        else if (result_valid)
            progress <= result_tag;
    end

    wire spread_write = spread_active && target_valid;

    assign factor_write   = spread_write | result_valid;
    assign factor_address = spread_write ? target_address : result_address;
    assign factor_wdata   = spread_write ? {spread_im[19:0], spread_re[19:0]} : result_data;

    // ========================================================================
    // Taps, conjugated and scaled to 14 fraction bits
    // ========================================================================
    wire signed [20:0] tap_re = $signed({tap_word[19], tap_word[19:0]}) + 21'sd2;
    wire signed [20:0] tap_im = 21'sd2 - $signed({tap_word[39], tap_word[39:20]});

    assign tap_value = {sat16(tap_im[20:2]), sat16(tap_re[20:2])};

endmodule
