// ============================================================================
// srs_lane_lags.v : lag accumulators and serial lag output
// ============================================================================
module srs_lane_lags (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_mode,

    input  wire               add_valid,
    input  wire [2:0]         add_lag,
    input  wire               add_first,
    input  wire               add_last,
    input  wire [35:0]        add_re,
    input  wire [35:0]        add_im,

    output reg                lag_valid,
    output reg  [2:0]         lag_index,
    output reg  [43:0]        lag_re,
    output reg  [43:0]        lag_im,
    output reg                lags_sent
);

    wire reset = ~rst_n;

    wire [43:0] bank_re [0:7];
    wire [43:0] bank_im [0:7];

    // ========================================================================
    // Accumulate, 15 bits per stage
    // ========================================================================
    // Bits 14:0 are added in stage one, 29:15 in stage two and 43:30 in
    // stage three, each with the carry of the stage before. A lag is updated
    // at most once per RB, and its updates are at least three cycles apart,
    // so the write of stage three lands before the next read of the same
    // lag. The serial output shares the read port, since it starts only
    // after the last update of the pass.
    reg       sending;
    reg [2:0] send_lag;

    wire [2:0]  read_lag = sending ? send_lag : add_lag;
    wire [43:0] word_re  = bank_re[read_lag];
    wire [43:0] word_im  = bank_im[read_lag];
    wire [43:0] base_re  = add_first ? 44'd0 : word_re;
    wire [43:0] base_im  = add_first ? 44'd0 : word_im;
    wire [43:0] wide_re  = {{8{add_re[35]}}, add_re};
    wire [43:0] wide_im  = {{8{add_im[35]}}, add_im};

    wire [15:0] first_re = {1'b0, base_re[14:0]} + {1'b0, wide_re[14:0]};
    wire [15:0] first_im = {1'b0, base_im[14:0]} + {1'b0, wide_im[14:0]};

    reg        stage1_valid;
    reg        stage1_last;
    reg [2:0]  stage1_lag;
    reg [15:0] stage1_re;
    reg [15:0] stage1_im;
    reg [57:0] stage1_rest_re;
    reg [57:0] stage1_rest_im;

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_last  <= 1'b0;
        end else begin
            stage1_valid <= add_valid;
            stage1_last  <= add_valid & add_last;
        end
    end

    always @(posedge clk) begin
        stage1_lag     <= add_lag;
        stage1_re      <= first_re;
        stage1_im      <= first_im;
        stage1_rest_re <= {base_re[43:15], wide_re[43:15]};
        stage1_rest_im <= {base_im[43:15], wide_im[43:15]};
    end

    wire [15:0] second_re = {1'b0, stage1_rest_re[43:29]} + {1'b0, stage1_rest_re[14:0]} + {15'd0, stage1_re[15]};
    wire [15:0] second_im = {1'b0, stage1_rest_im[43:29]} + {1'b0, stage1_rest_im[14:0]} + {15'd0, stage1_im[15]};

    reg        stage2_valid;
    reg        stage2_last;
    reg [2:0]  stage2_lag;
    reg [29:0] stage2_re;
    reg [29:0] stage2_im;
    reg        stage2_carry_re;
    reg        stage2_carry_im;
    reg [27:0] stage2_rest_re;
    reg [27:0] stage2_rest_im;

    always @(posedge clk) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_last  <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_last  <= stage1_last;
        end
    end

    always @(posedge clk) begin
        stage2_lag      <= stage1_lag;
        stage2_re       <= {second_re[14:0], stage1_re[14:0]};
        stage2_im       <= {second_im[14:0], stage1_im[14:0]};
        stage2_carry_re <= second_re[15];
        stage2_carry_im <= second_im[15];
        stage2_rest_re  <= {stage1_rest_re[57:44], stage1_rest_re[28:15]};
        stage2_rest_im  <= {stage1_rest_im[57:44], stage1_rest_im[28:15]};
    end

    wire [13:0] third_re = stage2_rest_re[27:14] + stage2_rest_re[13:0] + {13'd0, stage2_carry_re};
    wire [13:0] third_im = stage2_rest_im[27:14] + stage2_rest_im[13:0] + {13'd0, stage2_carry_im};

    genvar lag;
    generate
        for (lag = 0; lag < 8; lag = lag + 1) begin : g_bank
            localparam [2:0] INDEX = lag;

            wire       entry_clk;
            reg [43:0] entry_re;
            reg [43:0] entry_im;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage2_valid & (stage2_lag == INDEX)),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_re <= {third_re, stage2_re};
                entry_im <= {third_im, stage2_im};
            end

            assign bank_re[lag] = entry_re;
            assign bank_im[lag] = entry_im;
        end
    endgenerate

    // ========================================================================
    // Serial output
    // ========================================================================
    // Sending starts once the last lag group of the pass has been written.

    always @(posedge clk) begin
        if (reset) begin
            sending   <= 1'b0;
            send_lag  <= 3'd0;
            lag_valid <= 1'b0;
            lag_index <= 3'd0;
            lags_sent <= 1'b0;
        end else begin
            lag_valid <= sending;
            lags_sent <= sending & (send_lag == 3'd7);
            if (sending)
                lag_index <= send_lag;
            if (stage2_last) begin
                sending  <= 1'b1;
                send_lag <= 3'd0;
            end else if (sending) begin
                sending  <= send_lag != 3'd7;
                send_lag <= send_lag + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sending) begin
            lag_re <= word_re;
            lag_im <= word_im;
        end
    end

endmodule
